module dbf_coef #(
  parameter LANES = 8,
  parameter GROUP_BITS = LANES == 8 ? 2 : 3
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,
  input  wire                  stall,
  input  wire                  read_valid,
  input  wire                  dout_valid,
  input  wire [13:11]          stage_enable,

  input  wire                  coef_write,
  input  wire [10:0]           coef_index,
  input  wire [15:0]           coef_data,

  input  wire [3:0]            read_channel,
  input  wire [GROUP_BITS-1:0] read_group,
  input  wire [1:0]            read_matrix,
  output wire [16*LANES-1:0]   coefficients
);

  // entry index 512 m + 16 b + c to macro, address and field
  wire [1:0] write_matrix = coef_index[10:9];
  wire [4:0] write_beam = coef_index[8:4];
  wire [3:0] write_channel = coef_index[3:0];
  wire       write_macro;
  wire [7:0] write_address;
  wire [1:0] read_macros;
  wire [7:0] read_address;

  generate
    if (LANES == 8) begin : map8
      assign write_macro = write_beam[2];
      assign write_address = {write_matrix, write_beam[4:3], write_channel};
      assign read_macros = 2'b11;
      assign read_address = {read_matrix, read_group, read_channel};
    end else begin : map4
      assign write_macro = write_matrix[1];
      assign write_address = {write_matrix[0], write_beam[4:2], write_channel};
      assign read_macros = {read_matrix[1], ~read_matrix[1]};
      assign read_address = {read_matrix[0], read_group, read_channel};
    end
  endgenerate

  // write data and field mask
  reg [15:0] write_data;
  reg [3:0]  write_field;
  wire       write_clk;

  dbf_clock_gate gate_write (
    .clk      (clk),
    .enable   (coef_write),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always @(posedge write_clk) begin
    write_data <= coef_data;
    write_field <= 4'b0001 << write_beam[1:0];
  end

  wire [63:0] bit_mask = {{16{write_field[3]}}, {16{write_field[2]}}, {16{write_field[1]}}, {16{write_field[0]}}};

  // at four lanes only the macro that holds the matrix is read
  wire upper12;
  wire upper13;

  generate
    if (LANES == 4) begin : upper_tag
      reg  upper11_reg;
      reg  upper12_reg;
      reg  upper13_reg;
      wire clk_s11;
      wire clk_s12;
      wire clk_s13;

      dbf_clock_gate gate_s11 (
        .clk      (clk),
        .enable   (stage_enable[11]),
        .scan_en  (scan_en),
        .gated_clk(clk_s11)
      );

      dbf_clock_gate gate_s12 (
        .clk      (clk),
        .enable   (stage_enable[12]),
        .scan_en  (scan_en),
        .gated_clk(clk_s12)
      );

      dbf_clock_gate gate_s13 (
        .clk      (clk),
        .enable   (stage_enable[13]),
        .scan_en  (scan_en),
        .gated_clk(clk_s13)
      );

      always @(posedge clk_s11) begin
        upper11_reg <= read_matrix[1];
      end

      always @(posedge clk_s12) begin
        upper12_reg <= upper11_reg;
      end

      always @(posedge clk_s13) begin
        upper13_reg <= upper12_reg;
      end

      assign upper12 = upper12_reg;
      assign upper13 = upper13_reg;
    end else begin : both_macros
      assign upper12 = 1'b0;
      assign upper13 = 1'b0;
    end
  endgenerate

  // steering macros
  wire [127:0] dout_reg;

  genvar macro;
  generate
    for (macro = 0; macro < 2; macro = macro + 1) begin : coef
      wire       write_load = coef_write & (write_macro == macro);
      wire       address_clk;
      wire       dout_clk;
      wire [63:0] dout;
      reg        write_enable;
      reg        read_enable;
      reg [7:0]  address;
      reg [63:0] data;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_enable <= 1'b0;
          read_enable <= 1'b0;
        end else begin
          write_enable <= write_load;
          if (!stall)
            read_enable <= read_valid & read_macros[macro];
        end
      end

      dbf_clock_gate gate_address (
        .clk      (clk),
        .enable   (write_load | stage_enable[11]),
        .scan_en  (scan_en),
        .gated_clk(address_clk)
      );

      always @(posedge address_clk) begin
        address <= write_load ? write_address : read_address;
      end

      // a read during a stall would replace the word still waiting behind the frozen data register
      dbf_sram_256x64 memory (
        .clk       (clk),
        .enable    (write_enable | (read_enable & ~stall)),
        .write     (write_enable),
        .read      (read_enable & ~stall),
        .address   (address),
        .write_data({4{write_data}}),
        .bit_mask  (bit_mask),
        .read_data (dout)
      );

      dbf_clock_gate gate_dout (
        .clk      (clk),
        .enable   (dout_valid & ~stall & ((LANES == 8) | (upper12 == macro))),
        .scan_en  (scan_en),
        .gated_clk(dout_clk)
      );

      always @(posedge dout_clk) begin
        data <= dout;
      end

      assign dout_reg[64*macro +: 64] = data;
    end
  endgenerate

  // coefficient buses to the lanes
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : bus
      if (LANES == 8) begin : from_both
        assign coefficients[16*lane +: 16] = dout_reg[16*lane +: 16];
      end else begin : from_selected
        assign coefficients[16*lane +: 16] = upper13 ? dout_reg[64 + 16*lane +: 16] : dout_reg[16*lane +: 16];
      end
    end
  endgenerate

endmodule
