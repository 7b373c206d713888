// ============================================================================
// harq_lane_clear.sv : clear request split per macro and completion
// ============================================================================
module harq_lane_clear (
  input  logic        clk,
  input  logic        rst_n,

  // clear link pins
  input  logic        cl_valid,
  input  logic [10:0] cl_base,
  input  logic [10:0] cl_words,
  input  logic [3:0]  cl_last_mask,
  output logic        cl_done,

  // clear engines, slice m = macro m
  output logic [3:0]  clear_start,
  output logic [35:0] clear_first_row,
  output logic [35:0] clear_last_row,
  output logic [15:0] clear_last_mask,
  input  logic [3:0]  clear_busy
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        request_valid;
  logic [10:0] request_base;
  logic [10:0] request_words;
  logic [3:0]  request_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cl_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_base  <= cl_base;
    request_words <= cl_words;
    request_mask  <= cl_last_mask;
  end

  // --------------------------------------------------------------------------
  // Rows per macro
  // --------------------------------------------------------------------------
  // Word w sits in macro w[1:0], row w[10:2]. A macro owns no word of the
  // clear when its first word would lie beyond the last word.
  logic [10:0] end_word;

  assign end_word = request_base + request_words;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic [1:0]  first_offset;
    logic [1:0]  last_offset;

    assign first_offset = 2'(macro) - request_base[1:0];
    assign last_offset  = end_word[1:0] - 2'(macro);

    assign clear_start[macro]            = request_valid & ({9'd0, first_offset} <= request_words);
    assign clear_first_row[9*macro +: 9] = 9'((request_base + {9'd0, first_offset}) >> 2);
    assign clear_last_row[9*macro +: 9]  = 9'((end_word - {9'd0, last_offset}) >> 2);
    assign clear_last_mask[4*macro +: 4] = (last_offset == 2'd0) ? request_mask : 4'hF;
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------
  // The engines raise busy on the same edge that sets running, so a macro
  // without words of this clear never makes cl_done early or late.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cl_done <= 1'b0;
    end else begin
      cl_done <= running & ~(|clear_busy);
      if (request_valid) begin
        running <= 1'b1;
      end else if (~(|clear_busy)) begin
        running <= 1'b0;
      end
    end
  end

endmodule
