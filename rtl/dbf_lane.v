module dbf_lane (
  input  wire        clk,
  input  wire        scan_en,
  input  wire [3:0]  stage_enable,

  input  wire [11:0] sample_i,
  input  wire [11:0] sample_q,
  input  wire [12:0] sample_sum,
  input  wire        clear,
  input  wire [15:0] coefficient,

  output reg  [24:0] sum_i,
  output reg  [24:0] sum_q
);

  wire clk_l0;
  wire clk_l1;
  wire clk_l2;
  wire clk_l3;

  dbf_clock_gate gate_l0 (
    .clk      (clk),
    .enable   (stage_enable[0]),
    .scan_en  (scan_en),
    .gated_clk(clk_l0)
  );

  dbf_clock_gate gate_l1 (
    .clk      (clk),
    .enable   (stage_enable[1]),
    .scan_en  (scan_en),
    .gated_clk(clk_l1)
  );

  dbf_clock_gate gate_l2 (
    .clk      (clk),
    .enable   (stage_enable[2]),
    .scan_en  (scan_en),
    .gated_clk(clk_l2)
  );

  dbf_clock_gate gate_l3 (
    .clk      (clk),
    .enable   (stage_enable[3]),
    .scan_en  (scan_en),
    .gated_clk(clk_l3)
  );

  // lane copies of the broadcast sample and coefficient, the coefficient with its sum and difference
  wire signed [7:0] coefficient_i = coefficient[7:0];
  wire signed [7:0] coefficient_q = coefficient[15:8];

  (* keep *) reg signed [11:0] si;
  (* keep *) reg signed [11:0] sq;
  (* keep *) reg signed [12:0] si_sq;
  (* keep *) reg signed [7:0]  ai;
  (* keep *) reg signed [8:0]  aq_ai;
  (* keep *) reg signed [8:0]  ai_aq;
  (* keep *) reg               clear0;

  always @(posedge clk_l0) begin
    si <= sample_i;
    sq <= sample_q;
    si_sq <= sample_sum;
    ai <= coefficient_i;
    aq_ai <= coefficient_q - coefficient_i;
    ai_aq <= coefficient_i + coefficient_q;
    clear0 <= clear;
  end

  // three products: AI (SI + SQ), SI (AQ - AI) and SQ (AI + AQ)
  reg signed [20:0] product_a;
  reg signed [20:0] product_b;
  reg signed [20:0] product_c;
  reg               clear1;

  always @(posedge clk_l1) begin
    product_a <= ai * si_sq;
    product_b <= si * aq_ai;
    product_c <= sq * ai_aq;
    clear1 <= clear0;
  end

  reg signed [20:0] product_i;
  reg signed [20:0] product_q;
  reg               clear2;

  always @(posedge clk_l2) begin
    product_i <= product_a - product_c;
    product_q <= product_a + product_b;
    clear2 <= clear1;
  end

  // accumulate
  wire [24:0] addend_i = {{4{product_i[20]}}, product_i};
  wire [24:0] addend_q = {{4{product_q[20]}}, product_q};

  always @(posedge clk_l3) begin
    sum_i <= (clear2 ? 25'd0 : sum_i) + addend_i;
    sum_q <= (clear2 ? 25'd0 : sum_q) + addend_q;
  end

endmodule
