// ============================================================================
// harq_lane_readout.sv : read link registers and macro output select
// ============================================================================
module harq_lane_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // read link pins
  input  logic         rq_valid,
  input  logic [8:0]   rq_row,
  input  logic [1:0]   rq_macro,
  output logic         rs_valid,
  output logic [31:0]  rs_data,

  // macros, slice m = macro m
  output logic [3:0]   read_request,
  output logic [8:0]   read_row,
  input  logic [3:0]   read_redirect,
  input  logic [127:0] dout_b,
  input  logic [127:0] dout_a
);

  // --------------------------------------------------------------------------
  // R1 request register
  // --------------------------------------------------------------------------
  logic       r1_valid;
  logic [1:0] r1_macro;

  // r1_valid reaches the macros' port-B enables through gates only, so it
  // takes the reset at D, timed as a setup path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= rq_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= rq_row;
    r1_macro <= rq_macro;
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_request
    assign read_request[macro] = r1_valid & (r1_macro == 2'(macro));
  end

  // --------------------------------------------------------------------------
  // R2 and R3 select tracking
  // --------------------------------------------------------------------------
  logic       r2_valid;
  logic       r2_from_a;
  logic [1:0] r2_macro;
  logic       r3_valid;
  logic       r3_from_a;
  logic [1:0] r3_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_from_a <= read_redirect[r1_macro];
    r2_macro  <= r1_macro;
    r3_from_a <= r2_from_a;
    r3_macro  <= r2_macro;
  end

  // --------------------------------------------------------------------------
  // R4 output register
  // --------------------------------------------------------------------------
  logic [31:0] selected;
  logic        output_clk;

  assign selected = r3_from_a ? dout_a[32*r3_macro +: 32] : dout_b[32*r3_macro +: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= r3_valid;
    end
  end

  harq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (r3_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rs_data <= selected;
  end

endmodule
