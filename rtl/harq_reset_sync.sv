// ============================================================================
// harq_reset_sync.sv : reset release synchronizer with scan bypass
// ============================================================================
module harq_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // assert at once, release after STAGES edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= (stage << 1) | STAGES'(1);
    end
  end

  // shift must not reset the chains it runs through, so test mode takes the pin as it is
  assign rst_n_out = scan_mode ? rst_n_in : stage[STAGES-1];

endmodule
