module dbf_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_sync_n,
  output wire rst_clocked_n
);

  reg [1:0] release_stages;
  reg [1:0] assert_stages;

  // release
  // release_stages[0] is the only flop that rst_n reaches. It takes the rise only once the clocked reset is
  // asserted, so that a fall of rst_n that no clock edge samples still resets the whole block.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stages <= 2'b00;
    end else begin
      if (assert_stages[1])
        release_stages[0] <= 1'b1;
      release_stages[1] <= release_stages[0];
    end
  end

  // assertion
  // cleared as soon as the port reset is released, so both resets are released on the same edge, and asserted
  // two edges after the port reset, so that the clocked reset changes only just after a clock edge
  wire released_n = ~release_stages[1] | test_mode;

  always @(posedge clk or negedge released_n) begin
    if (!released_n)
      assert_stages <= 2'b00;
    else
      assert_stages <= {assert_stages[0], 1'b1};
  end

  assign rst_sync_n = test_mode ? rst_n : release_stages[1];
  assign rst_clocked_n = test_mode ? rst_n : ~assert_stages[1];

endmodule
