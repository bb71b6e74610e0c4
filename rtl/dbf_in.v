module dbf_in (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        port_rst_n,
  input  wire        scan_en,

  input  wire [47:0] s_axis_tdata,
  input  wire [1:0]  s_axis_tuser,
  input  wire        s_axis_tlast,
  input  wire        s_axis_tvalid,
  output reg         s_axis_tready,

  output wire        beat_valid,
  output wire [47:0] beat_data,
  output wire        beat_last,
  output wire        beat_config,
  output wire        header_take,
  output wire        data_take,
  input  wire        in_packet,
  input  wire        packet_hold,
  input  wire [1:0]  matrix_select,
  input  wire [3:0]  output_shift,

  input  wire [1:0]  pair_full,
  input  wire        drained,
  output wire        store,
  output wire        store_pair,
  output wire [8:0]  store_index,
  output wire        bin_end,
  output wire [9:0]  bin_count,
  output wire [1:0]  bin_matrix,
  output wire [3:0]  bin_shift,
  output wire        bin_first
);

  // input register, loaded on a transfer
  reg        head_valid;
  reg [47:0] head_data;
  reg        head_last;
  reg [1:0]  head_user;
  reg        port_in_packet;
  reg        header_seen;
  reg        ready;

  wire take;
  wire safe;
  wire accept = s_axis_tvalid & ready;
  wire head_valid_next = accept | (head_valid & ~take);
  wire port_in_packet_next = accept ? s_axis_tuser[0] & ~s_axis_tlast : port_in_packet;
  wire waiting_beat = s_axis_tvalid & ~ready;
  wire waiting_header = waiting_beat & s_axis_tuser[0] & ~port_in_packet;
  wire head_clk;

  dbf_clock_gate head_gate (
    .clk      (clk),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always @(posedge head_clk) begin
    head_data <= s_axis_tdata;
    head_last <= s_axis_tlast;
    head_user <= s_axis_tuser;
  end

  // ready falls after every beat and rises once the waiting beat is seen not to be a header, or once a header may
  // be taken, because a header must not transfer before every earlier result is in the FIFO
  wire ready_next = ~head_valid_next & (port_in_packet_next | safe | (waiting_beat & ~waiting_header));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      port_in_packet <= 1'b0;
      header_seen <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      port_in_packet <= port_in_packet_next;
      header_seen <= waiting_header;
      ready <= ready_next;
    end
  end

  // the port copy of ready clears at once, and no logic reads it, because the rest of the block resets on a clock edge
  always @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= ready_next;
  end

  assign beat_valid = head_valid;
  assign beat_data = head_data;
  assign beat_last = head_last;
  assign beat_config = head_user[0];

  // beat steering
  reg [8:0] count;
  reg       write_pair;
  reg       before_frame;
  reg       overflow;
  reg       bin_is_first;
  reg [1:0] frame_matrix;
  reg [3:0] frame_shift;

  wire header = head_valid & head_user[0] & ~in_packet;
  wire packet_beat = head_valid & head_user[0] & in_packet;
  wire data_beat = head_valid & ~head_user[0];
  wire frame_start = data_beat & head_user[1];
  wire bin_open = count != 9'd0;
  wire dropping = before_frame | overflow;
  wire drop = data_beat & ~frame_start & dropping;
  wire full_bin = count == 9'd511;
  wire store_ends = store & (head_last | full_bin);

  // a header still at the port ends the bin, so that the read side can drain it
  wire end_only = bin_open & (frame_start | (~head_valid & header_seen));

  assign safe = ~head_valid & ~accept & ~bin_open & drained;
  assign store = data_beat & ~end_only & ~drop & (bin_open | ~pair_full[write_pair]);
  assign header_take = header & ~bin_open & drained;
  assign data_take = store | drop;
  assign take = data_take | header_take | (packet_beat & ~packet_hold);

  // a frame's values are taken with its first beat, which may also end its bin
  wire starts_frame = store & frame_start;

  assign bin_end = end_only | store_ends;
  assign bin_count = end_only ? {1'b0, count} : {1'b0, count} + 10'd1;
  assign bin_matrix = starts_frame ? matrix_select : frame_matrix;
  assign bin_shift = starts_frame ? output_shift : frame_shift;
  assign bin_first = bin_open ? bin_is_first : frame_start;
  assign store_pair = write_pair;
  assign store_index = count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 9'd0;
      write_pair <= 1'b0;
      before_frame <= 1'b1;
      overflow <= 1'b0;
      bin_is_first <= 1'b0;
      frame_matrix <= 2'd0;
      frame_shift <= 4'd0;
    end else begin
      if (bin_end)
        count <= 9'd0;
      else if (store)
        count <= count + 9'd1;

      if (bin_end)
        write_pair <= ~write_pair;

      if (starts_frame)
        before_frame <= 1'b0;

      if (store & full_bin & ~head_last)
        overflow <= 1'b1;
      else if (starts_frame | header_take | (drop & head_last))
        overflow <= 1'b0;

      if (store & ~bin_open)
        bin_is_first <= frame_start;

      if (starts_frame) begin
        frame_matrix <= matrix_select;
        frame_shift <= output_shift;
      end
    end
  end

endmodule
