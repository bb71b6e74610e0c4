module dbf_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_sync_n,
  output wire rst_clocked_n
);

  reg [1:0] stages;
  reg [1:0] clocked_stages;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // asserted on a clock edge, for every register but the port flops, so that
  // no register feeding a macro pin changes between edges
  always @(posedge clk) begin
    clocked_stages <= {clocked_stages[0], rst_n};
  end

  assign rst_sync_n = test_mode ? rst_n : stages[1];
  assign rst_clocked_n = test_mode ? rst_n : clocked_stages[1];

endmodule
