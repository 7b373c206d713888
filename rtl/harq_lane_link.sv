// ============================================================================
// harq_lane_link.sv : write link input register and credit buffer
// ============================================================================
module harq_lane_link (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // write link pins
  input  logic       xb_valid,
  input  logic [8:0] xb_row,
  input  logic [1:0] xb_macro,
  input  logic [1:0] xb_byte,
  input  logic [5:0] xb_llr,
  input  logic       xb_fence,
  output logic       xb_credit,

  // buffer head
  output logic       link_valid,
  output logic [8:0] link_row,
  output logic [1:0] link_macro,
  output logic [1:0] link_byte,
  output logic [5:0] link_llr,
  output logic       link_fence,
  input  logic       link_pop
);

  localparam int DEPTH       = 8;
  localparam int ENTRY_WIDTH = 9 + 2 + 2 + 6 + 1;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                   input_valid;
  logic [ENTRY_WIDTH-1:0] input_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= xb_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_entry <= {xb_row, xb_macro, xb_byte, xb_llr, xb_fence};
  end

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------
  // The top holds one credit per entry, so a write never finds the buffer full.
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0]       entry_clk;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             count;
  logic [ENTRY_WIDTH-1:0] head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (link_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {3'b000, input_valid} - {3'b000, link_pop};
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    harq_clock_gate u_gate (
      .clk         (clk),
      .enable      (input_valid & (write_pointer == 3'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= input_entry;
    end

    assign entry[index] = stored;
  end

  assign head       = entry[read_pointer];
  assign link_valid = (count != 4'd0);
  assign link_row   = head[19:11];
  assign link_macro = head[10:9];
  assign link_byte  = head[8:7];
  assign link_llr   = head[6:1];
  assign link_fence = head[0];

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xb_credit <= 1'b0;
    end else begin
      xb_credit <= link_pop;
    end
  end

endmodule
