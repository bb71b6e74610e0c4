`timescale 1ns / 1ps

module dbf_reset_align_tb;

  parameter LANES = 4;

  localparam real Period = 7.52;
  localparam real InputDelay = 3.0;
  localparam int ReportLimit = 6;
  localparam int EntryLimit = 4;
  localparam int WaitLimit = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [47:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire [7:0] scan_out;

  always #(Period / 2.0) clk = ~clk;

  dbf #(
    .LANES(LANES)
  ) dut (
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

  // the flops that rst_n reaches directly, written by scripts/own/reset_align.sh
  `include "first_flops.svh"

  int errors = 0;
  string trial;

  int trial_errors = 0;

  task automatic report(input string text);
    errors++;
    trial_errors++;
    if (trial_errors <= ReportLimit)
      $display("%s: %s", trial, text);
  endtask

  // steering entries
  function automatic logic [15:0] old_word(input int entry);
    logic [10:0] index;
    index = entry;
    return {1'b1, index ^ 11'h5a3, index[3:0] ^ 4'ha};
  endfunction

  function automatic logic [15:0] new_word(input int entry);
    return ~old_word(entry);
  endfunction

  // {macro, address, field}
  function automatic logic [10:0] place(input int entry);
    logic [10:0] index;
    index = entry;
    if (LANES == 8)
      return {index[6], index[10:9], index[8:7], index[3:0], index[5:4]};
    return {index[10], index[9], index[8:6], index[3:0], index[5:4]};
  endfunction

  task automatic load_store;
    logic [10:0] where;
    logic [63:0] image [0:511];
    for (int entry = 0; entry < 2048; entry++) begin
      where = place(entry);
      image[where[10:2]][16 * where[1:0] +: 16] = old_word(entry);
    end
    for (int address = 0; address < 256; address++) begin
      dut.steering.coef[0].memory.memory.i_SRAM_1P_behavioral_bm_bist.memory[address] = image[address];
      dut.steering.coef[1].memory.memory.i_SRAM_1P_behavioral_bm_bist.memory[address] = image[256 + address];
    end
  endtask

  function automatic logic [15:0] stored_word(input int entry);
    logic [10:0] where;
    logic [63:0] word;
    where = place(entry);
    if (where[10])
      word = dut.steering.coef[1].memory.memory.i_SRAM_1P_behavioral_bm_bist.memory[where[9:2]];
    else
      word = dut.steering.coef[0].memory.memory.i_SRAM_1P_behavioral_bm_bist.memory[where[9:2]];
    return word[16 * where[1:0] +: 16];
  endfunction

  // entries in [first, last] of each range hold the new word, all others the old one
  task automatic check_store(input int first_a, input int last_a, input int first_b, input int last_b);
    logic [15:0] found;
    logic [15:0] wanted;
    logic [10:0] where;
    int wrong;
    wrong = 0;
    for (int entry = 0; entry < 2048; entry++) begin
      found = stored_word(entry);
      if ((entry >= first_a && entry <= last_a) || (entry >= first_b && entry <= last_b))
        wanted = new_word(entry);
      else
        wanted = old_word(entry);
      if (found !== wanted) begin
        wrong++;
        if (wrong <= EntryLimit) begin
          where = place(entry);
          report($sformatf("entry %0d (COEF%0d address 0x%h field %0d) holds 0x%h, expected 0x%h", entry, where[10],
                           where[9:2], where[1:0], found, wanted));
        end
      end
    end
    if (wrong > EntryLimit)
      report($sformatf("%0d entries wrong in all", wrong));
  endtask

  // steering packet beats
  function automatic logic [47:0] header(input int start, input int length);
    return {20'd0, 12'(length), 1'b0, 11'(start), 4'd4};
  endfunction

  function automatic logic [47:0] words(input int first);
    return {new_word(first + 2), new_word(first + 1), new_word(first)};
  endfunction

  // edges are counted from the rise of rst_n that starts a trial: edge 1 is the first after it
  int edge_index = 0;
  int port_transfers = 0;
  int stage_takes = 0;
  int output_transfers = 0;
  int fall_edges = -1;
  bit checking = 1'b0;

  // ports against the logic behind them, sampled at each rising edge
  always @(posedge clk) begin
    edge_index++;
    if (checking) begin
      if (s_axis_tvalid && s_axis_tready)
        port_transfers++;
      if (dut.input_stage.accept === 1'b1 && fall_edges < 0)
        stage_takes++;
      if (m_axis_tvalid && m_axis_tready)
        output_transfers++;

      if (fall_edges >= 0 && dut.reset_n === 1'b1) begin
        fall_edges++;
        if (fall_edges > 2) begin
          report($sformatf("internal reset not asserted by the second edge after the fall of rst_n (edge %0d)",
                           edge_index));
          fall_edges = -1;
        end
      end else begin
        fall_edges = -1;
      end

      if (s_axis_tready !== 1'b0 && dut.reset_n !== 1'b1)
        report($sformatf("s_axis_tready %b while the input stage is in reset, edge %0d", s_axis_tready, edge_index));
      if (m_axis_tvalid !== 1'b0 && dut.reset_n !== 1'b1)
        report($sformatf("m_axis_tvalid %b while the output stage is in reset, edge %0d", m_axis_tvalid, edge_index));

      // from a fall of rst_n to the internal reset the ports are closed and the logic still runs
      if (fall_edges < 0 && rst_n) begin
        if (dut.input_stage.accept !== (s_axis_tvalid & s_axis_tready))
          report($sformatf("input stage take %b against port transfer %b at edge %0d", dut.input_stage.accept,
                           s_axis_tvalid & s_axis_tready, edge_index));
        if (dut.output_stage.out_valid !== m_axis_tvalid)
          report($sformatf("output stage valid %b against m_axis_tvalid %b at edge %0d", dut.output_stage.out_valid,
                           m_axis_tvalid, edge_index));
      end
    end
  end

  // edge_index counts in the monitor above, so a waiting task reads it a moment after the edge
  localparam real Settle = 0.001;

  task automatic at_edge(input int index, input real after);
    if (edge_index < index) begin
      while (edge_index < index) begin
        @(posedge clk);
        #(Settle);
      end
      if (after > Settle)
        #(after - Settle);
    end else begin
      #(after);
    end
  endtask

  // offer a beat from now, hold it until it transfers, and return the edge of the transfer
  task automatic send(input logic [47:0] data, input logic [1:0] user, input logic last, output int transfer_edge);
    int waited;
    logic ready;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      ready = s_axis_tready;
      #(Settle);
      waited++;
    end while (ready !== 1'b1 && waited < WaitLimit);
    transfer_edge = edge_index;
    if (waited >= WaitLimit)
      report($sformatf("beat 0x%h not taken within %0d cycles", data, WaitLimit));
    #(InputDelay - Settle);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
  endtask

  // a long reset, then a rise 3 ns after an edge, which becomes edge 0
  task automatic begin_trial(input string name);
    trial = name;
    trial_errors = 0;
    checking = 1'b0;
    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    load_store();
    #(InputDelay);
    edge_index = 0;
    port_transfers = 0;
    stage_takes = 0;
    output_transfers = 0;
    fall_edges = -1;
    checking = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic pulse(input int after_edge, input real start, input real width);
    at_edge(after_edge, start);
    rst_n = 1'b0;
    fall_edges = 0;
    #(width);
    rst_n = 1'b1;
  endtask

  // a low pulse of rst_n that no rising edge samples, between a steering packet's first data beat and its second
  task automatic pulse_trial(input real start, input real width);
    int header_edge;
    int data_edge;
    int release_edge;
    int takes_before;
    begin_trial($sformatf("pulse of %.1f ns from %.1f ns after edge 13, lanes %0d", width, start, LANES));
    at_edge(6, InputDelay);
    send(header(1107, 9), 2'b01, 1'b0, header_edge);
    send(words(1107), 2'b01, 1'b0, data_edge);
    at_edge(13, Settle);
    takes_before = stage_takes;

    pulse(13, start, width);

    // packet B from edge 14 on, as a source would offer it after any reset
    at_edge(14, InputDelay);
    send(header(1200, 3), 2'b01, 1'b0, header_edge);
    send(words(1200), 2'b01, 1'b1, data_edge);
    repeat (40) @(posedge clk);

    // the internal reset is asserted on edge 15 and both resets are released on edge 17
    release_edge = 17;
    if (header_edge != release_edge + 2)
      report($sformatf("packet B's header transferred at edge %0d, not at edge %0d", header_edge, release_edge + 2));
    if (stage_takes - takes_before != 2)
      report($sformatf("the input stage took %0d beats from the pulse on, for 2 port transfers",
                       stage_takes - takes_before));
    check_store(1107, 1109, 1200, 1202);
    $display("%s: packet B at edges %0d and %0d", trial, header_edge, data_edge);
  endtask

  // each first flop in turn takes the rise of rst_n one edge after the others
  task automatic release_trial(input int late);
    int header_edge;
    int data_edge;
    int wanted;
    logic held;
    if (late < 0)
      begin_trial($sformatf("release, lanes %0d", LANES));
    else
      begin_trial($sformatf("release with %s one edge late, lanes %0d", first_flop_name(late), LANES));
    // the flop keeps, after edge 1, the value that it held before it
    if (late >= 0)
      fork
        begin
          at_edge(0, Period - 0.1 - InputDelay);
          held = first_flop_value(late);
          at_edge(1, 0.01);
          if (first_flop_value(late) !== held)
            set_first_flop(late, held);
        end
      join_none
    send(header(1107, 9), 2'b01, 1'b0, header_edge);
    for (int beat = 0; beat < 3; beat++)
      send(words(1107 + 3 * beat), 2'b01, beat == 2, data_edge);
    repeat (40) @(posedge clk);

    wanted = late < 0 ? 4 : 5;
    if (header_edge != 4 && header_edge != wanted)
      report($sformatf("header transferred at edge %0d, not at edge %0d", header_edge, wanted));
    if (port_transfers != 4 || stage_takes != 4)
      report($sformatf("%0d port transfers and %0d beats taken by the input stage, for a packet of 4 beats",
                       port_transfers, stage_takes));
    check_store(1107, 1115, 0, -1);
    $display("%s: header at edge %0d", trial, header_edge);
  endtask

  // a pulse while results leave on m_axis: nothing that the reset drops may leave after it
  task automatic output_trial;
    int beat_edge;
    int waited;
    int after_pulse;
    begin_trial($sformatf("pulse with results in flight, lanes %0d", LANES));
    at_edge(6, InputDelay);
    for (int bin = 0; bin < 2; bin++)
      send(48'h0123_4567_89ab + 48'(bin), bin == 0 ? 2'b10 : 2'b00, 1'b1, beat_edge);
    waited = 0;
    while (output_transfers < 8 && waited < WaitLimit) begin
      @(posedge clk);
      waited++;
    end
    if (output_transfers < 8) begin
      report($sformatf("only %0d results left within %0d cycles", output_transfers, WaitLimit));
      return;
    end

    pulse(edge_index, 2.0, 3.0);
    repeat (3) @(posedge clk);
    after_pulse = output_transfers;
    repeat (2000) @(posedge clk);
    if (output_transfers != after_pulse)
      report($sformatf("%0d results left on m_axis after the pulse's reset", output_transfers - after_pulse));
    $display("%s: %0d results before the pulse", trial, after_pulse);
  endtask

  real starts [0:4];
  real widths [0:4];

  initial begin
    starts[0] = 2.0;
    widths[0] = 3.0;
    starts[1] = 0.3;
    widths[1] = 0.5;
    starts[2] = 0.5;
    widths[2] = 6.0;
    starts[3] = 4.0;
    widths[3] = 3.0;
    starts[4] = 6.5;
    widths[4] = 0.5;

    if (FirstFlops == 0) begin
      $display("FAIL reset alignment: no flop that rst_n reaches");
      $finish;
    end

    for (int index = 0; index < 5; index++)
      pulse_trial(starts[index], widths[index]);
    release_trial(-1);
    for (int late = 0; late < FirstFlops; late++)
      release_trial(late);
    output_trial();

    if (errors == 0)
      $display("PASS reset alignment: %0d pulse trials, %0d release trials, 1 output trial", 5, FirstFlops + 1);
    else
      $display("FAIL reset alignment: %0d errors", errors);
    $finish;
  end

endmodule
