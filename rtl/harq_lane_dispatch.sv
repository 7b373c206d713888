// ============================================================================
// harq_lane_dispatch.sv : per-macro operation queues and fence tracking
// ============================================================================
module harq_lane_dispatch #(
  parameter int EPOCH_WIDTH = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // link buffer head
  input  logic                     link_valid,
  input  logic [8:0]               link_row,
  input  logic [1:0]               link_macro,
  input  logic [1:0]               link_byte,
  input  logic [5:0]               link_llr,
  input  logic                     link_fence,
  output logic                     link_pop,

  // queue heads, slice m = macro m
  output logic [3:0]               fifo_valid,
  output logic [35:0]              fifo_row,
  output logic [7:0]               fifo_byte,
  output logic [23:0]              fifo_llr,
  output logic [4*EPOCH_WIDTH-1:0] fifo_epoch,
  input  logic [3:0]               fifo_pop,

  // pipelines
  input  logic [3:0]               pipe_busy,
  input  logic [4*EPOCH_WIDTH-1:0] pipe_epoch,

  output logic                     fence_done
);

  localparam int DEPTH       = 4;
  localparam int ENTRY_WIDTH = 9 + 2 + 6 + EPOCH_WIDTH;

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------
  // A fence follows the add of its own entry, and a fence entry with LLR 0
  // adds nothing, so a fence alone takes no queue entry. Every operation
  // carries the number of fences dispatched before it (its epoch), so a
  // fence is passed by a macro once no older operation of that macro is
  // left in its queue or pipeline.
  logic [3:0]             fifo_full;
  logic [3:0]             fifo_push;
  logic                   link_add;
  logic [EPOCH_WIDTH-1:0] fence_count;
  logic [ENTRY_WIDTH-1:0] push_entry;

  // A fence alone carries macro 0 and waits for its room, which costs less
  // than a zero test on the pop.
  assign link_add   = ~link_fence | (link_llr != 6'd0);
  assign link_pop   = link_valid & ~fifo_full[link_macro];
  assign push_entry = {link_row, link_byte, link_llr, fence_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence_count <= '0;
    end else if (link_pop & link_fence) begin
      fence_count <= fence_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Macro queues
  // --------------------------------------------------------------------------
  logic [4*EPOCH_WIDTH-1:0] passed;

  for (genvar macro = 0; macro < 4; macro++) begin : g_queue
    logic [ENTRY_WIDTH-1:0] entry [DEPTH];
    logic [DEPTH-1:0]       entry_clk;
    logic [1:0]             write_pointer;
    logic [1:0]             read_pointer;
    logic [2:0]             count;
    logic [ENTRY_WIDTH-1:0] head;

    assign fifo_push[macro] = link_pop & link_add & (link_macro == 2'(macro));
    assign fifo_full[macro] = (count == 3'(DEPTH));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        if (fifo_push[macro]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (fifo_pop[macro]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count <= count + {2'b00, fifo_push[macro]} - {2'b00, fifo_pop[macro]};
      end
    end

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      harq_clock_gate u_gate (
        .clk         (clk),
        .enable      (fifo_push[macro] & (write_pointer == 2'(index))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[index])
      );

      logic [ENTRY_WIDTH-1:0] stored;

      always_ff @(posedge entry_clk[index]) begin
        stored <= push_entry;
      end

      assign entry[index] = stored;
    end

    assign head = entry[read_pointer];

    assign fifo_valid[macro]                              = (count != 3'd0);
    assign fifo_row[9*macro +: 9]                         = head[ENTRY_WIDTH-1 -: 9];
    assign fifo_byte[2*macro +: 2]                        = head[EPOCH_WIDTH+6 +: 2];
    assign fifo_llr[6*macro +: 6]                         = head[EPOCH_WIDTH +: 6];
    assign fifo_epoch[EPOCH_WIDTH*macro +: EPOCH_WIDTH]   = head[EPOCH_WIDTH-1:0];

    // fences passed by this macro
    always_comb begin
      if (pipe_busy[macro]) begin
        passed[EPOCH_WIDTH*macro +: EPOCH_WIDTH] = pipe_epoch[EPOCH_WIDTH*macro +: EPOCH_WIDTH];
      end else if (fifo_valid[macro]) begin
        passed[EPOCH_WIDTH*macro +: EPOCH_WIDTH] = head[EPOCH_WIDTH-1:0];
      end else begin
        passed[EPOCH_WIDTH*macro +: EPOCH_WIDTH] = fence_count;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fence completion
  // --------------------------------------------------------------------------
  // Fences are acknowledged one per cycle in order. The epoch counters wrap,
  // which is safe while fewer than 2**EPOCH_WIDTH fences are outstanding.
  logic [EPOCH_WIDTH-1:0] done_count;
  logic [3:0]             macro_ahead;
  logic                   next_done;

  for (genvar macro = 0; macro < 4; macro++) begin : g_ahead
    assign macro_ahead[macro] = (passed[EPOCH_WIDTH*macro +: EPOCH_WIDTH] != done_count);
  end

  assign next_done = &macro_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= '0;
      fence_done <= 1'b0;
    end else begin
      done_count <= done_count + {{(EPOCH_WIDTH-1){1'b0}}, next_done};
      fence_done <= next_done;
    end
  end

endmodule
