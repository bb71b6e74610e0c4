`timescale 1ps / 1ps

`ifndef STEERING_TOP
`define STEERING_TOP dbf
`endif

// steering macro models
`ifdef STEERING_NETLIST
`ifdef STEERING_WRAPPED
`define COEF0 dut.\beamformer/steering/coef[0]_memory/memory .i_SRAM_1P_behavioral_bm_bist
`define COEF1 dut.\beamformer/steering/coef[1]_memory/memory .i_SRAM_1P_behavioral_bm_bist
`else
`define COEF0 dut.\steering/coef[0]_memory/memory .i_SRAM_1P_behavioral_bm_bist
`define COEF1 dut.\steering/coef[1]_memory/memory .i_SRAM_1P_behavioral_bm_bist
`endif
`else
`ifdef STEERING_WRAPPED
`define COEF0 dut.beamformer.steering.coef[0].memory.memory.i_SRAM_1P_behavioral_bm_bist
`define COEF1 dut.beamformer.steering.coef[1].memory.memory.i_SRAM_1P_behavioral_bm_bist
`else
`define COEF0 dut.steering.coef[0].memory.memory.i_SRAM_1P_behavioral_bm_bist
`define COEF1 dut.steering.coef[1].memory.memory.i_SRAM_1P_behavioral_bm_bist
`endif
`endif

module steering_reset_tb;

  parameter LANES = 4;

  localparam Period = 7520;
  localparam InputDelay = 3000;
  parameter Step = 20;
  localparam Start = 1107;
  localparam Length = 9;
  localparam Beats = 4;
  localparam ResetEdges = 4;
  localparam ReportLimit = 3;
  localparam EntryLimit = 4;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [47:0] s_axis_tdata = 48'd0;
  reg  [1:0]  s_axis_tuser = 2'd0;
  reg         s_axis_tlast = 1'b0;
  reg         s_axis_tvalid = 1'b0;
  wire        s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire        m_axis_tuser;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  wire [7:0]  scan_out;

  `STEERING_TOP dut (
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
    .m_axis_tready(1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // entry words and places
  function [15:0] old_word(input integer entry);
    reg [10:0] index;
    begin
      index = entry;
      old_word = {1'b1, index ^ 11'h5a3, index[3:0] ^ 4'ha};
    end
  endfunction

  function [15:0] new_word(input integer entry);
    new_word = ~old_word(entry);
  endfunction

  // {macro, address, field}
  function [10:0] place(input integer entry);
    reg [10:0] index;
    begin
      index = entry;
      if (LANES == 8)
        place = {index[6], index[10:9], index[8:7], index[3:0], index[5:4]};
      else
        place = {index[10], index[9], index[8:6], index[3:0], index[5:4]};
    end
  endfunction

  reg [63:0] old_image [0:511];
  integer    entry;

  task build_image;
    reg [10:0] where;
    begin
      for (entry = 0; entry < 2048; entry = entry + 1) begin
        where = place(entry);
        old_image[where[10:2]][16 * where[1:0] +: 16] = old_word(entry);
      end
    end
  endtask

  task load_image;
    integer address;
    begin
      for (address = 0; address < 256; address = address + 1) begin
        `COEF0.memory[address] = old_image[address];
        `COEF1.memory[address] = old_image[256 + address];
      end
    end
  endtask

  function [15:0] stored_word(input integer entry);
    reg [10:0] where;
    reg [63:0] word;
    begin
      where = place(entry);
      if (where[10])
        word = `COEF1.memory[where[9:2]];
      else
        word = `COEF0.memory[where[9:2]];
      stored_word = word[16 * where[1:0] +: 16];
    end
  endfunction

  // packet beats: header, then three entries a beat
  function [47:0] beat_data(input integer beat);
    integer first;
    begin
      first = Start + 3 * (beat - 1);
      if (beat == 0)
        beat_data = {20'd0, 12'd9, 1'b0, 11'd1107, 4'd4};
      else
        beat_data = {new_word(first + 2), new_word(first + 1), new_word(first)};
    end
  endfunction

  // trial state
  time    trial_origin;
  integer edge_index;
  integer beat;
  integer bus_beat;
  integer header_edge;
  integer transfer_edge [0:Beats-1];
  time    fall_time;
  integer edges_after_fall;
  integer transfers_at_fall;
  integer bus_beat_at_fall;
  reg     offered_at_fall;
  reg     fell;
  reg     releasing;
  integer unknown_ready;
  integer unknown_writes;
  integer last_write_edge;
  integer writes;
  integer write_edge [0:Length-1];
  integer clock_arrival;
  reg [8*120-1:0] unknown_write;

  // steering writes
  task watch_write(input integer macro, input men, input wen, input [7:0] address, input [63:0] mask);
    begin
      if ((men ^ wen) === 1'bx || ((men & wen) === 1'b1 && (^{address, mask}) === 1'bx)) begin
        unknown_writes = unknown_writes + 1;
        if (unknown_writes == 1)
          $sformat(unknown_write, "COEF%0d at edge %0d + %0d ps: MEN %b WEN %b address %h mask %h", macro,
                   ($time - trial_origin) / Period, ($time - trial_origin) % Period, men, wen, address, mask);
      end else if ((men & wen) === 1'b1) begin
        writes = writes + 1;
        last_write_edge = ($time - trial_origin) / Period;
        write_edge[writes % Length] = last_write_edge;
        clock_arrival = ($time - trial_origin) % Period;
      end
    end
  endtask

  always @(posedge `COEF0.CLK_MUX)
    watch_write(0, `COEF0.MEN_MUX, `COEF0.WEN_MUX, `COEF0.ADDR_MUX, `COEF0.BM_MUX);

  always @(posedge `COEF1.CLK_MUX)
    watch_write(1, `COEF1.MEN_MUX, `COEF1.WEN_MUX, `COEF1.ADDR_MUX, `COEF1.BM_MUX);

  // one clock cycle, from just before a rising edge to just before the next
  task cycle;
    reg ready;
    reg valid;
    begin
      ready = s_axis_tready;
      valid = s_axis_tvalid;
      if (ready !== 1'b0 && ready !== 1'b1)
        unknown_ready = unknown_ready + 1;
      #1 clk = 1'b1;
      edge_index = edge_index + 1;
      if (fell && $time > fall_time)
        edges_after_fall = edges_after_fall + 1;
      if (valid && ready === 1'b1 && beat < Beats) begin
        if (beat == 0)
          header_edge = edge_index;
        transfer_edge[beat] = edge_index;
        beat = beat + 1;
      end

      #(InputDelay);
      if (releasing)
        rst_n = 1'b1;
      releasing = 1'b0;
      if (!fell && beat < Beats) begin
        bus_beat = beat;
        s_axis_tdata = beat_data(beat);
        s_axis_tuser = 2'b01;
        s_axis_tlast = beat == Beats - 1;
        s_axis_tvalid = 1'b1;
      end else begin
        s_axis_tdata = 48'd0;
        s_axis_tuser = 2'b00;
        s_axis_tlast = 1'b0;
        s_axis_tvalid = 1'b0;
      end

      #(Period / 2 - InputDelay) clk = 1'b0;
      #(Period - Period / 2 - 1);
    end
  endtask

  // the fall of rst_n, with what the port showed just before it
  task drop_reset;
    begin
      #(fall_time - 1 - $time);
      transfers_at_fall = beat;
      bus_beat_at_fall = bus_beat;
      offered_at_fall = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
      #1 rst_n = 1'b0;
      fell = 1'b1;
    end
  endtask

  // rst_n has been low for ResetEdges edges
  task begin_trial;
    begin
      load_image;
      trial_origin = $time + 1;
      edge_index = -1;
      beat = 0;
      bus_beat = -1;
      header_edge = -1;
      fell = 1'b0;
      fall_time = 0;
      edges_after_fall = 0;
      releasing = 1'b1;
      unknown_ready = 0;
      unknown_writes = 0;
      last_write_edge = -1;
      writes = 0;
    end
  endtask

  // entries below must_new hold the new word, those up to maybe_new either word, all others the old one
  integer bad_entries;

  task check_store(input integer must_new, input integer maybe_new, input report);
    reg [15:0] found;
    reg [10:0] where;
    reg        good;
    begin
      bad_entries = 0;
      for (entry = 0; entry < 2048; entry = entry + 1) begin
        found = stored_word(entry);
        if (entry >= Start && entry < must_new)
          good = found === new_word(entry);
        else if (entry >= Start && entry < maybe_new)
          good = found === new_word(entry) || found === old_word(entry);
        else
          good = found === old_word(entry);
        if (!good) begin
          bad_entries = bad_entries + 1;
          if (report && bad_entries <= EntryLimit) begin
            where = place(entry);
            $display("  entry %0d (COEF%0d address 0x%h field %0d) holds 0x%h, old 0x%h, new 0x%h",
                     entry, where[10], where[9:2], where[1:0], found, old_word(entry), new_word(entry));
          end
        end
      end
    end
  endtask

  // reference packet without a reset
  integer first_edge;
  integer last_edge;
  integer planned;

  task reference;
    begin
      begin_trial;
      while ((beat < Beats || edge_index < header_edge + 40) && edge_index < 200)
        cycle;
      if (header_edge < 0 || beat < Beats) begin
        $display("FAIL steering reset: the reference packet did not transfer (%0d of %0d beats, s_axis_tready %b)",
                 beat, Beats, s_axis_tready);
        $finish;
      end
      last_edge = last_write_edge;
      fall_time = $time + 1 + InputDelay;
      fork
        drop_reset;
      join_none
      while (edges_after_fall < ResetEdges)
        cycle;
      check_store(Start + Length, Start + Length, 1'b1);
      $display("reference: beats at edges %0d %0d %0d %0d, writes at edges %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               transfer_edge[0], transfer_edge[1], transfer_edge[2], transfer_edge[3], write_edge[0], write_edge[1],
               write_edge[2], write_edge[3], write_edge[4], write_edge[5], write_edge[6], write_edge[7], write_edge[8]);
      $display("reference: %0d writes, steering macro clock %0d ps after the port edge", writes, clock_arrival);
      if (bad_entries != 0 || writes != Length || unknown_ready != 0 || unknown_writes != 0) begin
        $display("FAIL steering reset: reference packet left %0d wrong entries after %0d writes", bad_entries, writes);
        $finish;
      end
      first_edge = header_edge - 1;
      planned = (last_edge + 1 - first_edge) * Period / Step + 1;
    end
  endtask

  integer job;
  integer jobs;
  integer index;
  integer failed;
  integer ran;
  integer data_beats;
  integer must_new;
  integer maybe_new;
  integer offset;
  reg [1023:0] sdf_file;

  initial begin
    if (!$value$plusargs("job=%d", job))
      job = 0;
    if (!$value$plusargs("jobs=%d", jobs))
      jobs = 1;
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);
    build_image;

    #(Period - 1);
    begin_trial;
    releasing = 1'b0;
    repeat (ResetEdges)
      cycle;
    reference;
    $display("plan %0d trials from edge %0d to edge %0d in steps of %0d ps", planned, first_edge,
             last_edge + 1, Step);

    failed = 0;
    ran = 0;
    for (index = job; index < planned; index = index + jobs) begin
      begin_trial;
      offset = first_edge * Period + index * Step;
      fall_time = trial_origin + offset;
      fork
        drop_reset;
      join_none
      while (!fell || edges_after_fall < ResetEdges)
        cycle;

      data_beats = transfers_at_fall > 0 ? transfers_at_fall - 1 : 0;
      must_new = Start + 3 * (data_beats > 0 ? data_beats - 1 : 0);
      maybe_new = Start + 3 * data_beats;
      if (offered_at_fall && bus_beat_at_fall == transfers_at_fall && bus_beat_at_fall > 0)
        maybe_new = maybe_new + 3;
      check_store(must_new, maybe_new, 1'b0);
      ran = ran + 1;
      if (bad_entries != 0 || unknown_ready != 0 || unknown_writes != 0) begin
        failed = failed + 1;
        if (offered_at_fall)
          $display("trial %0d fail: fall %0d ps after edge %0d (cycle %0d + %0d ps), %0d beats before it and one offered, %0d wrong entries",
                   index, offset, first_edge, index * Step / Period, index * Step % Period, transfers_at_fall, bad_entries);
        else
          $display("trial %0d fail: fall %0d ps after edge %0d (cycle %0d + %0d ps), %0d beats before it, %0d wrong entries",
                   index, offset, first_edge, index * Step / Period, index * Step % Period, transfers_at_fall, bad_entries);
        if (failed <= ReportLimit) begin
          check_store(must_new, maybe_new, 1'b1);
          if (unknown_ready != 0)
            $display("  s_axis_tready unknown at %0d edges", unknown_ready);
          if (unknown_writes != 0)
            $display("  %0d unknown writes, first on %0s", unknown_writes, unknown_write);
        end
      end else begin
        $display("trial %0d pass", index);
      end
    end

    $display("job %0d of %0d done: %0d trials, %0d failed", job, jobs, ran, failed);
    $finish;
  end

endmodule
