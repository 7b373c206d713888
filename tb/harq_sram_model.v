// ============================================================================
// harq_sram_model.v : simulation model of the two-port 512x32 SRAM
// ============================================================================
// Same ports as the kit's model. A read on one port of the row that the
// other port writes at the same edge returns X, since the macro leaves that
// collision undefined; the kit's model returns the old word and would hide it.
`timescale 1ns/1ps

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

  // ==========================================================================
  // Input timing
  // ==========================================================================
  // Every input has setup and hold windows around the rising edge of its own
  // port's clock, so an input may change only in the time step of that edge.
  // A clock runs when it has risen twice and last rose within two periods.
  // A change is judged at the next rising edge, because in a zero-delay
  // netlist an input can settle before the clock buffers in the edge's own
  // time step.
  wire [153:0] a_inputs = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_DLY,
                           A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
                           A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};
  wire [153:0] b_inputs = {B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM, B_DLY,
                           B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
                           B_BIST_ADDR, B_BIST_DIN, B_BIST_BM};

  realtime     a_rise;
  realtime     a_period;
  integer      a_rises = 0;
  reg          a_moved = 1'b0;
  realtime     a_moved_at;
  reg [153:0]  a_before;
  reg [153:0]  a_after;
  reg [153:0]  a_held;

  realtime     b_rise;
  realtime     b_period;
  integer      b_rises = 0;
  reg          b_moved = 1'b0;
  realtime     b_moved_at;
  reg [153:0]  b_before;
  reg [153:0]  b_after;
  reg [153:0]  b_held;

  function [8*64-1:0] pin_names(input [153:0] old_pins, input [153:0] new_pins);
    reg [153:0] changed;
    begin
      changed   = old_pins ^ new_pins;
      pin_names = "";
      if (changed[153])      pin_names = {pin_names, " MEN"};
      if (changed[152])      pin_names = {pin_names, " WEN"};
      if (changed[151])      pin_names = {pin_names, " REN"};
      if (|changed[150:142]) pin_names = {pin_names, " ADDR"};
      if (|changed[141:110]) pin_names = {pin_names, " DIN"};
      if (|changed[109:78])  pin_names = {pin_names, " BM"};
      if (|changed[77:0])    pin_names = {pin_names, " DLY or BIST"};
    end
  endfunction

  always @(a_inputs) begin
    if (!a_moved && a_rises == 2 && $realtime != a_rise && $realtime - a_rise <= 2.0 * a_period) begin
      a_moved    = 1'b1;
      a_moved_at = $realtime;
      a_before   = a_held;
      a_after    = a_inputs;
    end
    a_held = a_inputs;
  end

  always @(b_inputs) begin
    if (!b_moved && b_rises == 2 && $realtime != b_rise && $realtime - b_rise <= 2.0 * b_period) begin
      b_moved    = 1'b1;
      b_moved_at = $realtime;
      b_before   = b_held;
      b_after    = b_inputs;
    end
    b_held = b_inputs;
  end

  always @(posedge A_CLK) begin
    if (a_moved && a_moved_at != $realtime) begin
      $error("port A pins%0s changed at %0.3f ns, %0.3f ns after the rising edge of A_CLK",
             pin_names(a_before, a_after), a_moved_at, a_moved_at - a_rise);
    end
    a_moved = 1'b0;
    if (a_rises > 0) a_period = $realtime - a_rise;
    if (a_rises < 2) a_rises = a_rises + 1;
    a_rise = $realtime;
  end

  always @(posedge B_CLK) begin
    if (b_moved && b_moved_at != $realtime) begin
      $error("port B pins%0s changed at %0.3f ns, %0.3f ns after the rising edge of B_CLK",
             pin_names(b_before, b_after), b_moved_at, b_moved_at - b_rise);
    end
    b_moved = 1'b0;
    if (b_rises > 0) b_period = $realtime - b_rise;
    if (b_rises < 2) b_rises = b_rises + 1;
    b_rise = $realtime;
  end

endmodule
