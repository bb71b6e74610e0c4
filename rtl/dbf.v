module dbf #(
  parameter LANES = 4
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [47:0] s_axis_tdata,
  input  wire [1:0]  s_axis_tuser,
  input  wire        s_axis_tlast,
  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,

  output wire [31:0] m_axis_tdata,
  output wire [0:0]  m_axis_tuser,
  output wire        m_axis_tlast,
  output wire        m_axis_tvalid,
  input  wire        m_axis_tready,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  localparam GROUP_BITS = LANES == 8 ? 2 : 3;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // the port flops clear as soon as rst_n falls and every other register two edges later, so nothing that feeds a
  // macro pin changes between clock edges, and both resets are released on the same edge
  wire port_reset_n;
  wire reset_n;

  dbf_reset_sync reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_sync_n   (port_reset_n),
    .rst_clocked_n(reset_n)
  );

  // input and configuration
  wire        beat_valid;
  wire [47:0] beat_data;
  wire        beat_last;
  wire        beat_config;
  wire        header_take;
  wire        data_take;
  wire        in_packet;
  wire        packet_hold;
  wire [1:0]  matrix_select;
  wire [3:0]  output_shift;
  wire [1:0]  pair_full;
  wire        drained;
  wire        store;
  wire        store_pair;
  wire [8:0]  store_index;
  wire        bin_end;
  wire [9:0]  bin_count;
  wire [1:0]  bin_matrix;
  wire [3:0]  bin_shift;
  wire        bin_first;

  dbf_in input_stage (
    .clk          (clk),
    .rst_n        (reset_n),
    .port_rst_n   (port_reset_n),
    .scan_en      (scan_en),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_config  (beat_config),
    .header_take  (header_take),
    .data_take    (data_take),
    .in_packet    (in_packet),
    .packet_hold  (packet_hold),
    .matrix_select(matrix_select),
    .output_shift (output_shift),
    .pair_full    (pair_full),
    .drained      (drained),
    .store        (store),
    .store_pair   (store_pair),
    .store_index  (store_index),
    .bin_end      (bin_end),
    .bin_count    (bin_count),
    .bin_matrix   (bin_matrix),
    .bin_shift    (bin_shift),
    .bin_first    (bin_first)
  );

  wire [511:0] calibration;
  wire [47:0]  phase_steps;
  wire         coef_write;
  wire [10:0]  coef_index;
  wire [15:0]  coef_data;

  dbf_cfg configuration (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_config  (beat_config),
    .header_take  (header_take),
    .data_take    (data_take),
    .in_packet    (in_packet),
    .packet_hold  (packet_hold),
    .calibration  (calibration),
    .phase_steps  (phase_steps),
    .output_shift (output_shift),
    .matrix_select(matrix_select),
    .coef_write   (coef_write),
    .coef_index   (coef_index),
    .coef_data    (coef_data)
  );

  // control
  wire [19:0] pair_count;
  wire [3:0]  pair_matrix;
  wire [7:0]  pair_shift;
  wire [1:0]  pair_first;
  wire        release_pair;
  wire        release_valid;
  wire        issue;
  wire        fifo_over60;
  wire        fifo_over56;
  wire        ready_last;
  wire        output_busy;
  wire        stall;
  wire [17:0] valid;
  wire [17:0] stage_enable;

  dbf_ctrl control (
    .clk          (clk),
    .rst_n        (reset_n),
    .bin_end      (bin_end),
    .bin_pair     (store_pair),
    .bin_count    (bin_count),
    .bin_matrix   (bin_matrix),
    .bin_shift    (bin_shift),
    .bin_first    (bin_first),
    .pair_full    (pair_full),
    .pair_count   (pair_count),
    .pair_matrix  (pair_matrix),
    .pair_shift   (pair_shift),
    .pair_first   (pair_first),
    .release_pair (release_pair),
    .release_valid(release_valid),
    .issue        (issue),
    .fifo_over60  (fifo_over60),
    .fifo_over56  (fifo_over56),
    .ready_last   (ready_last),
    .output_busy  (output_busy),
    .stall        (stall),
    .valid        (valid),
    .stage_enable (stage_enable),
    .drained      (drained)
  );

  // corner turn
  wire [1:0]            read_slot;
  wire [5:0]            read_cell;
  wire [23:0]           sample;
  wire [3:0]            sample_channel;
  wire [GROUP_BITS-1:0] sample_group;
  wire [1:0]            sample_matrix;
  wire [3:0]            sample_shift;
  wire                  sample_first;

  dbf_ctb #(
    .LANES(LANES)
  ) corner_turn (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .store         (store),
    .store_pair    (store_pair),
    .store_index   (store_index),
    .store_data    (beat_data),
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

  // motion compensation and calibration
  wire [3:0]            channel_ahead;
  wire [13:0]           rotated_i;
  wire [13:0]           rotated_q;
  wire [3:0]            rotated_channel;
  wire [GROUP_BITS-1:0] rotated_group;
  wire [1:0]            rotated_matrix;
  wire [3:0]            rotated_shift;
  wire                  rotated_first;

  dbf_mc #(
    .LANES(LANES)
  ) motion (
    .clk            (clk),
    .scan_en        (scan_en),
    .stage_enable   (stage_enable[10:1]),
    .phase_steps    (phase_steps),
    .read_slot      (read_slot),
    .read_cell      (read_cell),
    .sample         (sample),
    .sample_channel (sample_channel),
    .sample_group   (sample_group),
    .sample_matrix  (sample_matrix),
    .sample_shift   (sample_shift),
    .sample_first   (sample_first),
    .channel_ahead  (channel_ahead),
    .rotated_i      (rotated_i),
    .rotated_q      (rotated_q),
    .rotated_channel(rotated_channel),
    .rotated_group  (rotated_group),
    .rotated_matrix (rotated_matrix),
    .rotated_shift  (rotated_shift),
    .rotated_first  (rotated_first)
  );

  wire [11:0] broadcast_i;
  wire [11:0] broadcast_q;
  wire [12:0] broadcast_sum;
  wire [3:0]  broadcast_channel;
  wire [3:0]  broadcast_shift;
  wire        broadcast_first;

  dbf_cal calibrate (
    .clk              (clk),
    .scan_en          (scan_en),
    .stage_enable     (stage_enable[13:10]),
    .calibration      (calibration),
    .channel_ahead    (channel_ahead),
    .rotated_i        (rotated_i),
    .rotated_q        (rotated_q),
    .rotated_channel  (rotated_channel),
    .rotated_shift    (rotated_shift),
    .rotated_first    (rotated_first),
    .broadcast_i      (broadcast_i),
    .broadcast_q      (broadcast_q),
    .broadcast_sum    (broadcast_sum),
    .broadcast_channel(broadcast_channel),
    .broadcast_shift  (broadcast_shift),
    .broadcast_first  (broadcast_first)
  );

  // steering store and beam lanes
  wire [16*LANES-1:0] coefficients;
  wire [50*LANES-1:0] lane_sums;

  dbf_coef #(
    .LANES(LANES)
  ) steering (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .stall       (stall),
    .read_valid  (valid[10]),
    .dout_valid  (valid[12]),
    .stage_enable(stage_enable[13:11]),
    .coef_write  (coef_write),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .read_channel(rotated_channel),
    .read_group  (rotated_group),
    .read_matrix (rotated_matrix),
    .coefficients(coefficients)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      dbf_lane beam_lane (
        .clk         (clk),
        .scan_en     (scan_en),
        .stage_enable(stage_enable[17:14]),
        .sample_i    (broadcast_i),
        .sample_q    (broadcast_q),
        .sample_sum  (broadcast_sum),
        .clear       (broadcast_channel == 4'd0),
        .coefficient (coefficients[16*lane +: 16]),
        .sum_i       (lane_sums[50*lane +: 25]),
        .sum_q       (lane_sums[50*lane + 25 +: 25])
      );
    end
  endgenerate

  // output
  dbf_out #(
    .LANES(LANES)
  ) output_stage (
    .clk              (clk),
    .rst_n            (reset_n),
    .port_rst_n       (port_reset_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .sum_valid        (valid[17]),
    .stage_enable     (stage_enable[17:14]),
    .broadcast_channel(broadcast_channel),
    .broadcast_shift  (broadcast_shift),
    .broadcast_first  (broadcast_first),
    .lane_sums        (lane_sums),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .fifo_over60      (fifo_over60),
    .fifo_over56      (fifo_over56),
    .ready_last       (ready_last),
    .output_busy      (output_busy)
  );

endmodule
