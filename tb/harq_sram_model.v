// ============================================================================
// harq_sram_model.v : simulation model of the two-port 512x32 SRAM
// ============================================================================
// Same ports as the kit's model. A read on one port of the row that the
// other port writes at the same edge returns X, since the macro leaves that
// collision undefined; the kit's model returns the old word and would hide it.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] mem [0:511];
  reg [31:0] a_dout_r;
  reg [31:0] b_dout_r;

  wire a_write = A_MEN & A_WEN;
  wire a_read  = A_MEN & A_REN;
  wire b_write = B_MEN & B_WEN;
  wire b_read  = B_MEN & B_REN;

  wire [31:0] a_merged = (mem[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
  wire [31:0] b_merged = (mem[B_ADDR] & ~B_BM) | (B_DIN & B_BM);

  // both ports share one clock in this design, so one process serves both
  always @(posedge A_CLK) begin
    if (a_write & a_read) begin
      a_dout_r <= a_merged;
    end else if (a_read) begin
      a_dout_r <= (b_write && B_ADDR == A_ADDR) ? 32'bx : mem[A_ADDR];
    end

    if (b_write & b_read) begin
      b_dout_r <= b_merged;
    end else if (b_read) begin
      b_dout_r <= (a_write && A_ADDR == B_ADDR) ? 32'bx : mem[B_ADDR];
    end

    if (a_write) begin
      mem[A_ADDR] <= a_merged;
    end
    if (b_write) begin
      mem[B_ADDR] <= (a_write && A_ADDR == B_ADDR) ? 32'bx : b_merged;
    end
  end

  assign A_DOUT = a_dout_r;
  assign B_DOUT = b_dout_r;

endmodule
