module dbf_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_sync_n
);

  reg [1:0] stages;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  assign rst_sync_n = test_mode ? rst_n : stages[1];

endmodule
