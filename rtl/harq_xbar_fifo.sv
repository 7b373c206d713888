// ============================================================================
// harq_xbar_fifo.sv : crossbar lane FIFO and credited write link
// ============================================================================
module harq_xbar_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // entries of this cycle, entry j in slice j
  input  logic [2:0]  push_count,
  input  logic [79:0] push_entry,
  output logic        room,

  // write link
  output logic        xb_valid,
  output logic [8:0]  xb_row,
  output logic [1:0]  xb_macro,
  output logic [1:0]  xb_byte,
  output logic [5:0]  xb_llr,
  output logic        xb_fence,
  input  logic        xb_credit
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int FILL_WIDTH    = $clog2(DEPTH + 1);
  localparam int SPAN_WIDTH    = POINTER_WIDTH + 1;

  localparam logic [SPAN_WIDTH-1:0] DEPTH_SPAN = SPAN_WIDTH'(DEPTH);
  localparam logic [FILL_WIDTH-1:0] FILL_LIMIT = FILL_WIDTH'(DEPTH - 4);
  localparam logic [3:0]            CREDITS    = 4'd8;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [SPAN_WIDTH-1:0]    write_sum;
  logic [SPAN_WIDTH-1:0]    read_sum;
  logic [FILL_WIDTH-1:0]    fill;
  logic [FILL_WIDTH-1:0]    occupancy;
  logic [FILL_WIDTH-1:0]    occupancy_next;
  logic [FILL_WIDTH-1:0]    occupancy_kept;
  logic [4:0]               fits;
  logic [2:0]               staged_count;
  logic [79:0]              staged_entry;
  logic                     stage_clk;
  logic [3:0]               credits;
  logic                     credit_return;
  logic                     pop;
  logic [19:0]              storage [DEPTH];
  logic [19:0]              head;
  logic                     link_clk;

  // input stage
  // The beat is registered here, beside the storage, because the four FIFOs
  // stand under their lanes, far from the address generator. Staged entries
  // count as occupied, so the stage costs no depth.
  harq_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (push_count != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_entry <= push_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_count <= 3'd0;
    end else begin
      staged_count <= push_count;
    end
  end

  // storage, one gated entry per slot
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    localparam logic [SPAN_WIDTH-1:0] SLOT_SPAN = SPAN_WIDTH'(slot);

    logic [SPAN_WIDTH-1:0] distance;
    logic                  write_enable;
    logic                  slot_clk;
    logic [19:0]           entry;

    assign distance = (SLOT_SPAN >= {1'b0, write_pointer}) ? SLOT_SPAN - {1'b0, write_pointer}
                                                            : SLOT_SPAN + DEPTH_SPAN - {1'b0, write_pointer};
    assign write_enable = distance < SPAN_WIDTH'(staged_count);

    harq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= staged_entry[20*distance[1:0] +: 20];
    end

    assign storage[slot] = entry;
  end

  // pointers, fill and occupancy
  assign write_sum      = {1'b0, write_pointer} + SPAN_WIDTH'(staged_count);
  assign read_sum       = {1'b0, read_pointer} + SPAN_WIDTH'(1);
  assign occupancy_kept = occupancy - FILL_WIDTH'(pop);
  assign occupancy_next = occupancy_kept + FILL_WIDTH'(push_count);

  // room for each possible count, so the count only selects
  for (genvar count = 0; count < 5; count++) begin : g_fits
    assign fits[count] = {1'b0, occupancy_kept} + (FILL_WIDTH + 1)'(count) <= (FILL_WIDTH + 1)'(FILL_LIMIT);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      occupancy     <= '0;
      room          <= 1'b0;
    end else begin
      write_pointer <= POINTER_WIDTH'((write_sum >= DEPTH_SPAN) ? write_sum - DEPTH_SPAN : write_sum);
      if (pop) begin
        read_pointer <= POINTER_WIDTH'((read_sum >= DEPTH_SPAN) ? read_sum - DEPTH_SPAN : read_sum);
      end
      fill      <= fill + FILL_WIDTH'(staged_count) - FILL_WIDTH'(pop);
      occupancy <= occupancy_next;
      room      <= fits[push_count];
    end
  end

  // credits
  assign pop = (fill != '0) & (credits != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= CREDITS;
    end else begin
      credit_return <= xb_credit;
      credits       <= credits + {3'd0, credit_return} - {3'd0, pop};
    end
  end

  // link output registers
  assign head = storage[read_pointer];

  harq_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xb_valid <= 1'b0;
    end else begin
      xb_valid <= pop;
    end
  end

  always_ff @(posedge link_clk) begin
    xb_row   <= head[19:11];
    xb_macro <= head[10:9];
    xb_byte  <= head[8:7];
    xb_llr   <= head[6:1];
    xb_fence <= head[0];
  end

endmodule
