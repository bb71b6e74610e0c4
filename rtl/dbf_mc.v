module dbf_mc #(
  parameter LANES = 8,
  parameter GROUP_BITS = LANES == 8 ? 2 : 3
) (
  input  wire                  clk,
  input  wire                  scan_en,
  input  wire [10:1]           stage_enable,
  input  wire [47:0]           phase_steps,

  input  wire [1:0]            read_slot,
  input  wire [5:0]            read_cell,

  input  wire [23:0]           sample,
  input  wire [3:0]            sample_channel,
  input  wire [GROUP_BITS-1:0] sample_group,
  input  wire [1:0]            sample_matrix,
  input  wire [3:0]            sample_shift,
  input  wire                  sample_first,

  output wire [3:0]            channel_ahead,
  output wire [13:0]           rotated_i,
  output wire [13:0]           rotated_q,
  output wire [3:0]            rotated_channel,
  output wire [GROUP_BITS-1:0] rotated_group,
  output wire [1:0]            rotated_matrix,
  output wire [3:0]            rotated_shift,
  output wire                  rotated_first
);

  localparam TAG_BITS = 11 + GROUP_BITS;

  function [15:0] angle_step;
    input integer iteration;
    begin
      case (iteration)
        0: angle_step = 16'd8192;
        1: angle_step = 16'd4836;
        2: angle_step = 16'd2555;
        3: angle_step = 16'd1297;
        4: angle_step = 16'd651;
        5: angle_step = 16'd326;
        6: angle_step = 16'd163;
        7: angle_step = 16'd81;
        8: angle_step = 16'd41;
        9: angle_step = 16'd20;
        10: angle_step = 16'd10;
        default: angle_step = 16'd5;
      endcase
    end
  endfunction

  // stage clocks
  wire [10:1] stage_clk;

  genvar gated;
  generate
    for (gated = 1; gated <= 10; gated = gated + 1) begin : stage_gate
      dbf_clock_gate gate (
        .clk      (clk),
        .enable   (stage_enable[gated]),
        .scan_en  (scan_en),
        .gated_clk(stage_clk[gated])
      );
    end
  endgenerate

  // angle generation
  reg  [11:0] angle1;
  wire [11:0] phase_step = phase_steps[12*read_slot +: 12];
  wire [11:0] doppler = {{6{read_cell[5]}}, read_cell};

  always @(posedge stage_clk[1]) begin
    angle1 <= phase_step * doppler;
  end

  // the angle waits a stage for the registered sample
  reg [11:0] angle2;

  always @(posedge stage_clk[2]) begin
    angle2 <= angle1;
  end

  // quadrant and residual angle
  wire [11:0] turn = angle2 + 12'd512;
  wire [9:0]  residual = {~turn[9], turn[8:0]};
  reg  [1:0]  quadrant;
  reg  [15:0] z0;

  always @(posedge stage_clk[3]) begin
    quadrant <= turn[11:10];
    z0 <= {{2{residual[9]}}, residual, 4'b0000};
  end

  // quadrant step
  wire signed [12:0] in_i = {sample[11], sample[11:0]};
  wire signed [12:0] in_q = {sample[23], sample[23:12]};
  reg  signed [12:0] quadrant_x;
  reg  signed [12:0] quadrant_y;

  always @(*) begin
    case (quadrant)
      2'd0: begin
        quadrant_x = in_i;
        quadrant_y = in_q;
      end
      2'd1: begin
        quadrant_x = -in_q;
        quadrant_y = in_i;
      end
      2'd2: begin
        quadrant_x = -in_i;
        quadrant_y = -in_q;
      end
      default: begin
        quadrant_x = in_q;
        quadrant_y = -in_i;
      end
    endcase
  end

  reg signed [16:0]  x0;
  reg signed [16:0]  y0;
  reg [TAG_BITS-1:0] tag0;

  always @(posedge stage_clk[4]) begin
    x0 <= {quadrant_x[12], quadrant_x, 3'b000};
    y0 <= {quadrant_y[12], quadrant_y, 3'b000};
    tag0 <= {sample_first, sample_shift, sample_matrix, sample_group, sample_channel};
  end

  // residual angle chain, a stage ahead of the rotation so that the directions arrive from registers
  wire [15:0] z_chain [0:5];
  wire [1:0]  turn_chain [0:5];

  assign z_chain[0] = z0;

  genvar step;
  generate
    for (step = 0; step < 6; step = step + 1) begin : residual_angle
      wire [15:0] z_in = z_chain[step];
      wire        turn_a = z_in[15];
      wire [15:0] z_a = z_in + (angle_step(2 * step) ^ {16{~turn_a}}) + {15'd0, ~turn_a};
      wire        turn_b = z_a[15];
      reg  [1:0]  turns;

      always @(posedge stage_clk[4 + step]) begin
        turns <= {turn_b, turn_a};
      end

      assign turn_chain[step] = turns;

      if (step < 5) begin : next
        reg [15:0] z_out;

        always @(posedge stage_clk[4 + step]) begin
          z_out <= z_a + (angle_step(2 * step + 1) ^ {16{~turn_b}}) + {15'd0, ~turn_b};
        end

        assign z_chain[step + 1] = z_out;
      end
    end
  endgenerate

  // CORDIC, two iterations a stage
  wire signed [16:0]  x_chain [0:6];
  wire signed [16:0]  y_chain [0:6];
  wire [TAG_BITS-1:0] tag_chain [0:6];

  assign x_chain[0] = x0;
  assign y_chain[0] = y0;
  assign tag_chain[0] = tag0;

  genvar stage;
  generate
    for (stage = 0; stage < 6; stage = stage + 1) begin : cordic
      localparam FIRST = 2 * stage;
      localparam SECOND = 2 * stage + 1;

      wire signed [16:0] x_in = x_chain[stage];
      wire signed [16:0] y_in = y_chain[stage];
      wire               turn_a = turn_chain[stage][0];
      wire               turn_b = turn_chain[stage][1];
      reg signed [16:0]  x_out;
      reg signed [16:0]  y_out;
      reg [TAG_BITS-1:0] tag_out;

      // shifts stand alone so that they stay arithmetic inside the unsigned sums
      wire signed [16:0] x_shift_a = x_in >>> FIRST;
      wire signed [16:0] y_shift_a = y_in >>> FIRST;
      wire signed [16:0] x_a = x_in + (y_shift_a ^ {17{~turn_a}}) + {16'd0, ~turn_a};
      wire signed [16:0] y_a = y_in + (x_shift_a ^ {17{turn_a}}) + {16'd0, turn_a};

      wire signed [16:0] x_shift_b = x_a >>> SECOND;
      wire signed [16:0] y_shift_b = y_a >>> SECOND;
      wire signed [16:0] x_b = x_a + (y_shift_b ^ {17{~turn_b}}) + {16'd0, ~turn_b};
      wire signed [16:0] y_b = y_a + (x_shift_b ^ {17{turn_b}}) + {16'd0, turn_b};

      always @(posedge stage_clk[5 + stage]) begin
        x_out <= x_b;
        y_out <= y_b;
        tag_out <= tag_chain[stage];
      end

      assign x_chain[stage + 1] = x_out;
      assign y_chain[stage + 1] = y_out;
      assign tag_chain[stage + 1] = tag_out;
    end
  endgenerate

  assign channel_ahead = tag_chain[5][3:0];
  assign rotated_i = x_chain[6][16:3];
  assign rotated_q = y_chain[6][16:3];
  assign {rotated_first, rotated_shift, rotated_matrix, rotated_group, rotated_channel} = tag_chain[6];

endmodule
