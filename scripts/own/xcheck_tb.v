`timescale 1ns / 1ps

`ifndef XCHECK_TOP
`define XCHECK_TOP dbf
`endif

module xcheck_tb;

  parameter CYCLES = 3000;
  parameter RESET_CYCLES = 8;
  parameter BEATS_MAX = 65536;

  reg         clk = 1'b0;
  reg         rst_n;
  reg  [47:0] s_axis_tdata = 48'd0;
  reg  [1:0]  s_axis_tuser = 2'd0;
  reg         s_axis_tlast = 1'b0;
  reg         s_axis_tvalid = 1'b0;
  wire        s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire        m_axis_tuser;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  reg         m_axis_tready = 1'b0;
  wire [7:0]  scan_out;

  `XCHECK_TOP dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  initial rst_n = 1'b0;

  always #3.76 clk = ~clk;

  // beats from a case file, as the top-level testbench reads them
  reg [83:0] beats [0:BEATS_MAX];
  string     case_file;
  integer    beat_count;

  initial begin
    if (!$value$plusargs("case_file=%s", case_file)) begin
      $display("FAIL xcheck: no +case_file given");
      $finish;
    end
    beats[0] = {84{1'b1}};
    $readmemh(case_file, beats);
    beat_count = beats[0];
    if (beats[0] === {84{1'b1}} || beat_count < 1 || beat_count > BEATS_MAX) begin
      $display("FAIL xcheck: no beat count in %0s", case_file);
      $finish;
    end
  end

  // control outputs are watched from the falling edge after the first clock edge in reset
  integer cycle = 0;
  reg     armed = 1'b0;
  reg     seen_x = 1'b0;
  wire [3:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser};

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(control or armed) begin
    if (armed && !seen_x && ^control === 1'bx) begin
      seen_x = 1'b1;
      $display("first unknown at %0.2f ns, cycle %0d, rst_n %b: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
               $realtime, cycle, rst_n, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
    end
  end

  // input stream, changed on the falling edge
  integer in_beats = 0;
  integer out_beats = 0;
  integer resets = 0;
  integer beat;
  integer gap;

  initial begin
    @(negedge clk);
    armed = 1'b1;
    repeat (RESET_CYCLES - 1) @(negedge clk);
    rst_n = 1'b1;

    for (beat = 1; beat <= beat_count && cycle < CYCLES; beat = beat + 1) begin
      gap = beats[beat][79:64];
      if (beats[beat][80]) begin
        resets = resets + 1;
        rst_n = 1'b0;
        repeat (gap) @(negedge clk);
        rst_n = 1'b1;
      end else begin
        repeat (gap) @(negedge clk);
      end
      s_axis_tdata = beats[beat][47:0];
      s_axis_tlast = beats[beat][48];
      s_axis_tuser = beats[beat][50:49];
      s_axis_tvalid = 1'b1;
      @(negedge clk);
      while (!s_axis_tready && cycle < CYCLES)
        @(negedge clk);
      s_axis_tvalid = 1'b0;
    end
  end

  // output ready low in spells, so the stall and the skid register both act
  always @(negedge clk)
    m_axis_tready <= cycle % 97 < 60 || cycle % 13 == 0;

  always @(posedge clk) begin
    if (rst_n && s_axis_tvalid && s_axis_tready)
      in_beats <= in_beats + 1;
    if (rst_n && m_axis_tvalid && m_axis_tready)
      out_beats <= out_beats + 1;
  end

  initial begin
    wait (cycle == CYCLES);
    $display("%0d cycles, %0d input beats taken, %0d output beats, %0d resets in traffic", cycle, in_beats, out_beats, resets);
    if (seen_x)
      $display("FAIL xcheck: a control output was unknown after reset");
    else if (in_beats == 0 || out_beats == 0)
      $display("FAIL xcheck: no traffic (%0d input beats, %0d output beats)", in_beats, out_beats);
    else
      $display("PASS xcheck: no unknown on s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser in %0d cycles, %0d beats out",
               CYCLES, out_beats);
    $finish;
  end

endmodule
