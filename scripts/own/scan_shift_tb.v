`timescale 1ns / 1ps

`ifndef SCAN_TOP
`define SCAN_TOP dbf
`endif

module scan_shift_tb;

  `include "chains.vh"

  localparam CHAINS = 8;
  localparam CHECKED = 300;
  localparam CYCLES = LONGEST + CHECKED;

  reg        clk = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire [31:0] m_axis_tdata;
  wire       m_axis_tuser;
  wire       m_axis_tlast;
  wire       m_axis_tvalid;
  wire       s_axis_tready;

  // shift mode at 25 MHz
  always #20 clk = ~clk;

  `SCAN_TOP dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .s_axis_tdata (48'd0),
    .s_axis_tuser (2'd0),
    .s_axis_tlast (1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // history[k] is on scan_in before rising edge k
  reg [7:0]  history [1:CYCLES + 1];
  reg [31:0] random = 32'h2545f491;
  integer    edge_count;
  integer    chain;
  integer    source;
  integer    checked [0:CHAINS-1];
  integer    errors [0:CHAINS-1];
  integer    first_error [0:CHAINS-1];
  integer    failed_chains;
  reg        expected;

  task next_pattern;
    begin
      random = random ^ (random << 13);
      random = random ^ (random >> 17);
      random = random ^ (random << 5);
      scan_in = random[15:8];
    end
  endtask

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    next_pattern;
    history[1] = scan_in;

    // bit k reaches scan_out with rising edge k + length - 1
    for (edge_count = 1; edge_count <= CYCLES; edge_count = edge_count + 1) begin
      @(posedge clk);
      #10;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        source = edge_count - chain_length(chain) + 1;
        if (source >= 1) begin
          expected = history[source][chain] ^ chain_inverts(chain);
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (first_error[chain] < 0)
              first_error[chain] = edge_count;
          end
        end
      end
      next_pattern;
      history[edge_count + 1] = scan_in;
    end

    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] > 0)
        $display("chain %0d: length %0d, %0d bits checked, %0d wrong, the first at edge %0d", chain, chain_length(chain),
                 checked[chain], errors[chain], first_error[chain]);
      else
        $display("chain %0d: length %0d, %0d bits checked, none wrong", chain, chain_length(chain), checked[chain]);
      if (errors[chain] > 0 || checked[chain] < CHECKED || chain_length(chain) < 1)
        failed_chains = failed_chains + 1;
    end
    if (failed_chains == 0)
      $display("shift pass: %0d bits through each chain", CHECKED);
    else
      $display("shift fail: %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
