// ============================================================================
// harq_desc_table.sv : descriptor entries, register access and start states
// ============================================================================
module harq_desc_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_hit,

  input  logic [3:0]  lu_tag,
  output logic        lu_valid,
  output logic        lu_ready,
  output logic [12:0] lu_n,
  output logic [10:0] lu_base,
  output logic [3:0]  lu_m,
  output logic [2:0]  lu_j,
  output logic [1:0]  lu_region,
  output logic [14:0] lu_pos,
  output logic [12:0] lu_t,
  input  logic [12:0] lu_held_n,
  input  logic [14:0] lu_held_pos,
  output logic        lu_result,
  output logic        lu_computing,

  output logic        clr_req,
  output logic [3:0]  clr_tag,
  output logic [10:0] clr_base,
  output logic [10:0] clr_words,
  output logic [2:0]  clr_last_groups,
  input  logic [15:0] clear_busy,
  input  logic [15:0] inflight
);

  localparam logic [1:0] FIELD_N    = 2'd0;
  localparam logic [1:0] FIELD_S    = 2'd1;
  localparam logic [1:0] FIELD_B    = 2'd2;
  localparam logic [1:0] FIELD_CTRL = 2'd3;

  // entries
  logic [12:0] entry_n      [16];
  logic [14:0] entry_s      [16];
  logic [10:0] entry_base   [16];
  logic        entry_first  [16];
  logic [3:0]  entry_m      [16];
  logic [2:0]  entry_j      [16];
  logic [1:0]  entry_region [16];
  logic [12:0] entry_t      [16];
  logic [15:0] entry_valid;
  logic [15:0] entry_ready;
  logic [15:0] entry_rejected;
  logic [15:0] entry_pending;

  // bus decode
  logic        table_access;
  logic        table_write;
  logic [3:0]  bus_tag;
  logic [1:0]  bus_field;
  logic        valid_access;
  logic [15:0] write_n;
  logic [15:0] write_s;
  logic [15:0] write_base;
  logic [15:0] field_clear;
  logic [15:0] invalidate;
  logic        commit;

  assign table_access = reg_req & (reg_addr[7:6] == 2'b00);
  assign valid_access = reg_req & (reg_addr == 8'h41);
  assign table_write = table_access & reg_write;
  assign bus_tag = reg_addr[5:2];
  assign bus_field = reg_addr[1:0];
  assign commit = table_write & (bus_field == FIELD_CTRL) & reg_wdata[0] & ~reg_wdata[1];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      write_n[k] = table_write & (bus_tag == 4'(k)) & (bus_field == FIELD_N);
      write_s[k] = table_write & (bus_tag == 4'(k)) & (bus_field == FIELD_S);
      write_base[k] = table_write & (bus_tag == 4'(k)) & (bus_field == FIELD_B);
      invalidate[k] = table_write & (bus_tag == 4'(k)) & (bus_field == FIELD_CTRL) & reg_wdata[1];
      field_clear[k] = write_n[k] | write_s[k] | write_base[k] | invalidate[k];
    end
  end

  // start state engine, pending commits served lowest tag first
  logic        engine_start;
  logic        engine_busy;
  logic        engine_done;
  logic [3:0]  engine_pick;
  logic [3:0]  engine_tag;
  logic [3:0]  engine_m;
  logic [2:0]  engine_j;
  logic [1:0]  engine_region;
  logic [12:0] engine_t;
  logic [12:0] engine_run_n;
  logic [14:0] engine_run_s;
  logic        engine_written;

  always_comb begin
    engine_pick = '0;
    for (int k = 15; k >= 0; k--) begin
      if (entry_pending[k]) begin
        engine_pick = 4'(k);
      end
    end
  end

  assign engine_start = ~engine_busy & (|entry_pending);

  harq_start_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (engine_start),
    .start_n      (entry_n[engine_pick]),
    .start_s      (entry_s[engine_pick]),
    .busy         (engine_busy),
    .done         (engine_done),
    .state_m      (engine_m),
    .state_j      (engine_j),
    .state_region (engine_region),
    .state_t      (engine_t),
    .run_n        (engine_run_n),
    .run_s        (engine_run_s)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_tag <= '0;
      engine_written <= 1'b0;
    end else begin
      if (engine_start) begin
        engine_tag <= engine_pick;
      end
      engine_written <= engine_done;
    end
  end

  // entry storage
  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic        clk_n;
    logic        clk_s;
    logic        clk_base;
    logic        clk_state;
    logic [12:0] size;
    logic [14:0] offset;
    logic [10:0] base;
    logic        first;
    logic [3:0]  order;
    logic [2:0]  columns_m1;
    logic [1:0]  region;
    logic [12:0] position;

    // The field gates stay open during reset so that these flops also clear
    // at a clock edge. A reset that is already low at power-up has no falling
    // edge, and a simulator would leave the fields at their start values.
    harq_clock_gate u_gate_n (
      .clk         (clk),
      .enable      (write_n[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_n)
    );

    harq_clock_gate u_gate_s (
      .clk         (clk),
      .enable      (write_s[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_s)
    );

    harq_clock_gate u_gate_base (
      .clk         (clk),
      .enable      (write_base[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_base)
    );

    harq_clock_gate u_gate_state (
      .clk         (clk),
      .enable      (engine_done & (engine_tag == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (clk_state)
    );

    // fields the host can read back start at zero
    always_ff @(posedge clk_n or negedge rst_n) begin
      if (!rst_n) begin
        size <= '0;
      end else begin
        size <= reg_wdata[12:0];
      end
    end

    always_ff @(posedge clk_s or negedge rst_n) begin
      if (!rst_n) begin
        offset <= '0;
      end else begin
        offset <= reg_wdata[14:0];
      end
    end

    always_ff @(posedge clk_base or negedge rst_n) begin
      if (!rst_n) begin
        first <= 1'b0;
        base <= '0;
      end else begin
        first <= reg_wdata[15];
        base <= reg_wdata[10:0];
      end
    end

    always_ff @(posedge clk_state) begin
      order <= engine_m;
      columns_m1 <= engine_j;
      region <= engine_region;
      position <= engine_t;
    end

    assign entry_n[k] = size;
    assign entry_s[k] = offset;
    assign entry_base[k] = base;
    assign entry_first[k] = first;
    assign entry_m[k] = order;
    assign entry_j[k] = columns_m1;
    assign entry_region[k] = region;
    assign entry_t[k] = position;
  end

  // The commit is checked over four cycles. The register bus carries at
  // most one access per ring frame, so nothing else reaches the entry
  // before the verdict is applied.
  logic        fetch_valid;
  logic [3:0]  fetch_tag;
  logic        field_valid;
  logic [3:0]  field_tag;
  logic        check_valid;
  logic [3:0]  check_tag;
  logic [14:0] check_s;
  logic [10:0] check_base;
  logic        check_first;
  logic [15:0] check_five_n;
  logic        check_size_ok;
  logic        verdict_valid;
  logic [3:0]  verdict_tag;
  logic        verdict_legal;
  logic        verdict_first;
  logic [10:0] verdict_base;
  logic [12:0] verdict_groups_m1;

  logic [16:0] check_end;
  logic        check_legal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_tag <= '0;
      field_valid <= 1'b0;
      field_tag <= '0;
      check_valid <= 1'b0;
      check_tag <= '0;
      verdict_valid <= 1'b0;
      verdict_tag <= '0;
    end else begin
      fetch_valid <= commit;
      fetch_tag <= bus_tag;
      field_valid <= fetch_valid;
      field_tag <= fetch_tag;
      check_valid <= field_valid;
      check_tag <= field_tag;
      verdict_valid <= check_valid;
      verdict_tag <= check_tag;
    end
  end

  // The entry cannot change before the verdict, so the check stage reads it
  // once and holds it.
  logic clk_check;

  harq_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_check)
  );

  always_ff @(posedge clk_check) begin
    check_s <= entry_s[fetch_tag];
    check_base <= entry_base[fetch_tag];
    check_first <= entry_first[fetch_tag];
    check_five_n <= 16'(entry_n[fetch_tag]) + {1'b0, entry_n[fetch_tag], 2'b00};
    check_size_ok <= (entry_n[fetch_tag] >= 13'd128) & (entry_n[fetch_tag] <= 13'd5120) & (entry_n[fetch_tag][1:0] == 2'b00);
  end

  assign check_end = {2'b00, check_base, 4'b0000} + 17'(check_five_n);
  assign check_legal = check_size_ok & (check_s[1:0] == 2'b00) & (16'(check_s) < check_five_n) & (check_end <= 17'd32768);

  always_ff @(posedge clk) begin
    verdict_legal <= check_legal;
    verdict_first <= check_first;
    verdict_base <= check_base;
    verdict_groups_m1 <= 13'(check_five_n[15:2]) - 13'd1;
  end

  // entry flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
      entry_rejected <= '0;
      entry_pending <= '0;
    end else begin
      if (engine_start) begin
        entry_pending[engine_pick] <= 1'b0;
      end

      // a result is kept only if no commit or field write came after its start
      if (engine_done) begin
        entry_ready[engine_tag] <= entry_valid[engine_tag] & ~entry_pending[engine_tag];
      end

      if (verdict_valid) begin
        entry_valid[verdict_tag] <= verdict_legal;
        entry_rejected[verdict_tag] <= ~verdict_legal;
        entry_ready[verdict_tag] <= 1'b0;
        entry_pending[verdict_tag] <= verdict_legal;
      end

      for (int k = 0; k < 16; k++) begin
        if (field_clear[k]) begin
          entry_valid[k] <= 1'b0;
          entry_ready[k] <= 1'b0;
          entry_pending[k] <= 1'b0;
        end
      end
    end
  end

  // clear request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clr_req <= 1'b0;
      clr_tag <= '0;
      clr_base <= '0;
      clr_words <= '0;
      clr_last_groups <= '0;
    end else begin
      clr_req <= verdict_valid & verdict_legal & verdict_first;
      if (verdict_valid & verdict_legal & verdict_first) begin
        clr_tag <= verdict_tag;
        clr_base <= verdict_base;
        clr_words <= verdict_groups_m1[12:2];
        clr_last_groups <= {1'b0, verdict_groups_m1[1:0]} + 3'd1;
      end
    end
  end

  // register read
  logic [15:0] read_field;
  logic [15:0] read_data;

  always_comb begin
    unique case (bus_field)
      FIELD_N:    read_field = {3'b000, entry_n[bus_tag]};
      FIELD_S:    read_field = {1'b0, entry_s[bus_tag]};
      FIELD_B:    read_field = {entry_first[bus_tag], 4'b0000, entry_base[bus_tag]};
      FIELD_CTRL: read_field = {11'd0, inflight[bus_tag], entry_rejected[bus_tag], clear_busy[bus_tag], entry_ready[bus_tag], entry_valid[bus_tag]};
    endcase
  end

  always_comb begin
    read_data = '0;
    if (table_access & ~reg_write) begin
      read_data = read_field;
    end else if (valid_access & ~reg_write) begin
      read_data = entry_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_hit <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_hit <= table_access | valid_access;
      reg_rdata <= read_data;
    end
  end

  // lookup
  assign lu_valid = entry_valid[lu_tag];
  assign lu_ready = entry_ready[lu_tag];
  assign lu_n = entry_n[lu_tag];
  assign lu_base = entry_base[lu_tag];
  assign lu_m = entry_m[lu_tag];
  assign lu_j = entry_j[lu_tag];
  assign lu_region = entry_region[lu_tag];
  assign lu_pos = entry_s[lu_tag];
  assign lu_t = entry_t[lu_tag];

  // Start state for a first beat that waits for it. A result counts only
  // when its search ran on the N and s that the beat holds, so a field
  // write after the search began does not matter. The result is given in
  // the cycle after engine_done, when the entry holds it and the engine
  // still holds its inputs.
  assign lu_result = engine_written & (engine_tag == lu_tag) & (engine_run_n == lu_held_n) & (engine_run_s == lu_held_pos);
  assign lu_computing = (lu_valid & ~lu_ready) | (engine_busy & (engine_tag == lu_tag));

endmodule
