module dbf_cfg (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         beat_valid,
  input  wire [47:0]  beat_data,
  input  wire         beat_last,
  input  wire         beat_config,
  input  wire         header_take,
  input  wire         data_take,
  output reg          in_packet,
  output wire         packet_hold,

  output wire [511:0] calibration,
  output wire [47:0]  phase_steps,
  output reg  [3:0]   output_shift,
  output reg  [1:0]   matrix_select,

  output wire         coef_write,
  output wire [10:0]  coef_index,
  output wire [15:0]  coef_data
);

  localparam CALIBRATION_RESET = 32'h0000_26DD;

  // packet state
  reg [3:0]  target;
  reg [12:0] index;
  reg [11:0] remaining;
  reg [1:0]  phase;

  wire packet_beat = beat_valid & beat_config & in_packet;
  wire writing = packet_beat & (remaining != 12'd0);
  wire steering = writing & (target == 4'd4);
  wire last_field = (phase == 2'd2) | (remaining == 12'd1);

  assign packet_hold = steering & ~last_field;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      target <= 4'd0;
      index <= 13'd0;
      remaining <= 12'd0;
      phase <= 2'd0;
    end else if (header_take) begin
      in_packet <= ~beat_last;
      target <= beat_data[3:0];
      index <= {2'b00, beat_data[14:4]};
      remaining <= beat_data[27:16];
      phase <= 2'd0;
    end else if (packet_beat) begin
      if (writing) begin
        index <= index + 13'd1;
        remaining <= remaining - 12'd1;
      end

      if (packet_hold)
        phase <= phase + 2'd1;
      else
        phase <= 2'd0;

      if (~packet_hold & beat_last)
        in_packet <= 1'b0;
    end else if (data_take) begin
      in_packet <= 1'b0;
    end
  end

  // register writes, with the gates also open in reset because a simulation that starts in reset has no reset edge
  wire low_index = index[12:4] == 9'd0;
  wire single_entry = index == 13'd0;
  wire calibration_target = writing & (target == 4'd0) & low_index;
  wire phase_target = writing & (target == 4'd1) & low_index & (index[3:2] == 2'b00);

  genvar channel;
  generate
    for (channel = 0; channel < 16; channel = channel + 1) begin : calibration_entry
      wire write_clk;
      reg [31:0] value;

      dbf_clock_gate gate (
        .clk      (clk),
        .enable   (calibration_target & (index[3:0] == channel) | ~rst_n),
        .scan_en  (scan_en),
        .gated_clk(write_clk)
      );

      always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
          value <= CALIBRATION_RESET;
        else
          value <= beat_data[31:0];
      end

      assign calibration[32*channel +: 32] = value;
    end
  endgenerate

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : phase_entry
      wire write_clk;
      reg [11:0] value;

      dbf_clock_gate gate (
        .clk      (clk),
        .enable   (phase_target & (index[1:0] == slot) | ~rst_n),
        .scan_en  (scan_en),
        .gated_clk(write_clk)
      );

      always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
          value <= 12'd0;
        else
          value <= beat_data[11:0];
      end

      assign phase_steps[12*slot +: 12] = value;
    end
  endgenerate

  wire shift_clk;
  wire matrix_clk;

  dbf_clock_gate shift_gate (
    .clk      (clk),
    .enable   (writing & (target == 4'd2) & single_entry | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(shift_clk)
  );

  dbf_clock_gate matrix_gate (
    .clk      (clk),
    .enable   (writing & (target == 4'd3) & single_entry | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(matrix_clk)
  );

  always @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n)
      output_shift <= 4'd0;
    else
      output_shift <= beat_data[3:0];
  end

  always @(posedge matrix_clk or negedge rst_n) begin
    if (!rst_n)
      matrix_select <= 2'd0;
    else
      matrix_select <= beat_data[1:0];
  end

  // steering coefficient writes, one field a cycle
  assign coef_write = steering & (index[12:11] == 2'b00);
  assign coef_index = index[10:0];
  assign coef_data = phase[1] ? beat_data[47:32] : phase[0] ? beat_data[31:16] : beat_data[15:0];

endmodule
