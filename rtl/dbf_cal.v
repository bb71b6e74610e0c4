module dbf_cal (
  input  wire         clk,
  input  wire         scan_en,
  input  wire [13:10] stage_enable,
  input  wire [511:0] calibration,
  input  wire [3:0]   channel_ahead,

  input  wire [13:0]  rotated_i,
  input  wire [13:0]  rotated_q,
  input  wire [3:0]   rotated_channel,
  input  wire [3:0]   rotated_shift,
  input  wire         rotated_first,

  output reg  [11:0]  broadcast_i,
  output reg  [11:0]  broadcast_q,
  output reg  [12:0]  broadcast_sum,
  output reg  [3:0]   broadcast_channel,
  output reg  [3:0]   broadcast_shift,
  output reg          broadcast_first
);

  wire clk_coefficient;
  wire clk_m1;
  wire clk_m2;
  wire clk_b0;

  dbf_clock_gate gate_coefficient (
    .clk      (clk),
    .enable   (stage_enable[10]),
    .scan_en  (scan_en),
    .gated_clk(clk_coefficient)
  );

  dbf_clock_gate gate_m1 (
    .clk      (clk),
    .enable   (stage_enable[11]),
    .scan_en  (scan_en),
    .gated_clk(clk_m1)
  );

  dbf_clock_gate gate_m2 (
    .clk      (clk),
    .enable   (stage_enable[12]),
    .scan_en  (scan_en),
    .gated_clk(clk_m2)
  );

  dbf_clock_gate gate_b0 (
    .clk      (clk),
    .enable   (stage_enable[13]),
    .scan_en  (scan_en),
    .gated_clk(clk_b0)
  );

  // channel coefficient, selected a stage ahead
  reg [31:0] coefficient;

  always @(posedge clk_coefficient) begin
    coefficient <= calibration[32*channel_ahead +: 32];
  end

  // partial products, coefficients split into a signed high and an unsigned low byte
  wire signed [13:0] x = rotated_i;
  wire signed [13:0] y = rotated_q;
  wire signed [7:0]  ci_high = coefficient[15:8];
  wire signed [8:0]  ci_low = {1'b0, coefficient[7:0]};
  wire signed [7:0]  cq_high = coefficient[31:24];
  wire signed [8:0]  cq_low = {1'b0, coefficient[23:16]};

  reg signed [21:0] x_ci_high;
  reg signed [21:0] x_ci_low;
  reg signed [21:0] y_cq_high;
  reg signed [21:0] y_cq_low;
  reg signed [21:0] x_cq_high;
  reg signed [21:0] x_cq_low;
  reg signed [21:0] y_ci_high;
  reg signed [21:0] y_ci_low;
  reg [3:0]         channel_m1;
  reg [3:0]         shift_m1;
  reg               first_m1;

  always @(posedge clk_m1) begin
    x_ci_high <= x * ci_high;
    x_ci_low <= x * ci_low;
    y_cq_high <= y * cq_high;
    y_cq_low <= y * cq_low;
    x_cq_high <= x * cq_high;
    x_cq_low <= x * cq_low;
    y_ci_high <= y * ci_high;
    y_ci_low <= y * ci_low;
    channel_m1 <= rotated_channel;
    shift_m1 <= rotated_shift;
    first_m1 <= rotated_first;
  end

  // sums, rounded half up
  wire [21:0] upper_i = x_ci_high - y_cq_high;
  wire [22:0] lower_i = {x_ci_low[21], x_ci_low} - {y_cq_low[21], y_cq_low};
  wire [21:0] upper_q = x_cq_high + y_ci_high;
  wire [22:0] lower_q = {x_cq_low[21], x_cq_low} + {y_ci_low[21], y_ci_low};
  wire [29:0] product_i = {upper_i, 8'd0} + {{7{lower_i[22]}}, lower_i} + 30'd8192;
  wire [29:0] product_q = {upper_q, 8'd0} + {{7{lower_q[22]}}, lower_q} + 30'd8192;

  reg signed [15:0] rounded_i;
  reg signed [15:0] rounded_q;
  reg [3:0]         channel_m2;
  reg [3:0]         shift_m2;
  reg               first_m2;

  always @(posedge clk_m2) begin
    rounded_i <= product_i[29:14];
    rounded_q <= product_q[29:14];
    channel_m2 <= channel_m1;
    shift_m2 <= shift_m1;
    first_m2 <= first_m1;
  end

  // saturation into the broadcast registers, with the sum that the lanes share
  wire high_i = ~rounded_i[15] & (|rounded_i[14:11]);
  wire low_i = rounded_i[15] & ~(&rounded_i[14:11]);
  wire high_q = ~rounded_q[15] & (|rounded_q[14:11]);
  wire low_q = rounded_q[15] & ~(&rounded_q[14:11]);

  wire [11:0] limited_i = high_i ? 12'h7ff : low_i ? 12'h800 : rounded_i[11:0];
  wire [11:0] limited_q = high_q ? 12'h7ff : low_q ? 12'h800 : rounded_q[11:0];

  always @(posedge clk_b0) begin
    broadcast_i <= limited_i;
    broadcast_q <= limited_q;
    broadcast_sum <= {limited_i[11], limited_i} + {limited_q[11], limited_q};
    broadcast_channel <= channel_m2;
    broadcast_shift <= shift_m2;
    broadcast_first <= first_m2;
  end

endmodule
