// ============================================================================
// harq_done.sv : fence tracking, done strobe and clear queue
// ============================================================================
module harq_done (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // subpacket starts and fences
  input  logic        sp_start,
  input  logic [3:0]  sp_tag,
  input  logic        fence_push,
  input  logic [3:0]  fence_tag,
  output logic        fence_full,

  // fence reports and done strobe
  input  logic [3:0]  xb_fence_done,
  output logic        done_valid,
  output logic [3:0]  done_tag,

  // clear requests from the descriptor table
  input  logic        clr_req,
  input  logic [3:0]  clr_tag,
  input  logic [10:0] clr_base,
  input  logic [10:0] clr_words,
  input  logic [2:0]  clr_last_groups,

  // first beat that holds its entry's values
  input  logic        hold_valid,
  input  logic [3:0]  hold_tag,

  // clear links, lane p in slice p
  output logic [3:0]  cl_valid,
  output logic [43:0] cl_base,
  output logic [43:0] cl_words,
  output logic [15:0] cl_last_mask,
  input  logic [3:0]  cl_done,

  // per-tag state
  output logic [15:0] clear_busy,
  output logic [15:0] inflight
);

  // ==========================================================================
  // Fences and done strobe
  // ==========================================================================

  logic [3:0] fence_store [16];
  logic [3:0] fence_write;
  logic [3:0] fence_read;
  logic [4:0] fence_count;
  logic [4:0] fence_count_next;
  logic       fence_accept;
  logic [3:0] fence_reported;
  logic [4:0] lane_fences [4];
  logic [3:0] lane_ahead;
  logic       retire;
  logic [3:0] retire_tag;

  assign fence_accept     = fence_push & ~fence_full;
  assign fence_count_next = fence_count + {4'd0, fence_accept} - {4'd0, retire};

  // tag FIFO
  for (genvar slot = 0; slot < 16; slot++) begin : g_fence
    logic       slot_clk;
    logic [3:0] slot_tag;

    harq_clock_gate u_gate (
      .clk         (clk),
      .enable      (fence_accept && fence_write == 4'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_tag <= fence_tag;
    end

    assign fence_store[slot] = slot_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence_write <= 4'd0;
      fence_read  <= 4'd0;
      fence_count <= 5'd0;
      fence_full  <= 1'b0;
    end else begin
      fence_write <= fence_write + {3'd0, fence_accept};
      fence_read  <= fence_read + {3'd0, retire};
      fence_count <= fence_count_next;
      fence_full  <= fence_count_next == 5'd16;
    end
  end

  // fences reported by each lane and not yet retired
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence_reported <= 4'd0;
    end else begin
      fence_reported <= xb_fence_done;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_fences
    assign lane_ahead[lane] = lane_fences[lane] != 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_fences[lane] <= 5'd0;
      end else begin
        lane_fences[lane] <= lane_fences[lane] + {4'd0, fence_reported[lane]} - {4'd0, retire};
      end
    end
  end

  // oldest fence retires when all four lanes have passed it
  assign retire     = (&lane_ahead) & (fence_count != 5'd0);
  assign retire_tag = fence_store[fence_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_tag   <= 4'd0;
    end else begin
      done_valid <= retire;
      if (retire & port_rst_n) begin
        done_tag <= retire_tag;
      end
    end
  end

  // subpackets in flight per tag
  logic [15:0] starting;

  for (genvar tag = 0; tag < 16; tag++) begin : g_inflight
    logic [4:0] count;
    logic       start;
    logic       finish;

    assign start  = sp_start && sp_tag == 4'(tag);
    assign finish = retire && retire_tag == 4'(tag) && count != 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 5'd0;
      end else begin
        count <= count + {4'd0, start} - {4'd0, finish};
      end
    end

    assign inflight[tag] = count != 5'd0;
    assign starting[tag] = start;
  end

  // ==========================================================================
  // Clear queue
  // ==========================================================================

  logic [1:0]  last_hash;
  logic [10:0] last_word;
  logic [3:0]  last_lanes;
  logic [15:0] pending;
  logic [15:0] eligible;
  logic [3:0]  eligible_tag;
  logic        clear_pick;
  logic        clear_running;
  logic        clear_launch;
  logic [3:0]  clear_tag;
  logic [3:0]  lane_cleared;
  logic [3:0]  clear_reported;
  logic        clear_finish;
  logic [10:0] store_base [16];
  logic [10:0] store_words [16];
  logic [3:0]  store_lanes [16];

  // lanes whose part of the last word is cleared, found before storing
  assign last_word = clr_base + clr_words;
  assign last_hash = last_word[1:0] ^ last_word[3:2] ^ last_word[5:4]
                   ^ last_word[7:6] ^ last_word[9:8] ^ {1'b0, last_word[10]};

  for (genvar lane = 0; lane < 4; lane++) begin : g_last_lanes
    assign last_lanes[lane] = {1'b0, 2'(lane) ^ last_hash} < clr_last_groups;
  end

  // A commit that meets the pending clear of a waiting first beat's tag is
  // parked in the next slot, because the beat holds the earlier commit's
  // region and that clear must run first. The slot moves into its tag's
  // store once that clear has been picked or the beat has gone. A park
  // leaves the store's input free, so a slot of another tag moves then.
  logic        next_valid;
  logic        next_behind;
  logic [3:0]  next_tag;
  logic [10:0] next_base;
  logic [10:0] next_words;
  logic [3:0]  next_lanes;
  logic        next_clk;
  logic        next_again;
  logic        next_held;
  logic        park;
  logic        move;
  logic        pick_parked;
  logic [10:0] load_base;
  logic [10:0] load_words;
  logic [3:0]  load_lanes;

  assign park        = clr_req & hold_valid & (clr_tag == hold_tag) & pending[hold_tag];
  assign next_again  = next_valid & (next_tag == clr_tag);
  assign next_held   = hold_valid & (hold_tag == next_tag);
  assign move        = next_valid & ~(next_behind & next_held) & (~clr_req | (park & ~next_again));
  assign pick_parked = clear_pick & (eligible_tag == next_tag);

  harq_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (park),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_tag   <= clr_tag;
    next_base  <= clr_base;
    next_words <= clr_words;
    next_lanes <= last_lanes;
  end

  // A later commit of the parked tag replaces the slot's values, or the
  // slot itself once no beat holds the earlier region.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid  <= 1'b0;
      next_behind <= 1'b0;
    end else if (park) begin
      next_valid  <= 1'b1;
      next_behind <= ~(clear_pick & (eligible_tag == clr_tag)) & ~(next_again & ~next_behind);
    end else if (clr_req & next_again) begin
      next_valid  <= 1'b0;
    end else if (move) begin
      next_valid  <= 1'b0;
    end else begin
      next_behind <= next_behind & ~pick_parked;
    end
  end

  assign load_base  = move ? next_base  : clr_base;
  assign load_words = move ? next_words : clr_words;
  assign load_lanes = move ? next_lanes : last_lanes;

  // clear parameters per tag
  for (genvar tag = 0; tag < 16; tag++) begin : g_store
    logic        tag_clk;
    logic [10:0] tag_base;
    logic [10:0] tag_words;
    logic [3:0]  tag_lanes;

    harq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((clr_req & ~park & (clr_tag == 4'(tag))) | (move & (next_tag == 4'(tag)))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_base  <= load_base;
      tag_words <= load_words;
      tag_lanes <= load_lanes;
    end

    assign store_base[tag]  = tag_base;
    assign store_words[tag] = tag_words;
    assign store_lanes[tag] = tag_lanes;
  end

  // Lowest pending tag with nothing in flight. A subpacket counts as in
  // flight one edge after it starts, so the tag of sp_start is left out too.
  assign eligible   = pending & ~inflight & ~starting;
  assign clear_pick = ~clear_running & (eligible != 16'd0);

  always_comb begin
    eligible_tag = 4'd0;
    for (int tag = 15; tag >= 0; tag--) begin
      if (eligible[tag]) begin
        eligible_tag = 4'(tag);
      end
    end
  end

  // A request that arrives in the cycle its tag is picked stays pending, so a
  // descriptor committed again during a clear is cleared once more, and so
  // does a parked one.
  for (genvar tag = 0; tag < 16; tag++) begin : g_pending
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[tag] <= 1'b0;
      end else if (clr_req && clr_tag == 4'(tag)) begin
        pending[tag] <= 1'b1;
      end else if (clear_pick && eligible_tag == 4'(tag) && !(next_valid && next_tag == 4'(tag) && !move)) begin
        pending[tag] <= 1'b0;
      end
    end

    // The request already counts, so that a first beat that leaves its wait
    // before the pick is in sp_start when its clear is picked.
    assign clear_busy[tag] = pending[tag] | (clr_req && clr_tag == 4'(tag)) | (clear_running & clear_tag == 4'(tag));
  end

  // one clear at a time: pick, launch, wait for all lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_reported <= 4'd0;
    end else begin
      clear_reported <= cl_done;
    end
  end

  assign clear_finish = clear_running & (&(lane_cleared | clear_reported));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_running <= 1'b0;
      clear_launch  <= 1'b0;
      clear_tag     <= 4'd0;
      lane_cleared  <= 4'd0;
    end else begin
      clear_launch <= 1'b0;
      if (clear_pick) begin
        clear_running <= 1'b1;
        clear_launch  <= 1'b1;
        clear_tag     <= eligible_tag;
      end else if (clear_finish) begin
        clear_running <= 1'b0;
        lane_cleared  <= 4'd0;
      end else begin
        lane_cleared <= lane_cleared | clear_reported;
      end
    end
  end

  // clear link registers, one copy per lane, kept apart for placement
  for (genvar lane = 0; lane < 4; lane++) begin : g_clear_link
    logic        lane_clk;
    logic        lane_valid;
    logic [10:0] lane_base;
    logic [10:0] lane_words;
    logic        lane_last;

    harq_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_launch),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid <= 1'b0;
      end else begin
        lane_valid <= clear_launch;
      end
    end

    (* keep *)
    always_ff @(posedge lane_clk) begin
      lane_base  <= store_base[clear_tag];
      lane_words <= store_words[clear_tag];
      lane_last  <= store_lanes[clear_tag][lane];
    end

    assign cl_valid[lane]            = lane_valid;
    assign cl_base[11*lane +: 11]    = lane_base;
    assign cl_words[11*lane +: 11]   = lane_words;
    assign cl_last_mask[4*lane +: 4] = {4{lane_last}};
  end

endmodule
