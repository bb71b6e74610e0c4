module dbf_ctrl (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        bin_end,
  input  wire        bin_pair,
  input  wire [9:0]  bin_count,
  input  wire [1:0]  bin_matrix,
  input  wire [3:0]  bin_shift,
  input  wire        bin_first,
  output reg  [1:0]  pair_full,
  output wire [19:0] pair_count,
  output wire [3:0]  pair_matrix,
  output wire [7:0]  pair_shift,
  output wire [1:0]  pair_first,
  input  wire        release_pair,
  input  wire        release_valid,

  input  wire        issue,
  input  wire        fifo_over60,
  input  wire        fifo_over56,
  input  wire        ready_last,
  input  wire        output_busy,
  output wire        stall,
  output reg  [17:0] valid,
  output wire [17:0] stage_enable,
  output wire        drained
);

  // bank-pair handshake
  reg [9:0] count_tag [0:1];
  reg [1:0] matrix_tag [0:1];
  reg [3:0] shift_tag [0:1];
  reg       first_tag [0:1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_full <= 2'b00;
    end else begin
      if (release_valid)
        pair_full[release_pair] <= 1'b0;
      if (bin_end)
        pair_full[bin_pair] <= 1'b1;
    end
  end

  // tags are read only while their pair is full
  always @(posedge clk) begin
    if (bin_end) begin
      count_tag[bin_pair] <= bin_count;
      matrix_tag[bin_pair] <= bin_matrix;
      shift_tag[bin_pair] <= bin_shift;
      first_tag[bin_pair] <= bin_first;
    end
  end

  assign pair_count = {count_tag[1], count_tag[0]};
  assign pair_matrix = {matrix_tag[1], matrix_tag[0]};
  assign pair_shift = {shift_tag[1], shift_tag[0]};
  assign pair_first = {first_tag[1], first_tag[0]};

  // global stall, from registers only
  assign stall = fifo_over60 | (fifo_over56 & ~ready_last);

  // valid bits and stage clock enables
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= 18'd0;
    else if (!stall)
      valid <= {valid[16:0], issue};
  end

  assign stage_enable[0] = (issue | valid[0]) & ~stall;
  assign stage_enable[16:1] = (valid[15:0] | valid[16:1]) & {16{~stall}};

  // the accumulator loads only behind a valid product, because reloading it would add the product again
  assign stage_enable[17] = valid[16] & ~stall;

  assign drained = ~|pair_full & ~|valid & ~output_busy;

endmodule
