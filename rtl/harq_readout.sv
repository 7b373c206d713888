// ============================================================================
// harq_readout.sv : decoder read port, issue rule and group steering
// ============================================================================
module harq_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // decoder port
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [10:0]  rd_req_addr,
  output logic         rd_resp_valid,
  output logic [127:0] rd_resp_data,

  // read links, lane p in slice p
  output logic [3:0]   rq_valid,
  output logic [35:0]  rq_row,
  output logic [7:0]   rq_macro,
  input  logic [3:0]   rs_valid,
  input  logic [127:0] rs_data
);

  logic        accept;
  logic        buffered;
  logic        candidate_valid;
  logic [10:0] candidate_addr;
  logic [1:0]  candidate_hash;
  logic        allowed;
  logic        issue;
  logic        push;
  logic        pop;
  logic [1:0]  occupancy;
  logic [1:0]  occupancy_next;
  logic        write_slot;
  logic        read_slot;
  logic [10:0] buffer_addr [2];
  logic [1:0]  busy [4];
  logic        response_valid;
  logic [1:0]  stage_hash [5];

  // request buffer, both slots loaded from the pins
  assign accept   = rd_req_valid & rd_req_ready;
  assign buffered = occupancy != 2'd0;

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic        slot_clk;
    logic [10:0] slot_addr;

    harq_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_slot == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_addr <= rd_req_addr;
    end

    assign buffer_addr[slot] = slot_addr;
  end

  // oldest request, then the macro rule
  assign candidate_valid = buffered | accept;
  assign candidate_addr  = buffered ? buffer_addr[read_slot] : rd_req_addr;
  assign allowed         = busy[candidate_addr[1:0]] == 2'd0;
  assign issue           = candidate_valid & allowed;
  assign push            = accept & (buffered | ~allowed);
  assign pop             = issue & buffered;
  assign occupancy_next  = occupancy + {1'b0, push} - {1'b0, pop};

  assign candidate_hash = candidate_addr[1:0] ^ candidate_addr[3:2] ^ candidate_addr[5:4]
                        ^ candidate_addr[7:6] ^ candidate_addr[9:8] ^ {1'b0, candidate_addr[10]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy    <= 2'd0;
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
      rd_req_ready <= 1'b0;
    end else begin
      occupancy    <= occupancy_next;
      write_slot   <= write_slot ^ push;
      read_slot    <= read_slot ^ pop;
      rd_req_ready <= occupancy_next <= 2'd1;
    end
  end

  // macro busy for three cycles after an issue
  for (genvar macro = 0; macro < 4; macro++) begin : g_busy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[macro] <= 2'd0;
      end else if (issue && candidate_addr[1:0] == 2'(macro)) begin
        busy[macro] <= 2'd3;
      end else if (busy[macro] != 2'd0) begin
        busy[macro] <= busy[macro] - 2'd1;
      end
    end
  end

  // issue registers, one copy per lane
  // The copies are marked keep so that synthesis does not merge them, and each
  // can sit beside its own lane with no logic between it and the lane pins.
  for (genvar lane = 0; lane < 4; lane++) begin : g_issue
    logic       issue_clk;
    logic       lane_valid;
    logic [8:0] lane_row;
    logic [1:0] lane_macro;

    harq_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue),
      .test_enable (scan_en),
      .gated_clk   (issue_clk)
    );

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid <= 1'b0;
      end else begin
        lane_valid <= issue;
      end
    end

    (* keep *)
    always_ff @(posedge issue_clk) begin
      lane_row   <= candidate_addr[10:2];
      lane_macro <= candidate_addr[1:0];
    end

    assign rq_valid[lane]        = lane_valid;
    assign rq_row[9*lane +: 9]   = lane_row;
    assign rq_macro[2*lane +: 2] = lane_macro;
  end

  // group select follows the request down to the lane outputs
  always_ff @(posedge clk) begin
    stage_hash[0] <= candidate_hash;
    for (int stage = 1; stage < 5; stage++) begin
      stage_hash[stage] <= stage_hash[stage-1];
    end
  end

  // response pin registers, group g from lane g ^ H(w)
  // The data registers hold their value between responses. The port's reset
  // holds rd_resp_valid low from the fall of rst_n, one edge before the core
  // enters reset, so it closes the data gates as well.
  assign response_valid = &rs_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_resp_valid <= 1'b0;
    end else begin
      rd_resp_valid <= response_valid;
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [1:0]  source_lane;
    logic        group_clk;
    logic [31:0] group_data;

    assign source_lane = 2'(group) ^ stage_hash[4];

    harq_clock_gate u_gate (
      .clk         (clk),
      .enable      (response_valid & port_rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_data <= rs_data[32*source_lane +: 32];
    end

    assign rd_resp_data[32*group +: 32] = group_data;
  end

endmodule
