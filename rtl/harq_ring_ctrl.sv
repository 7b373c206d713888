// ============================================================================
// harq_ring_ctrl.sv : ring pins, first stop and STATUS register
// ============================================================================
module harq_ring_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // ring pins
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // ring chain through the lanes
  output logic        chain_out_valid,
  output logic [7:0]  chain_out_data,
  input  logic        chain_in_valid,
  input  logic [7:0]  chain_in_data,

  // core register bus
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        reg_hit,

  // STATUS sets
  input  logic [3:0]  status_set
);

  localparam logic [7:0] STATUS_ADDR = 8'h40;

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  logic       input_valid;
  logic [7:0] input_data;
  logic       forward;
  logic       overrun;
  logic       frame_held;
  logic [1:0] sent_bytes;
  logic [1:0] returned_bytes;

  // pin registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      input_valid    <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      input_valid    <= ring_in_valid;
      ring_out_valid <= chain_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    input_data    <= ring_in_data;
    ring_out_data <= chain_in_data;
  end

  // One frame at a time. The window runs from the fourth byte into stop 0
  // until the fourth byte comes back, so bytes sent while stop 0 still serves
  // the frame are dropped too and never reach a busy stop.
  assign forward = input_valid & ~frame_held;
  assign overrun = input_valid & frame_held;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sent_bytes     <= 2'd0;
      returned_bytes <= 2'd0;
      frame_held     <= 1'b0;
    end else begin
      if (forward) begin
        sent_bytes <= sent_bytes + 2'd1;
      end
      if (chain_in_valid) begin
        returned_bytes <= returned_bytes + 2'd1;
      end
      if (forward && sent_bytes == 2'd3) begin
        frame_held <= 1'b1;
      end else if (chain_in_valid && returned_bytes == 2'd3) begin
        frame_held <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stop 0
  // ==========================================================================

  logic [15:0] status_rdata;
  logic        status_hit;

  harq_ring_stop #(
    .HAS_RING_STATUS (1)
  ) u_stop (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (forward),
    .in_data          (input_data),
    .out_valid        (chain_out_valid),
    .out_data         (chain_out_data),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata | status_rdata),
    .reg_hit          (reg_hit | status_hit),
    .ring_overrun_set (overrun)
  );

  // ==========================================================================
  // STATUS, core domain
  // ==========================================================================

  logic [3:0] status;
  logic       status_access;
  logic [3:0] status_clear;

  assign status_access = reg_req & (reg_addr == STATUS_ADDR);
  assign status_clear  = (status_access & reg_write) ? reg_wdata[3:0] : 4'd0;

  // a set in the cycle of a write-one-to-clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status       <= 4'd0;
      status_hit   <= 1'b0;
      status_rdata <= 16'd0;
    end else begin
      status       <= (status & ~status_clear) | status_set;
      status_hit   <= status_access;
      status_rdata <= (status_access & ~reg_write) ? {12'd0, status} : 16'd0;
    end
  end

endmodule
