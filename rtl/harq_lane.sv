// ============================================================================
// harq_lane.sv : combiner lane with four soft-buffer macros
// ============================================================================
module harq_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        cl_valid,
  input  logic [10:0] cl_base,
  input  logic [10:0] cl_words,
  input  logic [3:0]  cl_last_mask,
  output logic        cl_done,

  input  logic        xb_valid,
  input  logic [8:0]  xb_row,
  input  logic [1:0]  xb_macro,
  input  logic [1:0]  xb_byte,
  input  logic [5:0]  xb_llr,
  input  logic        xb_fence,
  output logic        xb_credit,
  output logic        xb_fence_done,

  input  logic        rq_valid,
  input  logic [8:0]  rq_row,
  input  logic [1:0]  rq_macro,
  output logic        rs_valid,
  output logic [31:0] rs_data
);

  localparam int EPOCH_WIDTH = 5;

  // --------------------------------------------------------------------------
  // Resets and scan
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic ring_core_rst_n;

  // The core reset is asserted at a clk edge as well as released at one, so
  // the macro enables and addresses never change between edges.
  harq_reset_sync #(
    .STAGES         (1),
    .CLOCKED_ASSERT (1'b1)
  ) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  harq_reset_sync #(
    .STAGES (1)
  ) u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

  // --------------------------------------------------------------------------
  // Write link and dispatch
  // --------------------------------------------------------------------------
  logic                     link_valid;
  logic [8:0]               link_row;
  logic [1:0]               link_macro;
  logic [1:0]               link_byte;
  logic [5:0]               link_llr;
  logic                     link_fence;
  logic                     link_pop;

  logic [3:0]               fifo_valid;
  logic [35:0]              fifo_row;
  logic [7:0]               fifo_byte;
  logic [23:0]              fifo_llr;
  logic [4*EPOCH_WIDTH-1:0] fifo_epoch;
  logic [3:0]               fifo_pop;
  logic [3:0]               pipe_busy;
  logic [4*EPOCH_WIDTH-1:0] pipe_epoch;

  harq_lane_link u_link (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .xb_valid   (xb_valid),
    .xb_row     (xb_row),
    .xb_macro   (xb_macro),
    .xb_byte    (xb_byte),
    .xb_llr     (xb_llr),
    .xb_fence   (xb_fence),
    .xb_credit  (xb_credit),
    .link_valid (link_valid),
    .link_row   (link_row),
    .link_macro (link_macro),
    .link_byte  (link_byte),
    .link_llr   (link_llr),
    .link_fence (link_fence),
    .link_pop   (link_pop)
  );

  harq_lane_dispatch #(
    .EPOCH_WIDTH (EPOCH_WIDTH)
  ) u_dispatch (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .link_valid (link_valid),
    .link_row   (link_row),
    .link_macro (link_macro),
    .link_byte  (link_byte),
    .link_llr   (link_llr),
    .link_fence (link_fence),
    .link_pop   (link_pop),
    .fifo_valid (fifo_valid),
    .fifo_row   (fifo_row),
    .fifo_byte  (fifo_byte),
    .fifo_llr   (fifo_llr),
    .fifo_epoch (fifo_epoch),
    .fifo_pop   (fifo_pop),
    .pipe_busy  (pipe_busy),
    .pipe_epoch (pipe_epoch),
    .fence_done (xb_fence_done)
  );

  // --------------------------------------------------------------------------
  // Clear
  // --------------------------------------------------------------------------
  logic [3:0]  clear_start;
  logic [35:0] clear_first_row;
  logic [35:0] clear_last_row;
  logic [15:0] clear_last_mask;
  logic [3:0]  clear_busy;

  harq_lane_clear u_clear (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cl_valid        (cl_valid),
    .cl_base         (cl_base),
    .cl_words        (cl_words),
    .cl_last_mask    (cl_last_mask),
    .cl_done         (cl_done),
    .clear_start     (clear_start),
    .clear_first_row (clear_first_row),
    .clear_last_row  (clear_last_row),
    .clear_last_mask (clear_last_mask),
    .clear_busy      (clear_busy)
  );

  // --------------------------------------------------------------------------
  // Readout
  // --------------------------------------------------------------------------
  logic [3:0]   read_request;
  logic [8:0]   read_row;
  logic [3:0]   read_redirect;
  logic [127:0] dout_b;
  logic [127:0] dout_a;

  harq_lane_readout u_readout (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rq_valid      (rq_valid),
    .rq_row        (rq_row),
    .rq_macro      (rq_macro),
    .rs_valid      (rs_valid),
    .rs_data       (rs_data),
    .read_request  (read_request),
    .read_row      (read_row),
    .read_redirect (read_redirect),
    .dout_b        (dout_b),
    .dout_a        (dout_a)
  );

  // --------------------------------------------------------------------------
  // Macro pipelines
  // --------------------------------------------------------------------------
  logic [3:0] saturated;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    harq_rmw #(
      .EPOCH_WIDTH (EPOCH_WIDTH)
    ) u_rmw (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .fifo_valid      (fifo_valid[macro]),
      .fifo_row        (fifo_row[9*macro +: 9]),
      .fifo_byte       (fifo_byte[2*macro +: 2]),
      .fifo_llr        (fifo_llr[6*macro +: 6]),
      .fifo_epoch      (fifo_epoch[EPOCH_WIDTH*macro +: EPOCH_WIDTH]),
      .fifo_pop        (fifo_pop[macro]),
      .read_request    (read_request[macro]),
      .read_row        (read_row),
      .read_redirect   (read_redirect[macro]),
      .dout_b          (dout_b[32*macro +: 32]),
      .dout_a          (dout_a[32*macro +: 32]),
      .clear_start     (clear_start[macro]),
      .clear_first_row (clear_first_row[9*macro +: 9]),
      .clear_last_row  (clear_last_row[9*macro +: 9]),
      .clear_last_mask (clear_last_mask[4*macro +: 4]),
      .clear_busy      (clear_busy[macro]),
      .pipe_busy       (pipe_busy[macro]),
      .pipe_epoch      (pipe_epoch[EPOCH_WIDTH*macro +: EPOCH_WIDTH]),
      .saturated       (saturated[macro])
    );
  end

  // --------------------------------------------------------------------------
  // Ring stop and LANE_SAT
  // --------------------------------------------------------------------------
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        reg_hit;

  harq_ring_stop #(
    .HAS_RING_STATUS (1'b0)
  ) u_ring_stop (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_core_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .in_valid         (ring_in_valid),
    .in_data          (ring_in_data),
    .out_valid        (ring_out_valid),
    .out_data         (ring_out_data),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_hit          (reg_hit),
    .ring_overrun_set (1'b0)
  );

  harq_lane_sat u_sat (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .saturated (saturated),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_hit   (reg_hit)
  );

endmodule
