// ============================================================================
// harq_reset_sync.sv : reset release synchronizer with scan bypass
// ============================================================================
module harq_reset_sync #(
  parameter int STAGES         = 2,
  parameter bit CLOCKED_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  if (CLOCKED_ASSERT) begin : g_clocked
    // Assertion is sampled like the release, so every flop behind the output
    // changes at clk edges only. The pin must stay low across a clk edge.
    always_ff @(posedge clk) begin
      stage <= (stage << 1) | STAGES'(rst_n_in);
    end
  end else begin : g_immediate
    // assert at once, release after STAGES edges
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage <= '0;
      end else begin
        stage <= (stage << 1) | STAGES'(1);
      end
    end
  end

  // shift must not reset the chains it runs through, so test mode takes the pin as it is
  assign rst_n_out = scan_mode ? rst_n_in : stage[STAGES-1];

endmodule
