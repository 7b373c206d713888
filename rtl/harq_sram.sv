// ============================================================================
// harq_sram.sv : two-port 512x32 soft-buffer SRAM wrapper
// ============================================================================
module harq_sram (
  input  logic        clk,

  // port B: read
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  // port A: byte-masked write, optionally write-through
  input  logic        wr_en,
  input  logic        wr_read,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_byte_en,
  output logic [31:0] wr_rd_data
);

  logic [31:0] bit_mask;

  assign bit_mask = {{8{wr_byte_en[3]}}, {8{wr_byte_en[2]}}, {8{wr_byte_en[1]}}, {8{wr_byte_en[0]}}};

  // DLY must be tied high for the macro's internal timing; BIST ports are unused
  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (wr_en & wr_read),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (wr_rd_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
