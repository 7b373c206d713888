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

  logic [STAGES:0] stage;

  assign stage[0] = 1'b1;

  // assert at once, release after STAGES edges
  for (genvar index = 1; index <= STAGES; index++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage[index] <= 1'b0;
      end else begin
        stage[index] <= stage[index-1];
      end
    end
  end

  // shift must not reset the chains it runs through, so test mode takes the pin as it is
  assign rst_n_out = scan_mode ? rst_n_in : stage[STAGES];

endmodule
