// ============================================================================
// harq_rmw.sv : one macro's read-modify-write pipeline and clear engine
// ============================================================================
module harq_rmw #(
  parameter int EPOCH_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // operation queue head
  input  logic                   fifo_valid,
  input  logic [8:0]             fifo_row,
  input  logic [1:0]             fifo_byte,
  input  logic [5:0]             fifo_llr,
  input  logic [EPOCH_WIDTH-1:0] fifo_epoch,
  output logic                   fifo_pop,

  // readout
  input  logic                   read_request,
  input  logic [8:0]             read_row,
  output logic                   read_redirect,
  output logic [31:0]            dout_b,
  output logic [31:0]            dout_a,

  // clear
  input  logic                   clear_start,
  input  logic [8:0]             clear_first_row,
  input  logic [8:0]             clear_last_row,
  input  logic [3:0]             clear_last_mask,
  output logic                   clear_busy,

  // fence and saturation
  output logic                   pipe_busy,
  output logic [EPOCH_WIDTH-1:0] pipe_epoch,
  output logic                   saturated
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                   s1_valid;
  logic [8:0]             s1_row;
  logic [1:0]             s1_byte;
  logic [5:0]             s1_llr;
  logic [EPOCH_WIDTH-1:0] s1_epoch;
  logic                   s1_clk;

  logic                   s2_valid;
  logic                   s2_from_a;
  logic [8:0]             s2_row;
  logic [1:0]             s2_byte;
  logic [5:0]             s2_llr;
  logic [EPOCH_WIDTH-1:0] s2_epoch;

  logic                   s3_valid;
  logic                   s3_from_a;
  logic [8:0]             s3_row;
  logic [1:0]             s3_byte;
  logic [5:0]             s3_llr;
  logic [EPOCH_WIDTH-1:0] s3_epoch;

  logic                   write_valid;
  logic                   write_rmw;
  logic                   write_saturated;
  logic [8:0]             write_row;
  logic [1:0]             write_byte;
  logic [7:0]             write_value;
  logic [3:0]             write_mask;
  logic [EPOCH_WIDTH-1:0] write_epoch;

  logic                   w1_valid;
  logic [8:0]             w1_row;
  logic [1:0]             w1_byte;
  logic [7:0]             w1_value;
  logic                   w1_clk;

  logic                   w2_valid;
  logic [8:0]             w2_row;
  logic [1:0]             w2_byte;
  logic [7:0]             w2_value;
  logic                   w2_clk;

  logic                   read_port_b;
  logic                   s1_redirect;
  logic                   s1_advance;
  logic                   port_b_enable;
  logic [8:0]             port_b_row;
  logic [31:0]            port_b_data;
  logic [31:0]            port_a_data;
  logic                   port_b_pending;
  logic                   port_a_pending;
  logic                   dout_b_clk;
  logic                   dout_a_clk;

  logic [31:0]            s3_word;
  logic [7:0]             s3_stored;
  logic                   match_s4;
  logic                   match_w1;
  logic                   match_w2;
  logic [7:0]             s3_old;
  logic signed [8:0]      s3_sum;
  logic [7:0]             s3_new;
  logic                   s3_clamped;

  logic [8:0]             clear_row;
  logic [8:0]             clear_end_row;
  logic [3:0]             clear_end_mask;
  logic [3:0]             clear_mask;
  logic                   clear_step;
  logic                   clear_clk;

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------
  // Port A writes every word as a write-through, so a port-B reader of the
  // row being written takes the merged word from DOUT_A instead: the macro
  // leaves a read and a write of one row at the same edge undefined.
  assign read_redirect = read_request & write_valid & (write_row == read_row);
  assign read_port_b   = read_request & ~read_redirect;
  assign s1_redirect   = write_valid & (write_row == s1_row);

  // The readout has priority on port B and S1 holds for that cycle. Later
  // stages never hold, because a macro access in flight cannot be stopped.
  assign s1_advance    = s1_valid & ~read_port_b;
  assign fifo_pop      = fifo_valid & (~s1_valid | s1_advance);

  assign port_b_enable = read_port_b | (s1_advance & ~s1_redirect);
  assign port_b_row    = read_port_b ? read_row : s1_row;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  harq_sram u_sram (
    .clk        (clk),
    .rd_en      (port_b_enable),
    .rd_addr    (port_b_row),
    .rd_data    (port_b_data),
    .wr_en      (write_valid),
    .wr_read    (1'b1),
    .wr_addr    (write_row),
    .wr_data    ({4{write_value}}),
    .wr_byte_en (write_mask),
    .wr_rd_data (port_a_data)
  );

  // --------------------------------------------------------------------------
  // S1 operation register
  // --------------------------------------------------------------------------
  // s1_valid and write_valid reach the macro enables through gates only, so
  // they take the reset at D: its assertion is then timed to the macro pins
  // as a setup path, which a clear pin's arc is not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (fifo_pop) begin
      s1_valid <= 1'b1;
    end else if (s1_advance) begin
      s1_valid <= 1'b0;
    end
  end

  harq_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_row   <= fifo_row;
    s1_byte  <= fifo_byte;
    s1_llr   <= fifo_llr;
    s1_epoch <= fifo_epoch;
  end

  // --------------------------------------------------------------------------
  // S2 macro access
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid       <= 1'b0;
      port_b_pending <= 1'b0;
      port_a_pending <= 1'b0;
    end else begin
      s2_valid       <= s1_advance;
      port_b_pending <= port_b_enable;
      port_a_pending <= read_redirect | (s1_advance & s1_redirect);
    end
  end

  always_ff @(posedge clk) begin
    s2_from_a <= s1_redirect;
    s2_row    <= s1_row;
    s2_byte   <= s1_byte;
    s2_llr    <= s1_llr;
    s2_epoch  <= s1_epoch;
  end

  // --------------------------------------------------------------------------
  // DOUT registers
  // --------------------------------------------------------------------------
  // Nothing may sit between the macro outputs and these flops: the
  // clock-to-DOUT time leaves only the flop's own setup in the cycle.
  harq_clock_gate u_dout_b_gate (
    .clk         (clk),
    .enable      (port_b_pending),
    .test_enable (scan_en),
    .gated_clk   (dout_b_clk)
  );

  harq_clock_gate u_dout_a_gate (
    .clk         (clk),
    .enable      (port_a_pending),
    .test_enable (scan_en),
    .gated_clk   (dout_a_clk)
  );

  always_ff @(posedge dout_b_clk) begin
    dout_b <= port_b_data;
  end

  always_ff @(posedge dout_a_clk) begin
    dout_a <= port_a_data;
  end

  // --------------------------------------------------------------------------
  // S3 add and saturate
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_from_a <= s2_from_a;
    s3_row    <= s2_row;
    s3_byte   <= s2_byte;
    s3_llr    <= s2_llr;
    s3_epoch  <= s2_epoch;
  end

  assign s3_word   = s3_from_a ? dout_a : dout_b;
  assign s3_stored = s3_word[8*s3_byte +: 8];

  // Newest write first. A W2 match was written at the edge of this
  // operation's read, which then came through DOUT_A with the same byte.
  assign match_s4 = write_valid & write_rmw & (write_row == s3_row) & (write_byte == s3_byte);
  assign match_w1 = w1_valid & (w1_row == s3_row) & (w1_byte == s3_byte);
  assign match_w2 = w2_valid & (w2_row == s3_row) & (w2_byte == s3_byte);

  always_comb begin
    if (match_s4) begin
      s3_old = write_value;
    end else if (match_w1) begin
      s3_old = w1_value;
    end else if (match_w2) begin
      s3_old = w2_value;
    end else begin
      s3_old = s3_stored;
    end
  end

  assign s3_sum = $signed({s3_old[7], s3_old}) + $signed({{3{s3_llr[5]}}, s3_llr});

  always_comb begin
    if (s3_sum > 9'sd127) begin
      s3_new     = 8'h7F;
      s3_clamped = 1'b1;
    end else if (s3_sum < -9'sd127) begin
      s3_new     = 8'h81;
      s3_clamped = 1'b1;
    end else begin
      s3_new     = s3_sum[7:0];
      s3_clamped = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Clear engine
  // --------------------------------------------------------------------------
  // The clear takes port A only in cycles that S3 leaves free.
  assign clear_mask = (clear_row == clear_end_row) ? clear_end_mask : 4'hF;
  assign clear_step = clear_busy & ~s3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end else if (clear_step & (clear_row == clear_end_row)) begin
      clear_busy <= 1'b0;
    end
  end

  harq_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_start | clear_step),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (clear_start) begin
      clear_row      <= clear_first_row;
      clear_end_row  <= clear_last_row;
      clear_end_mask <= clear_last_mask;
    end else begin
      clear_row      <= clear_row + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // S4 port A write register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= s3_valid | (clear_step & (clear_mask != 4'h0));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_rmw       <= 1'b0;
      write_saturated <= 1'b0;
    end else begin
      write_rmw       <= s3_valid;
      write_saturated <= s3_valid & s3_clamped;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      write_row   <= s3_row;
      write_byte  <= s3_byte;
      write_value <= s3_new;
      write_mask  <= 4'b0001 << s3_byte;
    end else begin
      write_row   <= clear_row;
      write_byte  <= 2'd0;
      write_value <= 8'h00;
      write_mask  <= clear_mask;
    end
    write_epoch <= s3_epoch;
  end

  assign saturated = write_saturated;

  // --------------------------------------------------------------------------
  // Write history
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w1_valid <= write_valid & write_rmw;
      w2_valid <= w1_valid;
    end
  end

  harq_clock_gate u_w1_gate (
    .clk         (clk),
    .enable      (write_valid & write_rmw),
    .test_enable (scan_en),
    .gated_clk   (w1_clk)
  );

  harq_clock_gate u_w2_gate (
    .clk         (clk),
    .enable      (w1_valid),
    .test_enable (scan_en),
    .gated_clk   (w2_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_row   <= write_row;
    w1_byte  <= write_byte;
    w1_value <= write_value;
  end

  always_ff @(posedge w2_clk) begin
    w2_row   <= w1_row;
    w2_byte  <= w1_byte;
    w2_value <= w1_value;
  end

  // --------------------------------------------------------------------------
  // Oldest operation in flight
  // --------------------------------------------------------------------------
  assign pipe_busy = (write_valid & write_rmw) | s3_valid | s2_valid | s1_valid;

  always_comb begin
    if (write_valid & write_rmw) begin
      pipe_epoch = write_epoch;
    end else if (s3_valid) begin
      pipe_epoch = s3_epoch;
    end else if (s2_valid) begin
      pipe_epoch = s2_epoch;
    end else begin
      pipe_epoch = s1_epoch;
    end
  end

endmodule
