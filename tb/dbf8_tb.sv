// generated from tb/dbf_tb.sv by scripts/generate_bench.py with dbf8 as the device under test
module dbf_tb;

  localparam int InDepth = 65536;
  localparam int OutDepth = 65536;
  localparam int ReportLimit = 10;
  localparam int BeatsPerCell = 32;
  localparam int ReleaseCycles = 1;
  localparam int InputWaitLimit = 100000;
  localparam int QuietLimit = 40000;
  localparam int TailCycles = 2000;
  localparam longint CycleLimit = 4000000;
  localparam int IdleGapCycles = 1000;
  localparam int IdleWindowCycles = 1000;
  localparam int BeatsPerBin = 2048;

  // the 64-word output FIFO and up to four words in the output registers
  localparam int OrderSlack = 136;

  // more than those hold, so the pipeline still has work
  localparam int BusyBeats = 160;

  // while the output is held the stall keeps the FIFO at 56 words, and the output registers hold up to four more
  localparam int HeldSlack = 120;
  localparam int FillBeats = 124;
  localparam int FillHoldCycles = 1000;
  localparam int FirstHoldCycles = 2000;

  // run options
  string case_name = "";
  string ready_mode = "always";
  string gap_mode = "file";
  int unsigned seed = 1;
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

  dbf8 dut (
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

  logic [83:0] in_beats [0:InDepth];
  logic [35:0] out_beats [0:OutDepth];
  int in_count = 0;
  int out_count = 0;

  // bench state shared by the driver, the checker and the ready patterns
  longint cycle = 0;
  bit reset_seen = 1'b0;
  int reset_low_edges = 0;
  int release_age = 0;
  bit input_paused = 1'b0;
  bit input_done = 1'b0;
  bit tail = 1'b0;
  int in_accepted = 0;
  longint release_cycle = 0;
  int input_blocked = 0;
  int quiet = 0;
  int resets_requested = 0;
  int resets_applied = 0;
  int expect_index = 0;
  int segment_begin = 0;
  int segment_end = 0;
  int out_transfers = 0;
  int mismatches = 0;
  int extra_beats = 0;
  int missing_beats = 0;
  int order_errors = 0;
  string failure = "";

  // set by the ready patterns
  bit output_held = 1'b0;
  bit first_holding = 1'b0;
  int first_resets = 0;
  int fill_holds = 0;

  // bins ended in the current segment, followed by the specification's rules
  int bins_ended = 0;
  int bin_beats = 0;
  bit wait_frame = 1'b1;
  bit drop_rest = 1'b0;
  bit in_packet = 1'b0;

  // throughput and power windows
  int idle_beat = 0;
  int sustained_beats = 0;
  longint load_first_cycle = -1;
  longint load_last_cycle = -1;
  real load_start_ns = -1.0;
  real load_end_ns = -1.0;
  real idle_end_ns = -1.0;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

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
    $display("%s", reason);
    $display("BENCH FAIL case %s: %s", case_name, reason);
    $finish;
    @(stopped);
  endtask

  // options and vectors
  initial begin
    string folder;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("gaps=%s", gap_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    if (case_name == "")
      fail_now("no +case given");
    if (!(ready_mode inside {"always", "random", "holds", "frame", "fill", "first"}))
      fail_now($sformatf("unknown +ready=%s", ready_mode));
    if (!(gap_mode inside {"file", "random"}))
      fail_now($sformatf("unknown +gaps=%s", gap_mode));

    in_beats[0] = '1;
    out_beats[0] = '1;
    folder = {"tests/cases/", case_name};
    $readmemh({folder, "/in.hex"}, in_beats);
    $readmemh({folder, "/out.hex"}, out_beats);
    if (in_beats[0] == '1 || in_beats[0] == 0 || in_beats[0] > InDepth)
      fail_now($sformatf("cannot read a beat count from %s/in.hex", folder));
    if (out_beats[0] == '1 || out_beats[0] > OutDepth)
      fail_now($sformatf("cannot read a beat count from %s/out.hex", folder));
    in_count = int'(in_beats[0]);
    out_count = int'(out_beats[0]);

    // reserved fields catch a file in another layout
    for (int i = 1; i <= in_count; i++) begin
      if (in_beats[i][63:51] != 0 || in_beats[i][83:81] != 0)
        fail_now($sformatf("in.hex beat %0d has reserved bits set", i - 1));
      if (in_beats[i][80] && in_beats[i][79:64] < 2)
        fail_now($sformatf("in.hex beat %0d holds reset for fewer than 2 cycles", i - 1));
    end
    for (int i = 1; i <= out_count; i++)
      if (out_beats[i][35])
        fail_now($sformatf("out.hex beat %0d has reserved bits set", i - 1));

    segment_end = segment_after(0);
    if (seed == 0)
      seed = 1;
    $display("case %s: %0d input beats, %0d output beats, ready %s, gaps %s, seed %0d, period %.3f ns",
             case_name, in_count, out_count, ready_mode, gap_mode, seed, period_ns);
    setup_done = 1'b1;
  end

  initial begin
    wait (setup_done);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // input driver
  logic [31:0] gap_random = 32'h1;

  function automatic int extra_gap();
    int draw;
    if (gap_mode != "random")
      return 0;
    gap_random = xorshift(gap_random);
    draw = int'(gap_random[15:0]);

    // rare long gaps let the read side run dry, so that the first cell after a bubble is checked too
    if (draw < 160)
      return 1000 + int'(gap_random[31:20]) * 2;
    if (draw < 8192)
      return 1 + int'(gap_random[31:29]);
    return 0;
  endfunction

  function automatic void end_bin();
    if (bin_beats > 0)
      bins_ended++;
    bin_beats = 0;
  endfunction

  // a header may only be taken once every earlier result is in the output FIFO, so no more than the FIFO and
  // the output registers hold may still be due at the port
  function automatic void check_order(int index);
    int due;
    int slack;
    due = bins_ended * BeatsPerBin - (expect_index - segment_begin);
    slack = output_held ? HeldSlack : OrderSlack;
    if (due > slack) begin
      order_errors++;
      if (order_errors <= ReportLimit)
        $display("ORDER error case %s: configuration header at in.hex beat %0d taken with %0d earlier beats still to leave%s",
                 case_name, index, due, output_held ? " while the output was held" : "");
    end
  endfunction

  function automatic void follow_bins(logic [83:0] beat, int index);
    if (beat[49]) begin
      if (!in_packet) begin
        end_bin();
        drop_rest = 1'b0;
        check_order(index);
        in_packet = !beat[48];
      end else if (beat[48]) begin
        in_packet = 1'b0;
      end
      return;
    end

    in_packet = 1'b0;
    if (beat[50]) begin
      end_bin();
      wait_frame = 1'b0;
      drop_rest = 1'b0;
      bin_beats = 1;
      if (beat[48])
        end_bin();
    end else if (wait_frame) begin
    end else if (drop_rest) begin
      drop_rest = !beat[48];
    end else begin
      bin_beats++;
      if (beat[48]) begin
        end_bin();
      end else if (bin_beats == 512) begin
        end_bin();
        drop_rest = 1'b1;
      end
    end
  endfunction

  initial begin : input_driver
    wait (setup_done);
    gap_random = xorshift(32'h9e3779b9 ^ seed);

    if (case_name == "workload") begin
      for (int i = 1; i <= in_count; i++)
        if (!in_beats[i][80] && int'(in_beats[i][79:64]) >= IdleGapCycles && (idle_beat == 0 || in_beats[i][79:64] > in_beats[idle_beat][79:64]))
          idle_beat = i;
      for (int beat = 1; beat < out_count && sustained_beats == 0; beat++)
        if (out_beats[beat + 1][33])
          sustained_beats = beat;
    end

    // every bench input changes on the falling edge, because Verilator resumes a waiting process only after
    // the design's registers have taken the rising edge
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int i = 1; i <= in_count; i++) begin
      logic [83:0] beat;
      int gap;
      beat = in_beats[i];
      gap = int'(beat[79:64]);

      if (beat[80]) begin
        input_paused = 1'b1;
        if (first_holding && m_axis_tvalid && m_axis_tuser)
          first_resets++;
        rst_n = 1'b0;
        if (in_accepted > 0)
          resets_requested++;
        bins_ended = 0;
        bin_beats = 0;
        wait_frame = 1'b1;
        drop_rest = 1'b0;
        in_packet = 1'b0;
        repeat (gap) @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
        input_paused = 1'b0;
      end else begin
        gap += extra_gap();
        if (gap > 0) begin
          input_paused = 1'b1;
          repeat (gap) @(negedge clk);
          input_paused = 1'b0;
        end
      end

      if (i == idle_beat)
        idle_end_ns = $realtime;
      s_axis_tdata = beat[47:0];
      s_axis_tlast = beat[48];
      s_axis_tuser = beat[50:49];
      s_axis_tvalid = 1'b1;
      while (!s_axis_tready)
        @(negedge clk);
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      in_accepted = i;
      follow_bins(beat, i - 1);
      if (beat[80]) begin
        $display("reset: in.hex beat %0d offered from the release of rst_n, taken at edge %0d after it",
                 i - 1, cycle - release_cycle);
        assert (cycle - release_cycle == 4)
          else $error("first beat after reset taken at edge %0d after the release, not 4", cycle - release_cycle);
      end
    end
    input_done = 1'b1;

    // the last segment must arrive in full
    while (!(expect_index >= out_count && segment_end >= out_count) && quiet < QuietLimit)
      @(negedge clk);
    missing_beats = out_count - expect_index;

    // anything after the last expected beat is extra
    tail = 1'b1;
    repeat (TailCycles) @(negedge clk);
    finish_run();
  end

  task automatic finish_run();
    int cells;
    longint cycles;
    if (missing_beats > 0)
      $display("MISSING %0d beats: out.hex beats %0d to %0d never arrived", missing_beats, expect_index, out_count - 1);
    if (bins_ended * BeatsPerBin != out_count - segment_begin) begin
      $display("bench error: the bin rules give %0d bins in the last segment, out.hex %0d beats",
               bins_ended, out_count - segment_begin);
      failure = {failure, "; the bench's bin count disagrees with out.hex"};
    end
    if (case_name == "workload" && ready_mode == "always" && gap_mode == "file") begin
      if (idle_beat == 0 || sustained_beats == 0 || sustained_beats % BeatsPerCell != 0)
        fail_now("workload needs a gap of 1000 or more cycles and a second frame that starts on a cell boundary");
      if (load_first_cycle < 0 || load_last_cycle < 0)
        fail_now("workload load never finished, so no throughput was measured");
      if (idle_end_ns - load_end_ns < IdleWindowCycles * period_ns)
        fail_now($sformatf("workload idle window error: the load ended at %.0f ns and the gap at %.0f ns, under %0d cycles apart",
                           load_end_ns, idle_end_ns, IdleWindowCycles));
      cells = sustained_beats / BeatsPerCell;
      cycles = load_last_cycle - load_first_cycle + 1;
      $display("workload: %0d cells in %0d cycles", cells, cycles);
      $display("FIGURE cycles_per_cell %0d", (cycles + cells / 2) / cells);
      $display("FIGURE load_start_ns %0d", longint'(load_start_ns));
      $display("FIGURE load_end_ns %0d", longint'(load_end_ns));
      $display("FIGURE idle_start_ns %0d", longint'(load_end_ns));
      $display("FIGURE idle_end_ns %0d", longint'(idle_end_ns));
    end
    if (ready_mode == "holds")
      report_holds();
    if (ready_mode == "first") begin
      $display("first: %0d resets met the first beat of a frame held at the output", first_resets);
      if (first_resets == 0)
        failure = {failure, "; no reset met a held first beat of a frame"};
    end
    if (ready_mode == "fill") begin
      $display("fill: %0d holds kept the configuration header out", fill_holds);
      if (fill_holds == 0)
        failure = {failure, "; no hold of the fill pattern ran to its end"};
    end
    $display("case %s: %0d input beats accepted, %0d output beats, %0d mismatches, %0d extra, %0d missing, %0d early headers",
             case_name, in_accepted, out_transfers, mismatches, extra_beats, missing_beats, order_errors);
    if (mismatches > 0 || extra_beats > 0 || missing_beats > 0 || order_errors > 0 || failure != "")
      $display("BENCH FAIL case %s: %0d mismatches, %0d extra beats, %0d missing beats, %0d early headers%s",
               case_name, mismatches, extra_beats, missing_beats, order_errors, failure);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // output checker and stream rules
  logic [31:0] held_data;
  logic held_last;
  logic held_user;
  bit m_waiting = 1'b0;
  logic [47:0] offered_data;
  logic offered_last;
  logic [1:0] offered_user;
  bit s_waiting = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > CycleLimit)
      fail_now($sformatf("watchdog time-out after %0d cycles", cycle));

    if (!rst_n) begin
      reset_low_edges++;
      release_age = 0;
    end else if (release_age < 1000) begin
      release_age++;
    end

    // nothing is judged until reset has had a clock edge to act on
    if (reset_low_edges >= 2)
      reset_seen = 1'b1;

    if (reset_seen) begin
      if (!rst_n || release_age <= 2) begin
        assert (!s_axis_tready)
          else $error("s_axis_tready high during reset or the synchronizer's release (release age %0d)", release_age);
        assert (!m_axis_tvalid)
          else $error("m_axis_tvalid high during reset or the synchronizer's release (release age %0d)", release_age);
        assert (!m_axis_tuser && !m_axis_tlast)
          else $error("m_axis_tuser or m_axis_tlast high during reset or the synchronizer's release");
      end

      if (m_waiting && rst_n) begin
        assert (m_axis_tvalid)
          else $error("m_axis_tvalid fell before its beat transferred");
        assert (m_axis_tdata == held_data && m_axis_tlast == held_last && m_axis_tuser == held_user)
          else $error("m_axis beat changed while waiting: was %s, now %s", describe(held_data, held_last, held_user),
                      describe(m_axis_tdata, m_axis_tlast, m_axis_tuser));
      end
      m_waiting = rst_n && m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      held_user = m_axis_tuser;

      if (s_waiting && rst_n) begin
        assert (s_axis_tvalid && s_axis_tdata == offered_data && s_axis_tlast == offered_last && s_axis_tuser == offered_user)
          else $error("bench changed an s_axis beat before it transferred");
      end
      s_waiting = rst_n && s_axis_tvalid && !s_axis_tready;
      offered_data = s_axis_tdata;
      offered_last = s_axis_tlast;
      offered_user = s_axis_tuser;

      if (rst_n && m_axis_tvalid && m_axis_tready)
        check_beat();

      // progress watchdogs
      if (rst_n && s_axis_tvalid && !s_axis_tready)
        input_blocked++;
      else
        input_blocked = 0;
      if (input_blocked > InputWaitLimit)
        fail_now($sformatf("dead-lock: s_axis_tready low for %0d cycles with in.hex beat %0d offered", input_blocked, in_accepted));
      if ((rst_n && ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready))) || input_paused)
        quiet = 0;
      else
        quiet++;
      if (quiet > QuietLimit && !input_done)
        fail_now($sformatf("time-out: no transfer for %0d cycles, %0d of %0d input beats accepted, %0d output beats",
                           quiet, in_accepted, in_count, expect_index));
    end

    // a reset ends the segment, and checking goes on at the next segment start
    if (resets_applied != resets_requested) begin
      resets_applied = resets_requested;
      segment_begin = segment_end;
      expect_index = segment_end;
      segment_end = segment_after(segment_end);
    end
  end

  // the internal reset clears the output flags at once, before any clock edge
  always @(negedge rst_n) begin
    #(period_ns / 4.0);
    while (reset_seen && !rst_n) begin
      assert (!m_axis_tvalid && !m_axis_tuser && !m_axis_tlast)
        else $error("m_axis_tvalid %b, m_axis_tuser %b, m_axis_tlast %b with rst_n low", m_axis_tvalid, m_axis_tuser, m_axis_tlast);
      @(negedge clk);
    end
  end

  task automatic check_beat();
    logic [35:0] expected;
    out_transfers++;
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
        $display("MISMATCH case %s out.hex beat %0d (beam %0d) at cycle %0d: expected %s, got %s", case_name, expect_index,
                 expect_index % BeatsPerCell, cycle, describe(expected[31:0], expected[32], expected[33]),
                 describe(m_axis_tdata, m_axis_tlast, m_axis_tuser));
    end

    if (expect_index == 0) begin
      load_first_cycle = cycle;
      load_start_ns = $realtime;
    end
    if (expect_index == sustained_beats - 1) begin
      load_last_cycle = cycle;
      load_end_ns = $realtime;
    end
    expect_index++;
  endtask

  // output readiness
  logic [31:0] ready_random = 32'h1;
  int random_left = 0;
  int random_duty = 100;

  // a hold only stalls the pipeline while the FIFO holds 56 words or more, and an empty FIFO ignores a hold of 1
  // or 2 cycles. each trial therefore first holds the output low until the FIFO has filled (4 words in 16 cycles
  // at 8 lanes) and the pipeline has stopped. the output is then released for exactly offset cycles, 1 to 64,
  // which moves the pipeline on by as many cycles, and the hold follows. while the FIFO is still at 56 words the
  // stall starts one read phase later in each trial. every ready cycle drains half a word and the pipeline adds
  // a quarter, so the FIFO drops below 56 a few cycles after the release. later holds of 1 or 2 cycles then pass
  // without a stall, and the 300-cycle hold stalls at the next FIFO write. the refill spell grows with the offset
  // so that it also covers 4 lanes.
  int hold_lengths [3] = '{1, 2, 300};
  int sweep_offset = 1;
  int sweep_hold = 0;
  int sweep_step = 0;
  int sweep_left = 0;
  int holds_loaded = 0;
  int holds_placed = 0;

  // frame changes in the expected stream
  int frame_starts [$];
  int frame_next = 0;
  int frame_held = -1;
  int hold_left = 0;

  always @(negedge clk) begin
    bit ready;
    ready = 1'b1;
    if (!setup_done || !reset_seen) begin
      ready = 1'b0;
    end else if (tail) begin
      ready = 1'b1;
    end else begin
      case (ready_mode)
        "random": ready = random_ready();
        "holds": ready = holds_ready();
        "frame": ready = frame_ready();
        "fill": ready = fill_ready();
        "first": ready = first_ready();
        default: ready = 1'b1;
      endcase
    end
    m_axis_tready = ready;
  end

  // spells of up to 300 cycles, each with its own share of ready cycles
  function automatic bit random_ready();
    if (random_left == 0) begin
      ready_random = xorshift(ready_random);
      random_left = 1 + int'(ready_random[8:0]) % 300;
      case (ready_random[31:29])
        0, 1: random_duty = 100;
        2: random_duty = 90;
        3: random_duty = 70;
        4: random_duty = 50;
        5: random_duty = 30;
        6: random_duty = 10;
        default: random_duty = 0;
      endcase
    end
    random_left--;
    ready_random = xorshift(ready_random);
    return int'(ready_random[15:0]) % 100 < random_duty;
  endfunction

  // steps of one trial: back up, release, hold, release
  function automatic bit holds_ready();
    bit ready;
    if (sweep_step == 0) begin
      if (expect_index == 0)
        return 1'b1;
      sweep_step = 1;
      sweep_left = 512;
    end

    case (sweep_step)
      1: ready = 1'b0;
      2: ready = 1'b1;
      3: ready = 1'b0;
      4: ready = 1'b1;
      default: return 1'b1;
    endcase
    sweep_left--;
    if (sweep_left > 0)
      return ready;

    case (sweep_step)
      1: begin
        sweep_step = 2;
        sweep_left = sweep_offset;
      end
      2: begin
        sweep_step = 3;
        sweep_left = hold_lengths[sweep_hold];
      end
      3: begin
        sweep_step = 4;
        sweep_left = ReleaseCycles;
        holds_placed++;
        if (out_count - expect_index > BusyBeats)
          holds_loaded++;
      end
      default: begin
        sweep_hold++;
        if (sweep_hold == 3) begin
          sweep_hold = 0;
          sweep_offset++;
        end
        sweep_step = sweep_offset > 64 ? 5 : 1;
        sweep_left = 4 * sweep_offset + 64;
      end
    endcase
    return ready;
  endfunction

  task automatic report_holds();
    $display("holds: %0d of 192 trials placed, %0d with results still to come", holds_placed, holds_loaded);
    if (holds_loaded < 192)
      failure = {failure, "; the hold sweep ran out of results before its 192 trials"};
  endtask

  function automatic void find_frames();
    if (frame_starts.size() > 0 || frame_next < 0)
      return;
    for (int beat = 1; beat < out_count; beat++)
      if (out_beats[beat + 1][33])
        frame_starts.push_back(beat);
    frame_next = frame_starts.size() > 0 ? 0 : -1;
  endfunction

  // around each frame change the output lets out one beat in 16 cycles, so the stall is on almost all the time
  // and the pipeline moves on by about one FIFO write per two beats. the configuration between the frames then
  // meets the last beams of the old frame frozen in the output stage. once the old frame has left, the output
  // is held low for 400 cycles while the new frame starts.
  function automatic bit frame_ready();
    int start;
    find_frames();
    while (frame_next >= 0 && frame_next < frame_starts.size() && expect_index >= frame_starts[frame_next] + 64)
      frame_next++;
    if (hold_left > 0) begin
      hold_left--;
      return 1'b0;
    end
    if (frame_next < 0 || frame_next >= frame_starts.size())
      return 1'b1;

    start = frame_starts[frame_next];
    if (expect_index == start && frame_held != start) begin
      frame_held = start;
      hold_left = 399;
      return 1'b0;
    end
    if (expect_index >= start - 192)
      return cycle % 16 == 0;
    return 1'b1;
  endfunction

  // before each frame change the output is held low once 124 beats of the old frame remain. that is more than
  // the FIFO and the output registers take up to the stall threshold of 56 words, so the stall comes on with the
  // last words of the frame still in the output stage and the configuration header waiting. a stall that waits
  // for 60 words would let the header in during the hold. single beats are then let out one in 32 cycles, each
  // moving the pipeline on by a cycle, until the header is taken with the stall on. the output stays low until
  // the input has been refused for 256 cycles, so the packet and the next pair's data arrive under the stall.
  int fill_step = 0;
  int fill_left = 0;
  int fill_base = 0;

  function automatic bit fill_ready();
    find_frames();
    case (fill_step)
      1: begin
        fill_left--;
        if (fill_left == 0) begin
          if (in_accepted == fill_base)
            fill_holds++;
          output_held = 1'b0;
          fill_step = 2;
          fill_left = 4000;
        end
        return 1'b0;
      end
      2: begin
        fill_left--;
        if (in_accepted > fill_base || fill_left == 0) begin
          fill_step = 3;
          fill_left = 6000;
        end
        return cycle % 32 == 0;
      end
      3: begin
        fill_left--;
        if (input_blocked >= 256 || input_done || fill_left == 0)
          fill_step = 0;
        return fill_step == 0;
      end
      default: ;
    endcase

    while (frame_next >= 0 && frame_next < frame_starts.size() && expect_index > frame_starts[frame_next] - FillBeats)
      frame_next++;
    if (frame_next >= 0 && frame_next < frame_starts.size() && expect_index == frame_starts[frame_next] - FillBeats) begin
      frame_next++;
      output_held = 1'b1;
      fill_step = 1;
      fill_left = FillHoldCycles;
      fill_base = in_accepted;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // the first beat of a frame is held until the next reset, or for 2,000 cycles, so that a reset meets it waiting
  int first_held = -1;
  int first_left = 0;

  function automatic bit first_ready();
    if (!rst_n) begin
      first_holding = 1'b0;
      first_left = 0;
    end else if (m_axis_tvalid && m_axis_tuser && first_held != expect_index) begin
      first_held = expect_index;
      first_holding = 1'b1;
      first_left = FirstHoldCycles;
    end

    if (first_left > 0) begin
      first_left--;
      return 1'b0;
    end
    first_holding = 1'b0;
    return 1'b1;
  endfunction

  initial begin
    wait (setup_done);
    ready_random = xorshift(32'h6a09e667 ^ (seed * 32'd2654435761));
  end

endmodule
