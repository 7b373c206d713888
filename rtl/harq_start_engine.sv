// ============================================================================
// harq_start_engine.sv : generator start state for a descriptor offset
// ============================================================================
module harq_start_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [12:0] start_n,
  input  logic [14:0] start_s,
  output logic        busy,
  output logic        done,
  output logic [3:0]  state_m,
  output logic [2:0]  state_j,
  output logic [1:0]  state_region,
  output logic [12:0] state_t,
  output logic [12:0] run_n,
  output logic [14:0] run_s
);

  // bit reversal of a row index
  function automatic logic [9:0] reverse_row(input logic [9:0] row_in);
    for (int k = 0; k < 10; k++) begin
      reverse_row[k] = row_in[9-k];
    end
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    SIZE,
    SPLIT,
    SCALE,
    FILL,
    COARSE,
    FINE,
    FINISH
  } step_t;

  step_t step;

  logic        clk_work;
  logic [12:0] size;
  logic [14:0] offset;
  logic [14:0] size_triple;
  logic [3:0]  order;
  logic [2:0]  columns_m1;
  logic [10:0] limit;
  logic [1:0]  region;
  logic [12:0] remaining;
  logic [9:0]  scan_row;
  logic [9:0]  row;
  logic [7:0]  chunk_count;
  logic [15:0] chunk_flags;
  logic [15:0] fine_flags;
  logic [3:0]  row_count;
  logic [2:0]  column;

  logic [3:0]  msb;
  logic [2:0]  quotient;
  logic        fraction;
  logic [12:0] low_mask;
  logic [12:0] limit_raw;
  logic [15:0] scan_flags;
  logic [4:0]  scan_pruned;
  logic [3:0]  columns;
  logic        chunk_pass;
  logic        row_pass;

  // step sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
    end else begin
      unique case (step)
        IDLE: begin
          if (start) begin
            step <= SIZE;
          end
        end
        SIZE:    step <= SPLIT;
        SPLIT:   step <= SCALE;
        SCALE:   step <= FILL;
        FILL:    step <= COARSE;
        COARSE: begin
          if (!chunk_pass) begin
            step <= FINE;
          end
        end
        FINE: begin
          if (!row_pass) begin
            step <= FINISH;
          end
        end
        FINISH:  step <= IDLE;
      endcase
    end
  end

  assign busy = (step != IDLE);
  assign done = (step == FINISH);

  harq_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (clk_work)
  );

  // registers loaded in fixed steps
  logic clk_start;
  logic clk_size;
  logic clk_scale;
  logic clk_chunk;

  harq_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start & ~busy),
    .test_enable (scan_en),
    .gated_clk   (clk_start)
  );

  harq_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (step == SIZE),
    .test_enable (scan_en),
    .gated_clk   (clk_size)
  );

  harq_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (step == SCALE),
    .test_enable (scan_en),
    .gated_clk   (clk_scale)
  );

  harq_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (step == FILL || step == COARSE),
    .test_enable (scan_en),
    .gated_clk   (clk_chunk)
  );

  // size class
  always_comb begin
    msb = 4'd7;
    for (int bit_index = 8; bit_index <= 12; bit_index++) begin
      if (size[bit_index]) begin
        msb = 4'(bit_index);
      end
    end
  end

  assign low_mask = ~(13'h1fff << order);
  assign quotient = 3'(size >> order);
  assign fraction = |(size & low_mask);
  assign limit_raw = size - (13'(columns_m1) << order);

  assign columns = {1'b0, columns_m1} + 4'd1;

  // pruning flags of sixteen rows
  // The rows of a chunk differ only in the top four bits of their reversal,
  // so the low six bits are compared once for all of them.
  logic [9:0] chunk_reversed;
  logic       low_reached;

  assign chunk_reversed = reverse_row({scan_row[9:4], 4'd0});
  assign low_reached    = chunk_reversed[5:0] >= limit[5:0];

  always_comb begin
    for (int offset_row = 0; offset_row < 16; offset_row++) begin
      logic [9:0] reversed;
      reversed = reverse_row({6'd0, 4'(offset_row)});
      scan_flags[offset_row] = ({1'b0, reversed[9:6]} > limit[10:6])
                             | (({1'b0, reversed[9:6]} == limit[10:6]) & low_reached);
    end
  end

  // The top bits take every value once over the chunk, so the rows above
  // the limit's top bits all prune and the one equal to them prunes on the
  // low compare.
  assign scan_pruned = limit[10] ? 5'd0 : 5'd15 - 5'(limit[9:6]) + 5'(low_reached);

  assign chunk_pass = (remaining >= 13'(chunk_count));
  assign row_pass = (remaining >= 13'(row_count));

  always_ff @(posedge clk_start) begin
    size <= start_n;
    offset <= start_s;
  end

  always_ff @(posedge clk_size) begin
    order <= msb - 4'd2;
    size_triple <= 15'(size) + 15'({size, 1'b0});
  end

  always_ff @(posedge clk_scale) begin
    limit <= 11'(limit_raw << (4'd10 - order));
  end

  always_ff @(posedge clk_chunk) begin
    chunk_count <= {columns, 4'd0} - 8'(scan_pruned);
    chunk_flags <= scan_flags;
  end

  // The search counts in-range values (J per row, J-1 in a pruned row) over
  // chunks of sixteen rows until the chunk holding value i, then walks that
  // chunk row by row. The flags of the next chunk are computed one cycle
  // ahead. At most 64 chunks and 16 rows are visited, so a search ends at
  // most 86 cycles after its descriptor is marked pending.
  always_ff @(posedge clk_work) begin
    unique case (step)
      SPLIT: begin
        columns_m1 <= quotient + 3'(fraction) - 3'd1;
        if (offset < 15'(size)) begin
          region <= 2'd0;
          remaining <= offset[12:0];
        end else if (offset < size_triple) begin
          region <= 2'd1;
          remaining <= 13'((offset - 15'(size)) >> 1);
        end else begin
          region <= 2'd2;
          remaining <= 13'((offset - size_triple) >> 1);
        end
      end

      SCALE: begin
        scan_row <= '0;
      end

      FILL: begin
        scan_row <= scan_row + 10'd16;
        row <= '0;
      end

      COARSE: begin
        scan_row <= scan_row + 10'd16;
        fine_flags <= chunk_flags;
        row_count <= columns - 4'(chunk_flags[0]);
        if (chunk_pass) begin
          remaining <= remaining - 13'(chunk_count);
          row <= row + 10'd16;
        end
      end

      FINE: begin
        if (row_pass) begin
          remaining <= remaining - 13'(row_count);
          row <= row + 10'd1;
          fine_flags <= fine_flags >> 1;
          row_count <= columns - 4'(fine_flags[1]);
        end else begin
          column <= remaining[2:0];
        end
      end

      default: begin
      end
    endcase
  end

  // J runs from 4 to 8, so J-1 is given; t is packed as {t / J, t mod J}
  assign state_m = order;
  assign state_j = columns_m1;
  assign state_region = region;
  assign state_t = {row, column};

  // inputs of the current or last search
  assign run_n = size;
  assign run_s = offset;

endmodule
