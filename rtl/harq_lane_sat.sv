// ============================================================================
// harq_lane_sat.sv : saturated add counter and its register
// ============================================================================
module harq_lane_sat (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  saturated,

  // register bus
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_hit
);

  localparam logic [7:0] LANE_SAT_ADDR = 8'h00;

  // --------------------------------------------------------------------------
  // Counter
  // --------------------------------------------------------------------------
  logic        select;
  logic        clear;
  logic [2:0]  increment;
  logic [16:0] sum;
  logic [15:0] count;
  logic        count_clk;

  assign select    = reg_req & (reg_addr == LANE_SAT_ADDR);
  assign clear     = select & reg_write;
  assign increment = {2'b00, saturated[0]} + {2'b00, saturated[1]} + {2'b00, saturated[2]} + {2'b00, saturated[3]};
  assign sum       = {1'b0, count} + {14'd0, increment};

  // The gate stays open during reset so that the count also clears at a
  // clock edge, as for the descriptor fields.
  harq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear | (increment != 3'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // a write clears whatever was counted in the same cycle
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_hit   <= 1'b0;
    end else begin
      reg_rdata <= (select & ~reg_write) ? count : 16'h0000;
      reg_hit   <= select;
    end
  end

endmodule
