// ============================================================================
// harq_xbar.sv : four-lane LLR crossbar with FIFOs
// ============================================================================
module harq_xbar #(
  parameter int XBAR_FIFO_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // beats from the address generator
  input  logic        gen_valid,
  output logic        gen_ready,
  input  logic        gen_fence,
  input  logic [3:0]  gen_tag,
  input  logic [3:0]  gen_ent_valid,
  input  logic [7:0]  gen_lane,
  input  logic [35:0] gen_row,
  input  logic [7:0]  gen_macro,
  input  logic [7:0]  gen_byte,
  input  logic [23:0] gen_llr,

  // write links, lane p in slice p
  output logic [3:0]  xb_valid,
  output logic [35:0] xb_row,
  output logic [7:0]  xb_macro,
  output logic [7:0]  xb_byte,
  output logic [23:0] xb_llr,
  output logic [3:0]  xb_fence,
  input  logic [3:0]  xb_credit
);

  logic             push;
  logic [3:0]       room;
  logic [3:0][19:0] entry;
  logic [3:0][2:0]  lane_count;
  logic [3:0][2:0]  push_count;
  logic [3:0][79:0] push_entry;

  // a beat is taken only when every FIFO can hold four more entries
  assign gen_ready = &room;
  assign push      = gen_valid & gen_ready;

  // entry fields: row, macro, byte, llr, fence
  for (genvar k = 0; k < 4; k++) begin : g_entry
    assign entry[k] = {gen_row[9*k +: 9], gen_macro[2*k +: 2], gen_byte[2*k +: 2], gen_llr[6*k +: 6], 1'b0};
  end

  // pack each lane's entries in stream order
  // The handshake and the fence flag only steer the counts and the fence
  // bits, which keeps them off the wide entry muxes. A fence marks the
  // lane's last entry of the beat, or takes slot 0 alone in a lane that the
  // beat does not reach.
  for (genvar lane = 0; lane < 4; lane++) begin : g_pack
    logic [3:0]      hit;
    logic [3:0][2:0] rank;
    logic [3:0]      fence_slot;

    for (genvar k = 0; k < 4; k++) begin : g_hit
      assign hit[k] = gen_ent_valid[k] & (gen_lane[2*k +: 2] == 2'(lane));
    end

    assign rank[0]          = 3'd0;
    assign rank[1]          = {2'd0, hit[0]};
    assign rank[2]          = rank[1] + {2'd0, hit[1]};
    assign rank[3]          = rank[2] + {2'd0, hit[2]};
    assign lane_count[lane] = rank[3] + {2'd0, hit[3]};

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic [19:0] slot_entry;

      always_comb begin
        slot_entry = 20'd0;
        for (int k = 0; k < 4; k++) begin
          if (hit[k] && rank[k] == 3'(slot)) begin
            slot_entry = slot_entry | entry[k];
          end
        end
      end

      assign fence_slot[slot] = gen_fence & (slot == 0 ? lane_count[lane] <= 3'd1 : lane_count[lane] == 3'(slot + 1));
      assign push_entry[lane][20*slot +: 20] = {slot_entry[19:1], fence_slot[slot]};
    end

    assign push_count[lane] = !push ? 3'd0 : lane_count[lane] | {2'd0, gen_fence & (hit == 4'd0)};
  end

  // lane FIFOs
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    harq_xbar_fifo #(
      .DEPTH (XBAR_FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push_count (push_count[lane]),
      .push_entry (push_entry[lane]),
      .room       (room[lane]),
      .xb_valid   (xb_valid[lane]),
      .xb_row     (xb_row[9*lane +: 9]),
      .xb_macro   (xb_macro[2*lane +: 2]),
      .xb_byte    (xb_byte[2*lane +: 2]),
      .xb_llr     (xb_llr[6*lane +: 6]),
      .xb_fence   (xb_fence[lane]),
      .xb_credit  (xb_credit[lane])
    );
  end

endmodule
