// the device under test is dbf unless DUT_MODULE names a derivative top with the same ports (dbf8)
`ifndef DUT_MODULE
`define DUT_MODULE dbf
`endif

module dbf_extra_tb;

  localparam int Depth = 16384;
  localparam int ReportLimit = 10;
  localparam int InputWaitLimit = 100000;
  localparam int QuietLimit = 40000;
  localparam int TailCycles = 2000;
  localparam longint CycleLimit = 1000000;

  // run options
  string case_name = "";
  string vectors = "tests/cases";
  real period_ns = 7.52;
  bit setup_done = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [47:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire [7:0] scan_out;

  `DUT_MODULE dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  logic [83:0] in_beats [0:Depth];
  logic [35:0] out_beats [0:Depth];
  int in_count = 0;
  int out_count = 0;

  longint cycle = 0;
  int reset_edges = 0;
  int in_accepted = 0;
  bit input_done = 1'b0;
  bit tail = 1'b0;
  int quiet = 0;
  int expect_index = 0;
  int segment_end = 0;
  int resets = 0;
  int mismatches = 0;
  int extra_beats = 0;
  int missing_beats = 0;

  function automatic int segment_after(int index);
    for (int beat = index + 1; beat < out_count; beat++)
      if (out_beats[beat + 1][34])
        return beat;
    return out_count;
  endfunction

  function automatic string describe(logic [31:0] data, logic last, logic user);
    return $sformatf("%08h (I %0d Q %0d) last %b user %b", data, $signed(data[15:0]), $signed(data[31:16]), last, user);
  endfunction

  // $finish lets the caller run on to the end of the time step, so it is parked here
  event stopped;

  task automatic fail_now(string reason);
    $display("BENCH FAIL case %s: %s", case_name, reason);
    $finish;
    @(stopped);
  endtask

  // options and vectors
  initial begin
    string folder;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (case_name == "")
      fail_now("no +case given");

    in_beats[0] = '1;
    out_beats[0] = '1;
    folder = {vectors, "/", case_name};
    $readmemh({folder, "/in.hex"}, in_beats);
    $readmemh({folder, "/out.hex"}, out_beats);
    if (in_beats[0] == '1 || in_beats[0] == 0 || in_beats[0] > Depth)
      fail_now($sformatf("cannot read a beat count from %s/in.hex", folder));
    if (out_beats[0] == '1 || out_beats[0] == 0 || out_beats[0] > Depth)
      fail_now($sformatf("cannot read a beat count from %s/out.hex", folder));
    in_count = int'(in_beats[0]);
    out_count = int'(out_beats[0]);

    for (int i = 1; i <= in_count; i++)
      if (in_beats[i][63:51] != 0 || in_beats[i][83:81] != 0 || (in_beats[i][80] && in_beats[i][79:64] < 2))
        fail_now($sformatf("in.hex beat %0d is not in the vector layout", i - 1));
    for (int i = 1; i <= out_count; i++)
      if (out_beats[i][35])
        fail_now($sformatf("out.hex beat %0d has reserved bits set", i - 1));

    segment_end = segment_after(0);
    $display("case %s: %0d input beats, %0d output beats from %s, period %.3f ns", case_name, in_count, out_count,
             folder, period_ns);
    setup_done = 1'b1;
  end

  initial begin
    wait (setup_done);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // input driver
  // inputs change on the falling edge, because Verilator resumes a waiting process only after the design's
  // registers have taken the rising edge
  initial begin : input_driver
    wait (setup_done);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int i = 1; i <= in_count; i++) begin
      logic [83:0] beat;
      int waited;
      beat = in_beats[i];

      // a reset cuts the current segment short, and checking resumes at the next one
      if (beat[80]) begin
        rst_n = 1'b0;
        resets++;
        expect_index = segment_end;
        segment_end = segment_after(segment_end);
        repeat (int'(beat[79:64])) @(negedge clk);
        rst_n = 1'b1;
      end else begin
        repeat (int'(beat[79:64])) @(negedge clk);
      end

      s_axis_tdata = beat[47:0];
      s_axis_tlast = beat[48];
      s_axis_tuser = beat[50:49];
      s_axis_tvalid = 1'b1;
      waited = 0;
      while (!s_axis_tready) begin
        @(negedge clk);
        waited++;
        if (waited > InputWaitLimit)
          fail_now($sformatf("dead-lock: in.hex beat %0d refused for %0d cycles", i - 1, waited));
      end
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      in_accepted = i;
    end
    input_done = 1'b1;

    while (expect_index < out_count && quiet < QuietLimit)
      @(negedge clk);
    missing_beats = out_count - expect_index;
    tail = 1'b1;
    repeat (TailCycles) @(negedge clk);
    finish_run();
  end

  task automatic finish_run();
    if (missing_beats > 0)
      $display("MISSING %0d beats: out.hex beats %0d to %0d never arrived", missing_beats, expect_index, out_count - 1);
    $display("case %s: %0d input beats accepted, %0d resets, %0d mismatches, %0d extra, %0d missing", case_name,
             in_accepted, resets, mismatches, extra_beats, missing_beats);
    if (mismatches > 0 || extra_beats > 0 || missing_beats > 0)
      $display("BENCH FAIL case %s: %0d mismatches, %0d extra beats, %0d missing beats", case_name, mismatches,
               extra_beats, missing_beats);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // output checker
  always @(posedge clk) begin
    cycle++;
    if (cycle > CycleLimit)
      fail_now($sformatf("watchdog time-out after %0d cycles", cycle));
    if (!rst_n)
      reset_edges++;

    // nothing is judged until reset has had a clock edge to act on
    if (reset_edges >= 2) begin
      if (!rst_n) begin
        assert (!s_axis_tready && !m_axis_tvalid)
          else $error("s_axis_tready %b, m_axis_tvalid %b with rst_n low", s_axis_tready, m_axis_tvalid);
      end else if (m_axis_tvalid && m_axis_tready) begin
        check_beat();
      end

      if (rst_n && ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready)))
        quiet = 0;
      else if (input_done)
        quiet++;
    end
  end

  task automatic check_beat();
    logic [35:0] expected;
    if (tail || expect_index >= segment_end) begin
      extra_beats++;
      if (extra_beats + mismatches <= ReportLimit)
        $display("EXTRA beat at cycle %0d after out.hex beat %0d: got %s", cycle, expect_index - 1,
                 describe(m_axis_tdata, m_axis_tlast, m_axis_tuser));
      return;
    end

    expected = out_beats[expect_index + 1];
    if (m_axis_tdata != expected[31:0] || m_axis_tlast != expected[32] || m_axis_tuser != expected[33]) begin
      mismatches++;
      if (extra_beats + mismatches <= ReportLimit)
        $display("MISMATCH case %s out.hex beat %0d at cycle %0d: expected %s, got %s", case_name, expect_index, cycle,
                 describe(expected[31:0], expected[32], expected[33]), describe(m_axis_tdata, m_axis_tlast, m_axis_tuser));
    end
    expect_index++;
  endtask

  // the output is always ready once reset has acted
  always @(negedge clk)
    m_axis_tready = setup_done && reset_edges >= 2;

endmodule
