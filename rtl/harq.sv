// ============================================================================
// harq.sv : turbo symbol dematcher and HARQ soft combiner
// ============================================================================
module harq #(
  parameter int XBAR_FIFO_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // demapper
  input  logic         dm_valid,
  output logic         dm_ready,
  input  logic [23:0]  dm_llr,
  input  logic [3:0]   dm_tag,
  input  logic         dm_first,
  input  logic         dm_last,

  // decoder read port
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [10:0]  rd_req_addr,
  output logic         rd_resp_valid,
  output logic [127:0] rd_resp_data,

  // done strobe
  output logic         done_valid,
  output logic [3:0]   done_tag,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic lane_rst_n;
  logic core_rst_n;
  logic lane_ring_rst_n;
  logic core_ring_rst_n;

  // The top logic takes one more stage than the lanes' ports, matching the
  // lanes' own input stage, so the whole core domain leaves reset on one edge.
  harq_reset_sync #(
    .STAGES (3)
  ) u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_n)
  );

  // The top's core and the lanes' cores sample the assertion at a clk edge
  // as well, so the flops that feed the lanes' macro pins never change
  // between edges.
  harq_reset_sync #(
    .STAGES         (1),
    .CLOCKED_ASSERT (1'b1)
  ) u_top_reset_sync (
    .clk       (clk),
    .rst_n_in  (lane_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // The core leaves its handshakes one edge after rst_n falls, so the ports
  // are forced low by the asynchronous reset until then.
  logic core_dm_ready;
  logic core_rd_req_ready;
  logic core_rd_resp_valid;
  logic core_done_valid;

  assign dm_ready      = core_dm_ready & lane_rst_n;
  assign rd_req_ready  = core_rd_req_ready & lane_rst_n;
  assign rd_resp_valid = core_rd_resp_valid & lane_rst_n;
  assign done_valid    = core_done_valid & lane_rst_n;

  harq_reset_sync #(
    .STAGES (3)
  ) u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_ring_rst_n)
  );

  harq_reset_sync #(
    .STAGES (1)
  ) u_top_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (lane_ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_ring_rst_n)
  );

  // ==========================================================================
  // Register ring and core register bus
  // ==========================================================================

  logic [4:0]       ring_valid;
  logic [4:0][7:0]  ring_data;
  logic             reg_req;
  logic             reg_write;
  logic [7:0]       reg_addr;
  logic [15:0]      reg_wdata;
  logic [15:0]      table_rdata;
  logic             table_hit;
  logic [3:0]       status_set;

  // ring order: stop 0, lane 0 to lane 3, back to the pins
  harq_ring_ctrl u_ring_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (core_ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .chain_out_valid (ring_valid[0]),
    .chain_out_data  (ring_data[0]),
    .chain_in_valid  (ring_valid[4]),
    .chain_in_data   (ring_data[4]),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (table_rdata),
    .reg_hit         (table_hit),
    .status_set      (status_set)
  );

  // ==========================================================================
  // Descriptor table and address generator
  // ==========================================================================

  logic [3:0]  lu_tag;
  logic        lu_valid;
  logic        lu_ready;
  logic [12:0] lu_n;
  logic [10:0] lu_base;
  logic [3:0]  lu_m;
  logic [2:0]  lu_j;
  logic [1:0]  lu_region;
  logic [14:0] lu_pos;
  logic [12:0] lu_t;
  logic [12:0] lu_held_n;
  logic [14:0] lu_held_pos;
  logic        lu_result;
  logic        lu_computing;
  logic        clr_req;
  logic [3:0]  clr_tag;
  logic [10:0] clr_base;
  logic [10:0] clr_words;
  logic [2:0]  clr_last_groups;
  logic [15:0] clear_busy;
  logic [15:0] inflight;
  logic        fence_full;
  logic        hold_valid;
  logic [3:0]  hold_tag;
  logic        gen_valid;
  logic        gen_ready;
  logic        gen_fence;
  logic [3:0]  gen_tag;
  logic [3:0]  gen_ent_valid;
  logic [7:0]  gen_lane;
  logic [35:0] gen_row;
  logic [7:0]  gen_macro;
  logic [7:0]  gen_byte;
  logic [23:0] gen_llr;
  logic        sp_start;
  logic [3:0]  sp_tag;

  harq_desc_table u_desc_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (table_rdata),
    .reg_hit         (table_hit),
    .lu_tag          (lu_tag),
    .lu_valid        (lu_valid),
    .lu_ready        (lu_ready),
    .lu_n            (lu_n),
    .lu_base         (lu_base),
    .lu_m            (lu_m),
    .lu_j            (lu_j),
    .lu_region       (lu_region),
    .lu_pos          (lu_pos),
    .lu_t            (lu_t),
    .lu_held_n       (lu_held_n),
    .lu_held_pos     (lu_held_pos),
    .lu_result       (lu_result),
    .lu_computing    (lu_computing),
    .clr_req         (clr_req),
    .clr_tag         (clr_tag),
    .clr_base        (clr_base),
    .clr_words       (clr_words),
    .clr_last_groups (clr_last_groups),
    .clear_busy      (clear_busy),
    .inflight        (inflight)
  );

  harq_addr_gen u_addr_gen (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .dm_valid      (dm_valid),
    .dm_ready      (core_dm_ready),
    .dm_llr        (dm_llr),
    .dm_tag        (dm_tag),
    .dm_first      (dm_first),
    .dm_last       (dm_last),
    .lu_tag        (lu_tag),
    .lu_valid      (lu_valid),
    .lu_ready      (lu_ready),
    .lu_n          (lu_n),
    .lu_base       (lu_base),
    .lu_m          (lu_m),
    .lu_j          (lu_j),
    .lu_region     (lu_region),
    .lu_pos        (lu_pos),
    .lu_t          (lu_t),
    .lu_held_n     (lu_held_n),
    .lu_held_pos   (lu_held_pos),
    .lu_result     (lu_result),
    .lu_computing  (lu_computing),
    .clear_busy    (clear_busy),
    .fence_full    (fence_full),
    .hold_valid    (hold_valid),
    .hold_tag      (hold_tag),
    .gen_valid     (gen_valid),
    .gen_ready     (gen_ready),
    .gen_fence     (gen_fence),
    .gen_tag       (gen_tag),
    .gen_ent_valid (gen_ent_valid),
    .gen_lane      (gen_lane),
    .gen_row       (gen_row),
    .gen_macro     (gen_macro),
    .gen_byte      (gen_byte),
    .gen_llr       (gen_llr),
    .sp_start      (sp_start),
    .sp_tag        (sp_tag),
    .status_set    (status_set)
  );

  // ==========================================================================
  // Crossbar, readout and done tracking
  // ==========================================================================

  logic [3:0]   xb_valid;
  logic [35:0]  xb_row;
  logic [7:0]   xb_macro;
  logic [7:0]   xb_byte;
  logic [23:0]  xb_llr;
  logic [3:0]   xb_fence;
  logic [3:0]   xb_credit;
  logic [3:0]   xb_fence_done;
  logic [3:0]   rq_valid;
  logic [35:0]  rq_row;
  logic [7:0]   rq_macro;
  logic [3:0]   rs_valid;
  logic [127:0] rs_data;
  logic [3:0]   cl_valid;
  logic [43:0]  cl_base;
  logic [43:0]  cl_words;
  logic [15:0]  cl_last_mask;
  logic [3:0]   cl_done;
  logic         fence_push;

  harq_xbar #(
    .XBAR_FIFO_DEPTH (XBAR_FIFO_DEPTH)
  ) u_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .gen_valid     (gen_valid),
    .gen_ready     (gen_ready),
    .gen_fence     (gen_fence),
    .gen_tag       (gen_tag),
    .gen_ent_valid (gen_ent_valid),
    .gen_lane      (gen_lane),
    .gen_row       (gen_row),
    .gen_macro     (gen_macro),
    .gen_byte      (gen_byte),
    .gen_llr       (gen_llr),
    .xb_valid      (xb_valid),
    .xb_row        (xb_row),
    .xb_macro      (xb_macro),
    .xb_byte       (xb_byte),
    .xb_llr        (xb_llr),
    .xb_fence      (xb_fence),
    .xb_credit     (xb_credit)
  );

  harq_readout u_readout (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (lane_rst_n),
    .scan_en       (scan_en),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (core_rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_resp_valid (core_rd_resp_valid),
    .rd_resp_data  (rd_resp_data),
    .rq_valid      (rq_valid),
    .rq_row        (rq_row),
    .rq_macro      (rq_macro),
    .rs_valid      (rs_valid),
    .rs_data       (rs_data)
  );

  // fence tag queued as the fence beat enters the crossbar
  assign fence_push = gen_valid & gen_ready & gen_fence;

  harq_done u_done (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (lane_rst_n),
    .scan_en         (scan_en),
    .sp_start        (sp_start),
    .sp_tag          (sp_tag),
    .fence_push      (fence_push),
    .fence_tag       (gen_tag),
    .fence_full      (fence_full),
    .xb_fence_done   (xb_fence_done),
    .done_valid      (core_done_valid),
    .done_tag        (done_tag),
    .clr_req         (clr_req),
    .clr_tag         (clr_tag),
    .clr_base        (clr_base),
    .clr_words       (clr_words),
    .clr_last_groups (clr_last_groups),
    .hold_valid      (hold_valid),
    .hold_tag        (hold_tag),
    .cl_valid        (cl_valid),
    .cl_base         (cl_base),
    .cl_words        (cl_words),
    .cl_last_mask    (cl_last_mask),
    .cl_done         (cl_done),
    .clear_busy      (clear_busy),
    .inflight        (inflight)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  harq_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (2'd0),
    .scan_out       (),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .cl_valid       (cl_valid[0]),
    .cl_base        (cl_base[10:0]),
    .cl_words       (cl_words[10:0]),
    .cl_last_mask   (cl_last_mask[3:0]),
    .cl_done        (cl_done[0]),
    .xb_valid       (xb_valid[0]),
    .xb_row         (xb_row[8:0]),
    .xb_macro       (xb_macro[1:0]),
    .xb_byte        (xb_byte[1:0]),
    .xb_llr         (xb_llr[5:0]),
    .xb_fence       (xb_fence[0]),
    .xb_credit      (xb_credit[0]),
    .xb_fence_done  (xb_fence_done[0]),
    .rq_valid       (rq_valid[0]),
    .rq_row         (rq_row[8:0]),
    .rq_macro       (rq_macro[1:0]),
    .rs_valid       (rs_valid[0]),
    .rs_data        (rs_data[31:0])
  );

  harq_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (2'd0),
    .scan_out       (),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .cl_valid       (cl_valid[1]),
    .cl_base        (cl_base[21:11]),
    .cl_words       (cl_words[21:11]),
    .cl_last_mask   (cl_last_mask[7:4]),
    .cl_done        (cl_done[1]),
    .xb_valid       (xb_valid[1]),
    .xb_row         (xb_row[17:9]),
    .xb_macro       (xb_macro[3:2]),
    .xb_byte        (xb_byte[3:2]),
    .xb_llr         (xb_llr[11:6]),
    .xb_fence       (xb_fence[1]),
    .xb_credit      (xb_credit[1]),
    .xb_fence_done  (xb_fence_done[1]),
    .rq_valid       (rq_valid[1]),
    .rq_row         (rq_row[17:9]),
    .rq_macro       (rq_macro[3:2]),
    .rs_valid       (rs_valid[1]),
    .rs_data        (rs_data[63:32])
  );

  harq_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (2'd0),
    .scan_out       (),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .cl_valid       (cl_valid[2]),
    .cl_base        (cl_base[32:22]),
    .cl_words       (cl_words[32:22]),
    .cl_last_mask   (cl_last_mask[11:8]),
    .cl_done        (cl_done[2]),
    .xb_valid       (xb_valid[2]),
    .xb_row         (xb_row[26:18]),
    .xb_macro       (xb_macro[5:4]),
    .xb_byte        (xb_byte[5:4]),
    .xb_llr         (xb_llr[17:12]),
    .xb_fence       (xb_fence[2]),
    .xb_credit      (xb_credit[2]),
    .xb_fence_done  (xb_fence_done[2]),
    .rq_valid       (rq_valid[2]),
    .rq_row         (rq_row[26:18]),
    .rq_macro       (rq_macro[5:4]),
    .rs_valid       (rs_valid[2]),
    .rs_data        (rs_data[95:64])
  );

  harq_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (2'd0),
    .scan_out       (),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .cl_valid       (cl_valid[3]),
    .cl_base        (cl_base[43:33]),
    .cl_words       (cl_words[43:33]),
    .cl_last_mask   (cl_last_mask[15:12]),
    .cl_done        (cl_done[3]),
    .xb_valid       (xb_valid[3]),
    .xb_row         (xb_row[35:27]),
    .xb_macro       (xb_macro[7:6]),
    .xb_byte        (xb_byte[7:6]),
    .xb_llr         (xb_llr[23:18]),
    .xb_fence       (xb_fence[3]),
    .xb_credit      (xb_credit[3]),
    .xb_fence_done  (xb_fence_done[3]),
    .rq_valid       (rq_valid[3]),
    .rq_row         (rq_row[35:27]),
    .rq_macro       (rq_macro[7:6]),
    .rs_valid       (rs_valid[3]),
    .rs_data        (rs_data[127:96])
  );

endmodule
