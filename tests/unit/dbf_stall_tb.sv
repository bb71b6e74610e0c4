module dbf_stall_tb;

  parameter LANES = 8;

  localparam GROUPS = 32 / LANES;
  localparam GROUP_BITS = LANES == 8 ? 2 : 3;
  localparam PHASES = 16 * GROUPS;
  localparam READS_PER_BIN = 64 * PHASES;
  localparam LAST_STAGE = 13;

  // stall trials: every read phase of a cell, once for each length
  localparam TRIALS = 3 * PHASES;
  localparam TRIAL_BASE = 2 * PHASES;
  localparam TRIAL_SPACING = 3 * PHASES + 1;
  localparam RANDOM_READS = 2 * READS_PER_BIN;
  localparam READS_NEEDED = TRIAL_BASE + TRIALS * TRIAL_SPACING + RANDOM_READS;
  localparam BINS = READS_NEEDED / READS_PER_BIN + 2;
  localparam TOTAL_READS = BINS * READS_PER_BIN;
  localparam CYCLE_LIMIT = 2 * TOTAL_READS + 400 * TRIALS + 20000;
  localparam REPORT_LIMIT = 10;

  integer trial_lengths [0:2];

  initial begin
    trial_lengths[0] = 1;
    trial_lengths[1] = 2;
    trial_lengths[2] = 300;
  end

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #5 clk = ~clk;

  // write side and pair handshake
  reg        store = 1'b0;
  reg        store_pair = 1'b0;
  reg [8:0]  store_index = 9'd0;
  reg [47:0] store_data = 48'd0;
  reg [1:0]  pair_full = 2'b00;
  reg [19:0] pair_count = 20'd0;
  reg [3:0]  pair_matrix = 4'd0;
  reg [7:0]  pair_shift = 8'd0;
  reg [1:0]  pair_first = 2'b00;
  wire       release_valid;
  wire       release_pair;

  // pipeline control, stall driven by the bench
  reg                 stall = 1'b0;
  reg [LAST_STAGE:0]  valid = 0;
  wire                issue;
  wire [LAST_STAGE:0] stage_enable = ({valid[LAST_STAGE-1:0], issue} | valid) & {(LAST_STAGE + 1){~stall}};

  // steering writes
  reg        coef_write = 1'b0;
  reg [10:0] coef_index = 11'd0;
  reg [15:0] coef_data = 16'd0;

  // read tags from stage 3 to stage 10, which the real pipeline carries past the CORDIC
  reg [3:0]            tag_channel [4:10];
  reg [GROUP_BITS-1:0] tag_group [4:10];
  reg [1:0]            tag_matrix [4:10];

  wire [1:0]            read_slot;
  wire [5:0]            read_cell;
  wire [23:0]           sample;
  wire [3:0]            sample_channel;
  wire [GROUP_BITS-1:0] sample_group;
  wire [1:0]            sample_matrix;
  wire [3:0]            sample_shift;
  wire                  sample_first;
  wire [16*LANES-1:0]   coefficients;

  dbf_ctb #(
    .LANES(LANES)
  ) corner_turn (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .store         (store),
    .store_pair    (store_pair),
    .store_index   (store_index),
    .store_data    (store_data),
    .pair_full     (pair_full),
    .pair_count    (pair_count),
    .pair_matrix   (pair_matrix),
    .pair_shift    (pair_shift),
    .pair_first    (pair_first),
    .release_valid (release_valid),
    .release_pair  (release_pair),
    .stall         (stall),
    .valid         (valid[1:0]),
    .stage_enable  (stage_enable[3:0]),
    .issue         (issue),
    .read_slot     (read_slot),
    .read_cell     (read_cell),
    .sample        (sample),
    .sample_channel(sample_channel),
    .sample_group  (sample_group),
    .sample_matrix (sample_matrix),
    .sample_shift  (sample_shift),
    .sample_first  (sample_first)
  );

  dbf_coef #(
    .LANES(LANES)
  ) steering (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .stall       (stall),
    .read_valid  (valid[10]),
    .dout_valid  (valid[12]),
    .stage_enable(stage_enable[13:11]),
    .coef_write  (coef_write),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .read_channel(tag_channel[10]),
    .read_group  (tag_group[10]),
    .read_matrix (tag_matrix[10]),
    .coefficients(coefficients)
  );

  // bin contents and tags
  function [23:0] sample_value(input integer bin, input integer channel, input integer beat, input integer half);
    sample_value = {bin[5:0], channel[3:0], beat[4:0], half[0], 8'h5b};
  endfunction

  function [9:0] bin_count(input integer bin);
    bin_count = bin % 3 == 2 ? 10'd389 : 10'd512;
  endfunction

  function [1:0] bin_matrix(input integer bin);
    bin_matrix = bin[1:0] ^ bin[3:2];
  endfunction

  function [3:0] bin_shift(input integer bin);
    bin_shift = bin * 5 + 2;
  endfunction

  function bin_first(input integer bin);
    bin_first = bin % 3 == 0;
  endfunction

  function [15:0] coef_value(input integer index);
    coef_value = {index[10:0], 5'b10011};
  endfunction

  // expected words of read n
  function integer read_bin(input integer n);
    read_bin = n / READS_PER_BIN;
  endfunction

  function integer read_cell_of(input integer n);
    read_cell_of = (n % READS_PER_BIN) / PHASES;
  endfunction

  function integer read_group_of(input integer n);
    read_group_of = (n / 16) % GROUPS;
  endfunction

  function integer read_channel_of(input integer n);
    read_channel_of = n % 16;
  endfunction

  function [23:0] expected_sample(input integer n);
    integer bin;
    integer doppler;
    integer channel;
    begin
      bin = read_bin(n);
      doppler = read_cell_of(n);
      channel = read_channel_of(n);
      if (32 * channel + doppler / 2 >= bin_count(bin))
        expected_sample = 24'd0;
      else
        expected_sample = sample_value(bin, channel, doppler / 2, doppler % 2);
    end
  endfunction

  function [16*LANES-1:0] expected_coefficients(input integer n);
    integer lane;
    integer matrix;
    integer beam;
    begin
      matrix = bin_matrix(read_bin(n));
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        beam = read_group_of(n) * LANES + lane;
        expected_coefficients[16*lane +: 16] = coef_value(512 * matrix + 16 * beam + read_channel_of(n));
      end
    end
  endfunction

  // valid bits and stage tags
  integer stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= 0;
    else if (!stall)
      valid <= {valid[LAST_STAGE-1:0], issue};
  end

  always @(posedge clk) begin
    if (stage_enable[4]) begin
      tag_channel[4] <= sample_channel;
      tag_group[4] <= sample_group;
      tag_matrix[4] <= sample_matrix;
    end
    for (stage = 5; stage <= 10; stage = stage + 1)
      if (stage_enable[stage]) begin
        tag_channel[stage] <= tag_channel[stage-1];
        tag_group[stage] <= tag_group[stage-1];
        tag_matrix[stage] <= tag_matrix[stage-1];
      end
  end

  // steering fill, then one bin after another into the free pair
  localparam FILL = 0;
  localparam WAIT_PAIR = 1;
  localparam WRITE = 2;
  localparam HAND_OVER = 3;
  localparam DONE = 4;

  integer write_state = FILL;
  integer fill_index = 0;
  integer write_bin = 0;
  integer write_beat = 0;

  always @(posedge clk) begin
    store <= 1'b0;
    coef_write <= 1'b0;

    if (release_valid)
      pair_full[release_pair] <= 1'b0;

    if (rst_n) begin
      case (write_state)
        FILL: begin
          coef_write <= 1'b1;
          coef_index <= fill_index;
          coef_data <= coef_value(fill_index);
          fill_index = fill_index + 1;
          if (fill_index == 2048)
            write_state = WAIT_PAIR;
        end
        WAIT_PAIR: begin
          if (write_bin == BINS)
            write_state = DONE;
          else if (!pair_full[write_bin % 2])
            write_state = WRITE;
          write_beat = 0;
        end
        WRITE: begin
          store <= 1'b1;
          store_pair <= write_bin % 2;
          store_index <= write_beat;
          store_data <= {sample_value(write_bin, write_beat / 32, write_beat % 32, 1),
                         sample_value(write_bin, write_beat / 32, write_beat % 32, 0)};
          write_beat = write_beat + 1;
          if (write_beat == bin_count(write_bin))
            write_state = HAND_OVER;
        end
        HAND_OVER: begin
          pair_full[write_bin % 2] <= 1'b1;
          pair_count[10 * (write_bin % 2) +: 10] <= bin_count(write_bin);
          pair_matrix[2 * (write_bin % 2) +: 2] <= bin_matrix(write_bin);
          pair_shift[4 * (write_bin % 2) +: 4] <= bin_shift(write_bin);
          pair_first[write_bin % 2] <= bin_first(write_bin);
          write_bin = write_bin + 1;
          write_state = WAIT_PAIR;
        end
        default: ;
      endcase
    end
  end

  // stall schedule
  // A trial stalls the cycle in which read number target is next to issue. Trials lie three cells and one read
  // apart, so each starts one read phase later than the one before and the pipeline has long left the previous
  // stall behind. The random spell that follows mixes short and long stalls.
  integer issued = 0;
  integer trial = 0;
  integer stall_left = 0;
  integer target = TRIAL_BASE;
  integer random_state = 32'h1234567;
  integer stalls_placed = 0;
  integer random_stalls = 0;

  function integer next_random(input integer state);
    reg [31:0] value;
    begin
      value = state;
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
      next_random = value;
    end
  endfunction

  always @(posedge clk) begin : schedule
    integer issued_next;
    issued_next = issued + (issue & ~stall & rst_n);
    issued <= issued_next;

    if (stall_left == 0 && trial < TRIALS) begin
      if (issued_next == target) begin
        stall_left = trial_lengths[trial / PHASES];
        stalls_placed = stalls_placed + 1;
        trial = trial + 1;
        target = target + TRIAL_SPACING;
      end
    end else if (stall_left == 0 && issued_next < TOTAL_READS - READS_PER_BIN / 2) begin
      random_state = next_random(random_state);
      if (random_state[2:0] == 3'd0) begin
        stall_left = random_state[10:8] == 3'd0 ? 20 + random_state[15:11] : 1 + random_state[5:3];
        random_stalls = random_stalls + 1;
      end
    end
    stall <= stall_left > 0;
    if (stall_left > 0)
      stall_left = stall_left - 1;
  end

  // checks where each unit hands a word on
  integer count0 = 0;
  integer count3 = 0;
  integer count13 = 0;
  integer errors = 0;
  integer cycle = 0;

  task report(input string what, input integer index);
    begin
      errors = errors + 1;
      if (errors <= REPORT_LIMIT)
        $display("mismatch at %0s, read %0d (bin %0d cell %0d group %0d channel %0d), cycle %0d, trials placed %0d",
                 what, index, read_bin(index), read_cell_of(index), read_group_of(index), read_channel_of(index),
                 cycle, stalls_placed);
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && valid[0] && !stall) begin
      if (read_cell !== read_cell_of(count0) || read_slot !== read_channel_of(count0) / 4)
        report("read cell and slot", count0);
      count0 = count0 + 1;
    end
    if (rst_n && valid[3] && !stall) begin
      if (sample !== expected_sample(count3))
        report($sformatf("sample %06h, expected %06h", sample, expected_sample(count3)), count3);
      if (sample_channel !== read_channel_of(count3) || sample_group !== read_group_of(count3))
        report("sample channel and group", count3);
      if (sample_matrix !== bin_matrix(read_bin(count3)) || sample_shift !== bin_shift(read_bin(count3)))
        report("sample matrix and shift", count3);
      if (sample_first !== (bin_first(read_bin(count3)) && read_cell_of(count3) == 0))
        report("sample first", count3);
      count3 = count3 + 1;
    end
    if (rst_n && valid[13] && !stall) begin
      if (coefficients !== expected_coefficients(count13))
        report($sformatf("coefficients %h, expected %h", coefficients, expected_coefficients(count13)), count13);
      count13 = count13 + 1;
    end
  end

  // a steering macro's read pin (A_REN) is high only while the macro is enabled (A_MEN)
  always @(posedge clk) begin
    if (rst_n && steering.coef[0].memory.read === 1'b1 && steering.coef[0].memory.enable !== 1'b1)
      report("steering macro 0 read pin high without its enable", count13);
    if (rst_n && steering.coef[1].memory.read === 1'b1 && steering.coef[1].memory.enable !== 1'b1)
      report("steering macro 1 read pin high without its enable", count13);
  end

  // run and verdict
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    wait (write_state == DONE && count13 == TOTAL_READS || cycle > CYCLE_LIMIT);
    repeat (100) @(negedge clk);

    $display("lanes %0d: %0d bins, %0d reads, %0d of %0d trials, %0d random stalls, %0d cycles",
             LANES, BINS, TOTAL_READS, stalls_placed, TRIALS, random_stalls, cycle);
    $display("words handed on: %0d from the read address, %0d samples, %0d coefficient words", count0, count3, count13);
    if (errors == 0 && stalls_placed == TRIALS && random_stalls > 0 && count0 == TOTAL_READS && count3 == TOTAL_READS &&
        count13 == TOTAL_READS && valid == 0)
      $display("PASS stall at every read phase: %0d trials of 1, 2 and 300 cycles, %0d reads in order", TRIALS, TOTAL_READS);
    else
      $display("FAIL stall at every read phase: %0d mismatches, %0d of %0d trials, %0d/%0d/%0d of %0d reads",
               errors, stalls_placed, TRIALS, count0, count3, count13, TOTAL_READS);
    $finish;
  end

endmodule
