// ============================================================================
// harq_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module harq_xcheck_tb;

  localparam real CORE_PERIOD = 8.138;
  localparam real RING_PERIOD = 32.552;
  localparam real RESET_TIME  = 4 * RING_PERIOD;
  localparam int  CHECK_CYCLES = 400;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         dm_valid;
  logic [23:0]  dm_llr;
  logic [3:0]   dm_tag;
  logic         dm_first;
  logic         dm_last;
  logic         rd_req_valid;
  logic [10:0]  rd_req_addr;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;

  wire          dm_ready;
  wire          rd_req_ready;
  wire          rd_resp_valid;
  wire [127:0]  rd_resp_data;
  wire          done_valid;
  wire [3:0]    done_tag;
  wire          ring_out_valid;
  wire [7:0]    ring_out_data;
  wire [7:0]    scan_out;

  harq dut (.*);

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // ==========================================================================
  // Output checks
  // ==========================================================================
  int  failures = 0;
  bit  checking = 1'b0;
  string phase = "power-up";

  task automatic report(string name, string value);
    if (failures < 20) begin
      $display("FAIL  %s: %s is %s at %0.3f ns", phase, name, value, $realtime);
    end
    failures++;
  endtask

  // Outputs are sampled on the falling edge, half a cycle after they change.
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(dm_ready))      report("dm_ready", $sformatf("%b", dm_ready));
      if ($isunknown(rd_req_ready))  report("rd_req_ready", $sformatf("%b", rd_req_ready));
      if ($isunknown(rd_resp_valid)) report("rd_resp_valid", $sformatf("%b", rd_resp_valid));
      if ($isunknown(done_valid))    report("done_valid", $sformatf("%b", done_valid));
      if ($isunknown(done_tag))      report("done_tag", $sformatf("%b", done_tag));
      if ($isunknown(scan_out))      report("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (checking && $isunknown(ring_out_valid)) begin
      report("ring_out_valid", $sformatf("%b", ring_out_valid));
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic drive_idle();
    dm_valid      = 1'b0;
    dm_llr        = '0;
    dm_tag        = '0;
    dm_first      = 1'b0;
    dm_last       = 1'b0;
    rd_req_valid  = 1'b0;
    rd_req_addr   = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    // every input unknown but the clocks
    {rst_n, ring_rst_n, dm_valid, dm_llr, dm_tag, dm_first, dm_last} = 'x;
    {rd_req_valid, rd_req_addr, ring_in_valid, ring_in_data} = 'x;
    {scan_en, scan_mode, scan_in} = 'x;
    #(3 * RING_PERIOD);

    // both resets together, inputs still unknown while asserted
    phase = "both resets";
    #1.0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_TIME);
    drive_idle();
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;
    wait_core(CHECK_CYCLES);

    // core reset alone, the ring running
    phase = "core reset";
    #1.0;
    rst_n = 1'b0;
    #(RESET_TIME);
    rst_n = 1'b1;
    wait_core(CHECK_CYCLES);

    // ring reset alone, the core running
    phase = "ring reset";
    #1.0;
    ring_rst_n = 1'b0;
    #(RESET_TIME);
    ring_rst_n = 1'b1;
    wait_core(CHECK_CYCLES);

    if (failures == 0) begin
      $display("PASS  no control output unknown in %0d cycles after each reset", CHECK_CYCLES);
    end else begin
      $display("FAIL  %0d unknown samples of control outputs", failures);
    end
    $finish;
  end

endmodule
