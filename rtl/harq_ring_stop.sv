// ============================================================================
// harq_ring_stop.sv : register ring stop with core handshake
// ============================================================================
module harq_ring_stop #(
  parameter bit HAS_RING_STATUS = 0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  // ring
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  // core register bus
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        reg_hit,

  input  logic        ring_overrun_set
);

  localparam logic [7:0] RING_STATUS_ADDR = 8'h80;

  typedef enum logic [1:0] {
    COLLECT,
    SERVE,
    WAIT_ACK,
    SEND
  } state_t;

  // --------------------------------------------------------------------------
  // Ring domain
  // --------------------------------------------------------------------------
  logic        input_valid;
  logic [7:0]  input_data;
  state_t      state;
  logic [1:0]  byte_count;
  logic [31:0] frame;
  logic        request;
  logic        acknowledge_ring;
  logic        core_alive_ring;
  logic        overrun;

  logic        acknowledge;
  logic        core_alive;
  logic [15:0] response_data;
  logic        response_hit;

  logic        frame_write;
  logic [2:0]  frame_hop;
  logic        frame_served;
  logic [7:0]  frame_addr;
  logic        local_access;

  assign frame_write  = frame[31];
  assign frame_hop    = frame[30:28];
  assign frame_served = frame[27];
  assign frame_addr   = frame[23:16];
  assign local_access = HAS_RING_STATUS & (frame_addr == RING_STATUS_ADDR);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    input_data <= in_data;
  end

  harq_sync #(
    .WIDTH (2)
  ) u_ring_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in ({acknowledge, core_alive}),
    .sync_out ({acknowledge_ring, core_alive_ring})
  );

  // frame sequence
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state      <= COLLECT;
      byte_count <= '0;
      request    <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      case (state)
        COLLECT: begin
          if (input_valid) begin
            byte_count <= byte_count + 1'b1;
            if (byte_count == 2'd3) begin
              state <= SERVE;
            end
          end
        end

        SERVE: begin
          if ((frame_hop != 3'd0) | frame_served | local_access | ~core_alive_ring) begin
            state     <= SEND;
            out_valid <= 1'b1;
          end else if (~acknowledge_ring) begin
            state   <= WAIT_ACK;
            request <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (acknowledge_ring | ~core_alive_ring) begin
            state     <= SEND;
            request   <= 1'b0;
            out_valid <= 1'b1;
          end
        end

        SEND: begin
          byte_count <= byte_count + 1'b1;
          if (byte_count == 2'd3) begin
            state     <= COLLECT;
            out_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // frame register
  always_ff @(posedge ring_clk) begin
    case (state)
      COLLECT: begin
        if (input_valid) begin
          frame <= {frame[23:0], input_data};
        end
      end

      SERVE: begin
        if (frame_hop != 3'd0) begin
          frame[30:28] <= frame_hop - 1'b1;
        end else if (~frame_served & (local_access | ~core_alive_ring)) begin
          frame[27:26] <= {1'b1, ~local_access};
          if (!frame_write) begin
            frame[15:0] <= local_access ? {15'd0, overrun} : 16'h0000;
          end
        end
      end

      WAIT_ACK: begin
        if (acknowledge_ring) begin
          frame[27:26] <= {1'b1, ~response_hit};
          if (!frame_write) begin
            frame[15:0] <= response_hit ? response_data : 16'h0000;
          end
        end else if (!core_alive_ring) begin
          frame[27:26] <= 2'b11;
          if (!frame_write) begin
            frame[15:0] <= 16'h0000;
          end
        end
      end

      SEND: begin
        frame <= {frame[23:0], 8'h00};
      end
    endcase
  end

  assign out_data = frame[31:24];

  // RING_STATUS: a set wins over a clear in the same cycle
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      overrun <= 1'b0;
    end else if (HAS_RING_STATUS & ring_overrun_set) begin
      overrun <= 1'b1;
    end else if ((state == SERVE) & (frame_hop == 3'd0) & ~frame_served & local_access & frame_write & frame[0]) begin
      overrun <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------
  // The request must be seen low before an acknowledge is dropped, and the
  // ring raises a new request only after the acknowledge is seen low, so a
  // write issues a single reg_req. Address, data and response are held
  // stable for the whole handshake and need no synchronizer.
  // A core reset must outlast the ring side's reaction to core_alive (up to
  // four ring edges) so that the request is low before the core leaves reset.
  // A shorter reset would let the core issue the same request a second time.
  logic request_core;
  logic capture;
  logic issue;

  assign issue = request_core & ~acknowledge & ~reg_req & ~capture;

  harq_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive  <= 1'b0;
      reg_req     <= 1'b0;
      capture     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      reg_req    <= issue;
      capture    <= reg_req;
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      reg_write <= frame_write;
      reg_addr  <= frame_addr;
      reg_wdata <= frame[15:0];
    end
    if (capture) begin
      response_data <= reg_rdata;
      response_hit  <= reg_hit;
    end
  end

endmodule
