module dbf_out #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                port_rst_n,
  input  wire                scan_en,
  input  wire                stall,
  input  wire                sum_valid,
  input  wire [17:14]        stage_enable,

  input  wire [3:0]          broadcast_channel,
  input  wire [3:0]          broadcast_shift,
  input  wire                broadcast_first,
  input  wire [50*LANES-1:0] lane_sums,

  output reg  [31:0]         m_axis_tdata,
  output reg                 m_axis_tuser,
  output reg                 m_axis_tlast,
  output reg                 m_axis_tvalid,
  input  wire                m_axis_tready,

  output reg                 fifo_over60,
  output reg                 fifo_over56,
  output reg                 ready_last,
  output wire                output_busy
);

  localparam integer WORDS = LANES / 2;

  // group tags beside the lanes
  reg  [5:0] tag13;
  reg  [5:0] tag14;
  reg  [5:0] tag15;
  reg  [5:0] tag16;
  wire       clk_s14;
  wire       clk_s15;
  wire       clk_s16;
  wire       clk_s17;

  dbf_clock_gate gate_s14 (
    .clk      (clk),
    .enable   (stage_enable[14]),
    .scan_en  (scan_en),
    .gated_clk(clk_s14)
  );

  dbf_clock_gate gate_s15 (
    .clk      (clk),
    .enable   (stage_enable[15]),
    .scan_en  (scan_en),
    .gated_clk(clk_s15)
  );

  dbf_clock_gate gate_s16 (
    .clk      (clk),
    .enable   (stage_enable[16]),
    .scan_en  (scan_en),
    .gated_clk(clk_s16)
  );

  dbf_clock_gate gate_s17 (
    .clk      (clk),
    .enable   (stage_enable[17]),
    .scan_en  (scan_en),
    .gated_clk(clk_s17)
  );

  always @(posedge clk_s14) begin
    tag13 <= {broadcast_first, broadcast_shift, broadcast_channel == 4'd15};
  end

  always @(posedge clk_s15) begin
    tag14 <= tag13;
  end

  always @(posedge clk_s16) begin
    tag15 <= tag14;
  end

  always @(posedge clk_s17) begin
    tag16 <= tag15;
  end

  // result holding registers
  wire                handoff = sum_valid & tag16[0] & ~stall;
  reg [50*LANES-1:0]  hold_sums;
  reg [3:0]           hold_shift;
  reg                 hold_first;
  reg [WORDS-1:0]     word_select;
  wire                hold_clk;

  dbf_clock_gate gate_hold (
    .clk      (clk),
    .enable   (handoff),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_sums <= lane_sums;
    hold_shift <= tag16[4:1];
    hold_first <= tag16[5];
  end

  // one word of two lanes at a time
  reg         o1_valid;
  reg         o1_first;
  wire        o1_clk;
  wire        read_issue;
  wire        write_now = o1_valid & ~read_issue & ~stall;
  wire        o1_load = (|word_select) & (~o1_valid | write_now) & ~stall;
  reg  [99:0] word_sums;
  integer     index;

  always @(*) begin
    word_sums = 100'd0;
    for (index = 0; index < WORDS; index = index + 1)
      word_sums = word_sums | (hold_sums[100*index +: 100] & {100{word_select[index]}});
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_select <= {WORDS{1'b0}};
      o1_valid <= 1'b0;
    end else begin
      if (handoff)
        word_select <= {{WORDS-1{1'b0}}, 1'b1};
      else if (o1_load)
        word_select <= word_select << 1;

      o1_valid <= o1_load | (o1_valid & ~write_now);
    end
  end

  dbf_clock_gate gate_o1 (
    .clk      (clk),
    .enable   (o1_load),
    .scan_en  (scan_en),
    .gated_clk(o1_clk)
  );

  always @(posedge o1_clk) begin
    o1_first <= hold_first;
  end

  // shift, round half up and saturate
  wire [63:0] result_word;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : component
      wire signed [24:0] sum = word_sums[25*part +: 25];
      wire signed [24:0] shifted = sum >>> hold_shift;
      wire [25:0]        extended = {sum, 1'b0};
      reg  [15:0]        value;
      reg                round;
      reg                high;
      reg                low;

      always @(posedge o1_clk) begin
        value <= shifted[15:0];
        round <= extended[{1'b0, hold_shift}];
        high <= ~shifted[24] & (|shifted[23:15]);
        low <= shifted[24] & ~(&shifted[23:15]);
      end

      wire top = (value == 16'h7fff) & round;
      wire [15:0] rounded = value + {15'd0, round};

      // low comes first, because a carry out of a negative value's low 16 bits ends at -32768
      assign result_word[16*part +: 16] = low ? 16'h8000 : (high | top) ? 16'h7fff : rounded;
    end
  endgenerate

  // output FIFO
  reg  [5:0]  write_pointer;
  reg  [5:0]  read_pointer;
  reg  [6:0]  count;
  reg  [3:0]  frame_first;
  reg         memory_enable;
  reg         memory_write;
  reg         memory_read;
  reg  [5:0]  address;
  reg  [63:0] write_data;
  wire [63:0] dout;
  wire        address_clk;
  wire        write_clk;

  wire [6:0] count_next = count + {6'd0, write_now} - {6'd0, read_issue};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      count <= 7'd0;
      frame_first <= 4'd0;
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
    end else begin
      if (write_now)
        write_pointer <= write_pointer + 6'd1;
      if (read_issue)
        read_pointer <= read_pointer + 6'd1;
      count <= count_next;
      if (write_now & (write_pointer[3:0] == 4'd0))
        frame_first[write_pointer[5:4]] <= o1_first;
      memory_enable <= write_now | read_issue;
      memory_write <= write_now;
      memory_read <= read_issue;
    end
  end

  // fill flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_over60 <= 1'b0;
      fifo_over56 <= 1'b0;
    end else begin
      fifo_over60 <= count_next >= 7'd60;
      fifo_over56 <= count_next >= 7'd56;
    end
  end

  dbf_clock_gate gate_address (
    .clk      (clk),
    .enable   (write_now | read_issue),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  dbf_clock_gate gate_write (
    .clk      (clk),
    .enable   (write_now),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always @(posedge address_clk) begin
    address <= read_issue ? read_pointer : write_pointer;
  end

  always @(posedge write_clk) begin
    write_data <= result_word;
  end

  dbf_sram_64x64 memory (
    .clk       (clk),
    .enable    (memory_enable),
    .write     (memory_write),
    .read      (memory_read),
    .address   (address),
    .write_data(write_data),
    .read_data (dout)
  );

  assign output_busy = (|word_select) | o1_valid | memory_write;

  // FIFO read side, on the output handshake alone
  reg         macro_full;
  reg         macro_first;
  reg         macro_last;
  reg         read_first;
  reg         read_last;
  reg         word_valid;
  reg         word_half;
  reg         word_first;
  reg         word_last;
  reg  [63:0] word;
  reg         skid_valid;
  wire        word_clk;

  wire beat_take = word_valid & ~skid_valid;
  wire word_load = macro_full & (~word_valid | (word_half & beat_take));

  // reads are never issued in consecutive cycles, which leaves the output stage a write slot after every read
  assign read_issue = (count != 7'd0) & ~memory_read & (~macro_full | word_load);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_last <= 1'b0;
      macro_full <= 1'b0;
      macro_first <= 1'b0;
      macro_last <= 1'b0;
      word_valid <= 1'b0;
      word_half <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      if (read_issue) begin
        read_first <= frame_first[read_pointer[5:4]] & (read_pointer[3:0] == 4'd0);
        read_last <= read_pointer[3:0] == 4'd15;
      end

      if (memory_read) begin
        macro_first <= read_first;
        macro_last <= read_last;
      end

      macro_full <= memory_read | (macro_full & ~word_load);

      if (word_load) begin
        word_first <= macro_first;
        word_last <= macro_last;
      end

      word_valid <= word_load | (word_valid & ~(word_half & beat_take));

      if (word_load)
        word_half <= 1'b0;
      else if (beat_take)
        word_half <= ~word_half;
    end
  end

  dbf_clock_gate gate_word (
    .clk      (clk),
    .enable   (word_load),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  always @(posedge word_clk) begin
    word <= dout;
  end

  // output registers with a skid, the only logic that sees the raw m_axis_tready
  wire [31:0] beat_data = word_half ? word[63:32] : word[31:0];
  wire        beat_user = word_first & ~word_half;
  wire        beat_last = word_last & word_half;
  reg         out_valid;
  wire        main_free = ~out_valid | m_axis_tready;
  wire        main_load = main_free & (skid_valid | beat_take);
  wire        skid_load = beat_take & ~main_free;
  reg  [31:0] skid_data;
  reg         skid_user;
  reg         skid_last;
  wire        main_clk;
  wire        skid_clk;

  wire        out_valid_next = ~main_free | skid_valid | beat_take;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid ? ~main_free : skid_load;
    end
  end

  // the port flops clear at once, and no logic reads them, because the rest of the block resets on a clock edge
  always @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n)
      m_axis_tvalid <= 1'b0;
    else
      m_axis_tvalid <= out_valid_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_last <= 1'b0;
    else
      ready_last <= m_axis_tready;
  end

  // also open in reset, because a simulation that starts in reset has no reset edge
  dbf_clock_gate gate_main (
    .clk      (clk),
    .enable   (main_load | ~port_rst_n),
    .scan_en  (scan_en),
    .gated_clk(main_clk)
  );

  dbf_clock_gate gate_skid (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always @(posedge main_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tuser <= skid_valid ? skid_user : beat_user;
      m_axis_tlast <= skid_valid ? skid_last : beat_last;
    end
  end

  always @(posedge main_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : beat_data;
  end

  always @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_user <= beat_user;
    skid_last <= beat_last;
  end

endmodule
