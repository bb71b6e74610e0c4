module dbf_ctb #(
  parameter LANES = 8,
  parameter GROUP_BITS = LANES == 8 ? 2 : 3
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,

  input  wire                  store,
  input  wire                  store_pair,
  input  wire [8:0]            store_index,
  input  wire [47:0]           store_data,

  input  wire [1:0]            pair_full,
  input  wire [19:0]           pair_count,
  input  wire [3:0]            pair_matrix,
  input  wire [7:0]            pair_shift,
  input  wire [1:0]            pair_first,
  output wire                  release_valid,
  output wire                  release_pair,

  input  wire                  stall,
  input  wire [1:0]            valid,
  input  wire [3:0]            stage_enable,
  output wire                  issue,
  output wire [1:0]            read_slot,
  output wire [5:0]            read_cell,

  output reg  [23:0]           sample,
  output reg  [3:0]            sample_channel,
  output reg  [GROUP_BITS-1:0] sample_group,
  output reg  [1:0]            sample_matrix,
  output reg  [3:0]            sample_shift,
  output reg                   sample_first
);

  localparam ORDER_BITS = 10 + GROUP_BITS;

  // read order: channel fastest, then beam group, then cell
  reg                  read_pair;
  reg                  pair0;
  reg [ORDER_BITS-1:0] order0;

  wire [ORDER_BITS-1:0] order_next = valid[0] ? order0 + 1'b1 : {ORDER_BITS{1'b0}};
  wire [3:0] channel_next = order_next[3:0];
  wire [5:0] cell_next = order_next[ORDER_BITS-1 -: 6];
  wire [1:0] bank_next = {read_pair, channel_next[3]};
  wire issue_step = issue & ~stall;

  assign issue = pair_full[read_pair];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pair <= 1'b0;
    else if (issue_step & (&order_next))
      read_pair <= ~read_pair;
  end

  wire clk_s0;

  dbf_clock_gate gate_s0 (
    .clk      (clk),
    .enable   (stage_enable[0]),
    .scan_en  (scan_en),
    .gated_clk(clk_s0)
  );

  always @(posedge clk_s0) begin
    pair0 <= read_pair;
    order0 <= order_next;
  end

  wire [3:0] channel0 = order0[3:0];
  wire [GROUP_BITS-1:0] group0 = order0[4 +: GROUP_BITS];
  wire [5:0] cell0 = order0[ORDER_BITS-1 -: 6];

  assign read_slot = channel0[3:2];
  assign read_cell = cell0;

  // corner-turn banks
  wire [1:0] store_bank = {store_pair, store_index[8]};
  reg  [47:0] write_data;
  wire        write_clk;

  dbf_clock_gate gate_write (
    .clk      (clk),
    .enable   (store),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always @(posedge write_clk) begin
    write_data <= store_data;
  end

  wire [191:0] dout;
  wire [191:0] dout_reg;
  reg  [1:0]   bank1;
  reg  [1:0]   bank2;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : ct
      wire write_load = store & (store_bank == bank);
      wire read_load = issue_step & (bank_next == bank);
      wire address_clk;
      wire dout_clk;
      reg write_enable;
      reg read_enable;
      reg [7:0] address;
      reg [47:0] data;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_enable <= 1'b0;
          read_enable <= 1'b0;
        end else begin
          write_enable <= write_load;
          if (!stall)
            read_enable <= read_load;
        end
      end

      dbf_clock_gate gate_address (
        .clk      (clk),
        .enable   (write_load | read_load),
        .scan_en  (scan_en),
        .gated_clk(address_clk)
      );

      always @(posedge address_clk) begin
        address <= write_load ? store_index[7:0] : {channel_next[2:0], cell_next[5:1]};
      end

      // a read during a stall would replace the word still waiting behind the frozen data register
      dbf_sram_256x48 memory (
        .clk       (clk),
        .enable    (write_enable | (read_enable & ~stall)),
        .write     (write_enable),
        .read      (read_enable & ~stall),
        .address   (address),
        .write_data(write_data),
        .read_data (dout[48*bank +: 48])
      );

      dbf_clock_gate gate_dout (
        .clk      (clk),
        .enable   (valid[1] & ~stall & (bank1 == bank)),
        .scan_en  (scan_en),
        .gated_clk(dout_clk)
      );

      always @(posedge dout_clk) begin
        data <= dout[48*bank +: 48];
      end

      assign dout_reg[48*bank +: 48] = data;
    end
  endgenerate

  // stage 1: macro output
  reg [3:0]            channel1;
  reg [GROUP_BITS-1:0] group1;
  reg                  half1;
  reg                  zero1;
  reg                  last1;
  reg                  pair1;
  reg [1:0]            matrix1;
  reg [3:0]            shift1;
  reg                  first1;
  wire                 clk_s1;

  dbf_clock_gate gate_s1 (
    .clk      (clk),
    .enable   (stage_enable[1]),
    .scan_en  (scan_en),
    .gated_clk(clk_s1)
  );

  always @(posedge clk_s1) begin
    channel1 <= channel0;
    group1 <= group0;
    half1 <= cell0[0];
    zero1 <= {1'b0, channel0, cell0[5:1]} >= pair_count[10*pair0 +: 10];
    last1 <= &order0;
    pair1 <= pair0;
    matrix1 <= pair_matrix[2*pair0 +: 2];
    shift1 <= pair_shift[4*pair0 +: 4];
    first1 <= pair_first[pair0] & (cell0 == 6'd0);
    bank1 <= {pair0, channel0[3]};
  end

  assign release_valid = valid[1] & last1 & ~stall;
  assign release_pair = pair1;

  // stage 2: data registers
  reg  [3:0]            channel2;
  reg  [GROUP_BITS-1:0] group2;
  reg  [1:0]            matrix2;
  reg  [3:0]            shift2;
  reg                   first2;
  reg                   half2;
  reg                   zero2;
  wire                  clk_s2;

  dbf_clock_gate gate_s2 (
    .clk      (clk),
    .enable   (stage_enable[2]),
    .scan_en  (scan_en),
    .gated_clk(clk_s2)
  );

  always @(posedge clk_s2) begin
    channel2 <= channel1;
    group2 <= group1;
    matrix2 <= matrix1;
    shift2 <= shift1;
    first2 <= first1;
    half2 <= half1;
    zero2 <= zero1;
    bank2 <= bank1;
  end

  wire [47:0] word = dout_reg[48*bank2 +: 48];

  // stage 3: selected sample
  // the sample is registered beside the banks, so that its wire to the CORDIC has a whole cycle
  wire clk_s3;

  dbf_clock_gate gate_s3 (
    .clk      (clk),
    .enable   (stage_enable[3]),
    .scan_en  (scan_en),
    .gated_clk(clk_s3)
  );

  always @(posedge clk_s3) begin
    sample <= zero2 ? 24'd0 : half2 ? word[47:24] : word[23:0];
    sample_channel <= channel2;
    sample_group <= group2;
    sample_matrix <= matrix2;
    sample_shift <= shift2;
    sample_first <= first2;
  end

endmodule
