// ============================================================================
// harq_addr_walker.sv : deinterleave address pipeline, four addresses per beat
// ============================================================================
module harq_addr_walker (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,

  // descriptor latch, first beat entering the pipeline
  input  logic        load,
  input  logic [12:0] load_n,
  input  logic [10:0] load_base,
  input  logic [3:0]  load_m,
  input  logic [2:0]  load_j,
  input  logic [1:0]  load_region,
  input  logic [14:0] load_pos,
  input  logic [12:0] load_t,

  // first beat entering the walk stage, beat in the walk stage
  input  logic        setup_first,
  input  logic        walk_data,

  output logic [59:0] address
);

  // bit reversal of a row index
  function automatic logic [9:0] reverse_row(input logic [9:0] row_in);
    for (int k = 0; k < 10; k++) begin
      reverse_row[k] = row_in[9-k];
    end
  endfunction

  // ------------------------------------------------------------------------
  // Descriptor latch
  // ------------------------------------------------------------------------
  logic        clk_load;
  logic [12:0] latch_n;
  logic [10:0] latch_base;
  logic [3:0]  latch_m;
  logic [2:0]  latch_j;
  logic [1:0]  latch_region;
  logic [14:0] latch_pos;
  logic [9:0]  latch_row;
  logic [2:0]  latch_column;

  harq_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (clk_load)
  );

  always_ff @(posedge clk_load) begin
    latch_n <= load_n;
    latch_base <= load_base;
    latch_m <= load_m;
    latch_j <= load_j;
    latch_region <= load_region;
    latch_pos <= load_pos;
    latch_row <= load_t[12:3];
    latch_column <= load_t[2:0];
  end

  // ------------------------------------------------------------------------
  // Setup: pruning limit, region ends and subblock bases
  // ------------------------------------------------------------------------
  logic        clk_pipe;

  harq_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_pipe)
  );

  logic [12:0] setup_n;
  logic [3:0]  setup_m;
  logic [2:0]  setup_j;
  logic [1:0]  setup_region;
  logic [14:0] setup_pos;
  logic [9:0]  setup_row;
  logic [2:0]  setup_column;
  logic [12:0] setup_limit;
  logic [14:0] setup_triple;
  logic [14:0] setup_five;
  logic [14:0] setup_base0;
  logic [14:0] setup_base1;
  logic [14:0] setup_base2;
  logic [14:0] setup_base4;

  logic [14:0] origin;

  assign origin = {latch_base, 4'b0000};

  always_ff @(posedge clk_pipe) begin
    setup_n <= latch_n;
    setup_m <= latch_m;
    setup_j <= latch_j;
    setup_region <= latch_region;
    setup_pos <= latch_pos;
    setup_row <= latch_row;
    setup_column <= latch_column;
    setup_limit <= latch_n - (13'(latch_j) << latch_m);
    setup_triple <= 15'(latch_n) + {1'b0, latch_n, 1'b0};
    setup_five <= 15'(latch_n) + {latch_n, 2'b00};
    setup_base0 <= origin;
    setup_base1 <= origin + 15'(latch_n);
    setup_base2 <= origin + {1'b0, latch_n, 1'b0};
    setup_base4 <= origin + {latch_n, 2'b00};
  end

  // ------------------------------------------------------------------------
  // Walk: row, column and region of the next beat
  // ------------------------------------------------------------------------
  // The first beat loads this stage on its way in from setup, so the walk
  // loop reads only its own registers.
  logic        clk_walk;
  logic [10:0] walk_limit;
  logic [3:0]  walk_m;
  logic [2:0]  walk_j;
  logic [10:0] walk_u_beats;
  logic [11:0] walk_v_beats;
  logic        walk_region_flag;
  logic [14:0] walk_base0;
  logic [14:0] walk_base1;
  logic [14:0] walk_base2;
  logic [14:0] walk_base3;
  logic [14:0] walk_base4;
  logic [1:0]  walk_region;
  logic        walk_pair;
  logic        walk_last;
  logic [9:0]  walk_row;
  logic [9:0]  walk_row2;
  logic [9:0]  walk_row3;
  logic [2:0]  walk_column;
  logic [1:0]  walk_flags;
  logic [11:0] walk_beats;

  logic        clk_first;

  harq_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (advance & (setup_first | walk_data)),
    .test_enable (scan_en),
    .gated_clk   (clk_walk)
  );

  harq_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (advance & setup_first),
    .test_enable (scan_en),
    .gated_clk   (clk_first)
  );

  // Row r of column J-1 is pruned when BRO_m(r) >= N - 2^m (J-1). The limit
  // is scaled to ten bits, so one compare against the ten-bit reversal of r
  // serves every m.
  logic [10:0] scaled_limit;
  logic [14:0] region_end;
  logic [9:0]  setup_row1;
  logic [9:0]  reversed_row;
  logic [9:0]  reversed_row1;

  assign scaled_limit = 11'(setup_limit << (4'd10 - setup_m));
  assign setup_row1 = setup_row + 10'd1;
  assign reversed_row = reverse_row(setup_row);
  assign reversed_row1 = reverse_row(setup_row1);

  always_comb begin
    unique case (setup_region)
      2'd0:    region_end = 15'(setup_n);
      2'd1:    region_end = setup_triple;
      default: region_end = setup_five;
    endcase
  end

  // candidates consumed by this beat
  logic [2:0]  gap;
  logic [4:0]  columns;
  logic        skip_first;
  logic        skip_second;
  logic [4:0]  column_sum;
  logic [1:0]  row_step;
  logic [2:0]  column_next;
  logic [9:0]  reversed_row2;
  logic [9:0]  reversed_row3;
  logic        flag_row2;
  logic        flag_row3;

  assign gap = walk_j - walk_column;
  assign columns = 5'(walk_j) + 5'd1;

  // Only column J-1 can be out of range, so at most rows r and r+1 prune
  // inside one beat, and the second only for J = 4 in U.
  assign skip_first = walk_flags[0] & (gap < (walk_pair ? 3'd2 : 3'd4));
  assign skip_second = skip_first & walk_flags[1] & ~walk_pair & (5'(gap) + columns <= 5'd4);
  assign column_sum = 5'(walk_column) + (walk_pair ? 5'd2 : 5'd4) + 5'(skip_first) + 5'(skip_second);

  always_comb begin
    if (column_sum >= {columns[3:0], 1'b0}) begin
      row_step = 2'd2;
      column_next = 3'(column_sum - {columns[3:0], 1'b0});
    end else if (column_sum >= columns) begin
      row_step = 2'd1;
      column_next = 3'(column_sum - columns);
    end else begin
      row_step = 2'd0;
      column_next = column_sum[2:0];
    end
  end

  // rows r+2 and r+3 are held in registers to keep incrementers off the flag path
  assign reversed_row2 = reverse_row(walk_row2);
  assign reversed_row3 = reverse_row(walk_row3);
  assign flag_row2 = ({1'b0, reversed_row2} >= walk_limit);
  assign flag_row3 = ({1'b0, reversed_row3} >= walk_limit);

  // descriptor fields of the walk, loaded by the first beat alone
  always_ff @(posedge clk_first) begin
    walk_limit <= scaled_limit;
    walk_m <= setup_m;
    walk_j <= setup_j;
    walk_u_beats <= setup_n[12:2];
    walk_v_beats <= setup_n[12:1];
    walk_region_flag <= (11'd512 >= scaled_limit);
    walk_base0 <= setup_base0;
    walk_base1 <= setup_base1;
    walk_base2 <= setup_base2;
    walk_base3 <= setup_base1 + {1'b0, setup_n, 1'b0};
    walk_base4 <= setup_base4;
  end

  always_ff @(posedge clk_walk) begin
    if (setup_first) begin
      walk_region <= setup_region;
      walk_pair <= (setup_region != 2'd0);
      walk_last <= (region_end - setup_pos == 15'd4);
      walk_row <= setup_row;
      walk_row2 <= setup_row + 10'd2;
      walk_row3 <= setup_row + 10'd3;
      walk_column <= setup_column;
      walk_flags <= {({1'b0, reversed_row1} >= scaled_limit), ({1'b0, reversed_row} >= scaled_limit)};
      walk_beats <= 12'((region_end - setup_pos) >> 2);
    end else if (walk_last) begin
      // region change at N, 3N and 5N, t restarts at 0
      walk_region <= (walk_region == 2'd2) ? 2'd0 : walk_region + 2'd1;
      walk_pair <= (walk_region != 2'd2);
      walk_last <= 1'b0;
      walk_row <= 10'd0;
      walk_row2 <= 10'd2;
      walk_row3 <= 10'd3;
      walk_column <= 3'd0;
      walk_flags <= {walk_region_flag, 1'b0};
      walk_beats <= (walk_region == 2'd2) ? 12'(walk_u_beats) : walk_v_beats;
    end else begin
      walk_column <= column_next;
      walk_beats <= walk_beats - 12'd1;
      walk_last <= (walk_beats == 12'd2);
      if (row_step == 2'd1) begin
        walk_row <= walk_row + 10'd1;
        walk_row2 <= walk_row3;
        walk_row3 <= walk_row3 + 10'd1;
        walk_flags <= {flag_row2, walk_flags[1]};
      end else if (row_step == 2'd2) begin
        walk_row <= walk_row2;
        walk_row2 <= walk_row3 + 10'd1;
        walk_row3 <= walk_row3 + 10'd2;
        walk_flags <= {flag_row3, flag_row2};
      end
    end
  end

  // beat snapshot
  logic        beat_pair;
  logic [9:0]  beat_row;
  logic [2:0]  beat_column;
  logic [1:0]  beat_flags;
  logic [2:0]  beat_j;
  logic [3:0]  beat_m;
  logic [14:0] beat_even_base;
  logic [14:0] beat_odd_base;

  always_ff @(posedge clk_pipe) begin
    beat_pair <= walk_pair;
    beat_row <= walk_row;
    beat_column <= walk_column;
    beat_flags <= walk_flags;
    beat_j <= walk_j;
    beat_m <= walk_m;
    unique case (walk_region)
      2'd0: begin
        beat_even_base <= walk_base0;
        beat_odd_base <= walk_base0;
      end
      2'd1: begin
        beat_even_base <= walk_base1;
        beat_odd_base <= walk_base2;
      end
      default: begin
        beat_even_base <= walk_base3;
        beat_odd_base <= walk_base4;
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Slots: row and column of each in-range value, two stages
  // ------------------------------------------------------------------------
  logic [4:0]  place_position [4];
  logic [9:0]  place_row;
  logic [9:0]  place_row1;
  logic [9:0]  place_row2;
  logic [4:0]  place_columns;
  logic        place_pair;
  logic [3:0]  place_m;
  logic [14:0] place_even_base;
  logic [14:0] place_odd_base;

  logic [2:0]  beat_gap;
  logic [4:0]  beat_columns;

  assign beat_gap = beat_j - beat_column;
  assign beat_columns = 5'(beat_j) + 5'd1;

  always_ff @(posedge clk_pipe) begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [4:0] candidate;
      candidate = 5'(slot);
      if (beat_flags[0] & (5'(beat_gap) <= candidate)) begin
        candidate = candidate + 5'd1;
      end
      if (beat_flags[1] & (5'(beat_gap) + beat_columns <= candidate)) begin
        candidate = candidate + 5'd1;
      end
      place_position[slot] <= 5'(beat_column) + candidate;
    end
    place_row <= beat_row;
    place_row1 <= beat_row + 10'd1;
    place_row2 <= beat_row + 10'd2;
    place_columns <= beat_columns;
    place_pair <= beat_pair;
    place_m <= beat_m;
    place_even_base <= beat_even_base;
    place_odd_base <= beat_odd_base;
  end

  logic [9:0]  slot_row    [4];
  logic [2:0]  slot_column [4];
  logic        slot_pair;
  logic [3:0]  slot_m;
  logic [14:0] slot_even_base;
  logic [14:0] slot_odd_base;

  always_ff @(posedge clk_pipe) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (place_position[slot] >= {place_columns[3:0], 1'b0}) begin
        slot_row[slot] <= place_row2;
        slot_column[slot] <= 3'(place_position[slot] - {place_columns[3:0], 1'b0});
      end else if (place_position[slot] >= place_columns) begin
        slot_row[slot] <= place_row1;
        slot_column[slot] <= 3'(place_position[slot] - place_columns);
      end else begin
        slot_row[slot] <= place_row;
        slot_column[slot] <= place_position[slot][2:0];
      end
    end
    slot_pair <= place_pair;
    slot_m <= place_m;
    slot_even_base <= place_even_base;
    slot_odd_base <= place_odd_base;
  end

  // ------------------------------------------------------------------------
  // Addresses: base + 2^m * column + BRO_m(row), two stages
  // ------------------------------------------------------------------------
  logic [12:0] value [4];
  logic        value_pair;
  logic [14:0] value_even_base;
  logic [14:0] value_odd_base;

  // The column sits above the ten reversed row bits, so for m up to 10 one
  // right shift of both gives 2^m * column + BRO_m(row).
  always_ff @(posedge clk_pipe) begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [12:0] packed_row;
      packed_row = {slot_column[slot], reverse_row(slot_row[slot])};
      value[slot] <= packed_row >> (4'd10 - slot_m);
    end
    value_pair <= slot_pair;
    value_even_base <= slot_even_base;
    value_odd_base <= slot_odd_base;
  end

  logic [14:0] entry_address [4];

  // V regions: LLR 0 and 2 go to V, LLR 1 and 3 to V' at the same index
  always_ff @(posedge clk_pipe) begin
    if (value_pair) begin
      entry_address[0] <= value_even_base + 15'(value[0]);
      entry_address[1] <= value_odd_base + 15'(value[0]);
      entry_address[2] <= value_even_base + 15'(value[1]);
      entry_address[3] <= value_odd_base + 15'(value[1]);
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        entry_address[slot] <= value_even_base + 15'(value[slot]);
      end
    end
  end

  assign address = {entry_address[3], entry_address[2], entry_address[1], entry_address[0]};

endmodule
