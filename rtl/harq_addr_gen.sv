// ============================================================================
// harq_addr_gen.sv : demapper input, subpacket sequencing and beat addressing
// ============================================================================
module harq_addr_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dm_valid,
  output logic        dm_ready,
  input  logic [23:0] dm_llr,
  input  logic [3:0]  dm_tag,
  input  logic        dm_first,
  input  logic        dm_last,

  output logic [3:0]  lu_tag,
  input  logic        lu_valid,
  input  logic        lu_ready,
  input  logic [12:0] lu_n,
  input  logic [10:0] lu_base,
  input  logic [3:0]  lu_m,
  input  logic [2:0]  lu_j,
  input  logic [1:0]  lu_region,
  input  logic [14:0] lu_pos,
  input  logic [12:0] lu_t,
  output logic [12:0] lu_held_n,
  output logic [14:0] lu_held_pos,
  input  logic        lu_result,
  input  logic        lu_computing,

  input  logic [15:0] clear_busy,
  input  logic        fence_full,
  output logic        hold_valid,
  output logic [3:0]  hold_tag,

  output logic        gen_valid,
  input  logic        gen_ready,
  output logic        gen_fence,
  output logic [3:0]  gen_tag,
  output logic [3:0]  gen_ent_valid,
  output logic [7:0]  gen_lane,
  output logic [35:0] gen_row,
  output logic [7:0]  gen_macro,
  output logic [7:0]  gen_byte,
  output logic [23:0] gen_llr,

  output logic        sp_start,
  output logic [3:0]  sp_tag,
  output logic [3:0]  status_set
);

  localparam int STAGES = 8;

  // ------------------------------------------------------------------------
  // Pin registers and skid buffer
  // ------------------------------------------------------------------------
  logic        pin_valid;
  logic [23:0] pin_llr;
  logic [3:0]  pin_tag;
  logic        pin_first;
  logic        pin_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= dm_valid & dm_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_llr <= dm_llr;
    pin_tag <= dm_tag;
    pin_first <= dm_first;
    pin_last <= dm_last;
  end

  logic [29:0] queue_entry [2];
  logic [1:0]  queue_count;
  logic        queue_read;
  logic        queue_write;
  logic        push;
  logic        pop_queue;
  logic [1:0]  queue_count_next;

  logic        head_valid;
  logic [29:0] head;
  logic        take;

  // the pin register bypasses an empty queue
  assign head_valid = (queue_count != 2'd0) | pin_valid;
  assign head = (queue_count != 2'd0) ? queue_entry[queue_read] : {pin_llr, pin_tag, pin_first, pin_last};

  assign pop_queue = take & (queue_count != 2'd0);
  assign push = pin_valid & ~(take & (queue_count == 2'd0));
  assign queue_count_next = queue_count + 2'(push) - 2'(pop_queue);

  for (genvar k = 0; k < 2; k++) begin : g_queue
    logic        clk_entry;
    logic [29:0] entry;

    harq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (queue_write == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry <= {pin_llr, pin_tag, pin_first, pin_last};
    end

    assign queue_entry[k] = entry;
  end

  // Ready assumes a beat arrives whenever it was high, so the pin input
  // never reaches the ready flop through logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      dm_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_read <= queue_read ^ pop_queue;
      queue_write <= queue_write ^ push;
      dm_ready <= ({1'b0, queue_count_next} + 3'(dm_ready)) <= 3'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Current beat and its descriptor lookup
  // ------------------------------------------------------------------------
  logic        consume;
  logic        beat_valid;
  logic        clk_beat;
  logic [23:0] beat_llr;
  logic [3:0]  beat_tag;
  logic        beat_first;
  logic        beat_last;

  assign take = head_valid & (~beat_valid | consume);

  // the tag drives the lookup, so it leaves reset defined
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_tag <= '0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= take | (beat_valid & ~consume);
      if (take) begin
        {beat_tag, beat_first, beat_last} <= head[5:0];
      end
    end
  end

  harq_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_beat)
  );

  always_ff @(posedge clk_beat) begin
    beat_llr <= head[29:6];
  end

  // The lookup reads the entry of the head beat as that beat is taken, so a
  // first beat can start right behind a last beat. A first beat that waits
  // for its start state reads its own entry instead (look_self), and it is
  // never taken in that cycle, which keeps the take out of the table select.
  logic        look_valid;
  logic        look_ready;
  logic        look_busy;
  logic        look_self;
  logic        look_state_load;
  logic        clk_look;
  logic        clk_look_state;
  logic [12:0] look_n;
  logic [10:0] look_base;
  logic [3:0]  look_m;
  logic [2:0]  look_j;
  logic [1:0]  look_region;
  logic [14:0] look_pos;
  logic [12:0] look_t;

  assign look_self = beat_valid & beat_first & look_valid & ~look_ready;
  assign lu_tag = look_self ? beat_tag : head[5:2];
  assign lu_held_n = look_n;
  assign lu_held_pos = look_pos;

  // The entry is taken with the beat. A start state that is not ready then
  // is taken when the search of the held N and s ends, whatever the host
  // writes meanwhile. If a write cancels the commit before its search
  // begins, no result can come, and the beat is released as an invalid
  // entry. The clear is followed in every cycle.
  assign look_state_load = take | (look_self & lu_result);

  // a first beat with a valid entry holds that entry's clear region
  assign hold_valid = beat_valid & beat_first & look_valid;
  assign hold_tag   = beat_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_ready <= 1'b0;
      look_busy <= 1'b0;
    end else begin
      if (take) begin
        look_valid <= lu_valid;
        look_ready <= lu_ready;
      end else if (look_self) begin
        look_valid <= lu_result | lu_computing;
        look_ready <= lu_result;
      end
      look_busy <= clear_busy[take ? head[5:2] : beat_tag];
    end
  end

  harq_clock_gate u_look_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_look)
  );

  harq_clock_gate u_look_state_gate (
    .clk         (clk),
    .enable      (look_state_load),
    .test_enable (scan_en),
    .gated_clk   (clk_look_state)
  );

  always_ff @(posedge clk_look) begin
    look_n <= lu_n;
    look_base <= lu_base;
    look_pos <= lu_pos;
  end

  always_ff @(posedge clk_look_state) begin
    look_m <= lu_m;
    look_j <= lu_j;
    look_region <= lu_region;
    look_t <= lu_t;
  end

  // ------------------------------------------------------------------------
  // Subpacket sequencing
  // ------------------------------------------------------------------------
  logic        advance;
  logic        open;
  logic [3:0]  open_tag;
  logic        open_drop;

  logic        issue_fence;
  logic        issue_data;
  logic        issue_first;
  logic        start;
  logic        close;
  logic        set_orphan;
  logic        set_first_in_packet;
  logic        set_tag_mismatch;
  logic        set_bad_descriptor;
  logic        first_blocked;

  assign first_blocked = look_valid & (~look_ready | look_busy);

  always_comb begin
    consume = 1'b0;
    issue_fence = 1'b0;
    issue_data = 1'b0;
    issue_first = 1'b0;
    start = 1'b0;
    close = 1'b0;
    set_orphan = 1'b0;
    set_first_in_packet = 1'b0;
    set_tag_mismatch = 1'b0;
    set_bad_descriptor = 1'b0;

    // A last beat carries the fence of its subpacket. A dropped subpacket
    // and one cut short by a first beat issue a fence without data.
    if (advance) begin
      if (beat_valid & beat_first & open) begin
        issue_fence = 1'b1;
        close = 1'b1;
        set_first_in_packet = 1'b1;
      end else if (beat_valid & beat_first & ~first_blocked) begin
        consume = 1'b1;
        start = 1'b1;
        issue_fence = beat_last;
        issue_data = look_valid;
        issue_first = look_valid;
        set_bad_descriptor = ~look_valid;
      end else if (beat_valid & ~beat_first & ~open) begin
        consume = 1'b1;
        set_orphan = 1'b1;
      end else if (beat_valid & ~beat_first) begin
        consume = 1'b1;
        issue_fence = beat_last;
        issue_data = ~open_drop;
        set_tag_mismatch = (beat_tag != open_tag);
      end
    end
  end

  // an orphan dm_last closes nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_tag <= '0;
      open_drop <= 1'b0;
    end else begin
      if (start) begin
        open_tag <= beat_tag;
        open_drop <= ~look_valid;
      end

      if (close) begin
        open <= 1'b0;
      end else if (start | (consume & open)) begin
        open <= ~beat_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_start <= 1'b0;
      sp_tag <= '0;
      status_set <= '0;
    end else begin
      sp_start <= start;
      sp_tag <= beat_tag;
      status_set <= {set_bad_descriptor, set_tag_mismatch, set_first_in_packet, set_orphan};
    end
  end

  // ------------------------------------------------------------------------
  // Beat pipeline: latch, setup, walk, snapshot, slots, addresses
  // ------------------------------------------------------------------------
  logic [STAGES-1:0] stage_data;
  logic [STAGES-1:0] stage_fence;
  logic [1:0]        stage_first;
  logic [3:0]        stage_tag [STAGES];
  logic [23:0]       stage_llr [STAGES];
  logic              clk_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_data <= '0;
      stage_fence <= '0;
      stage_first <= '0;
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_tag[stage] <= '0;
      end
    end else if (advance) begin
      stage_data <= {stage_data[STAGES-2:0], issue_data};
      stage_fence <= {stage_fence[STAGES-2:0], issue_fence};
      stage_first <= {stage_first[0], issue_first};
      stage_tag[0] <= start ? beat_tag : open_tag;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_tag[stage] <= stage_tag[stage-1];
      end
    end
  end

  harq_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_pipe)
  );

  always_ff @(posedge clk_pipe) begin
    stage_llr[0] <= beat_llr;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_llr[stage] <= stage_llr[stage-1];
    end
  end

  logic [59:0] address;

  harq_addr_walker u_walker (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (advance),
    .load        (issue_first),
    .load_n      (look_n),
    .load_base   (look_base),
    .load_m      (look_m),
    .load_j      (look_j),
    .load_region (look_region),
    .load_pos    (look_pos),
    .load_t      (look_t),
    .setup_first (stage_first[1]),
    .walk_data   (stage_data[2]),
    .address     (address)
  );

  // ------------------------------------------------------------------------
  // Output register: word, group, byte and lane of each entry
  // ------------------------------------------------------------------------
  logic out_valid;
  logic out_data;
  logic out_fence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 1'b0;
      out_fence <= 1'b0;
      gen_tag <= '0;
    end else if (advance) begin
      out_valid <= stage_data[STAGES-1] | stage_fence[STAGES-1];
      out_data <= stage_data[STAGES-1];
      out_fence <= stage_fence[STAGES-1];
      gen_tag <= stage_tag[STAGES-1];
    end
  end

  always_ff @(posedge clk_pipe) begin
    for (int entry = 0; entry < 4; entry++) begin
      logic [14:0] llr_address;
      logic [10:0] word;
      logic [1:0]  hash;
      llr_address = address[15*entry +: 15];
      word = llr_address[14:4];
      hash = word[1:0] ^ word[3:2] ^ word[5:4] ^ word[7:6] ^ word[9:8] ^ {1'b0, word[10]};
      gen_lane[2*entry +: 2] <= llr_address[3:2] ^ hash;
      gen_row[9*entry +: 9] <= word[10:2];
      gen_macro[2*entry +: 2] <= word[1:0];
      gen_byte[2*entry +: 2] <= llr_address[1:0];
    end
    gen_llr <= stage_llr[STAGES-1];
  end

  // a fence is held back while the fence tracker is full
  assign gen_valid = out_valid & ~(out_fence & fence_full);
  assign gen_fence = out_fence;
  assign gen_ent_valid = {4{out_data}};
  assign advance = ~out_valid | (gen_valid & gen_ready);

endmodule
