// ============================================================================
// harq_scan_tb.sv : shift test through every scan chain of a netlist
// ============================================================================
// Build with +define+SCAN_TOP for the block; the lane is the default. Each
// chain's length comes in as +lengthN=FLOPS and +invertN=0 or 1.
`timescale 1ns/1ps

module harq_scan_tb;

  localparam real SHIFT_PERIOD = 40.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire  ring_out_valid;
  wire  [7:0] ring_out_data;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 4;

  logic         dm_valid = 1'b0;
  wire          dm_ready;
  logic [23:0]  dm_llr = '0;
  logic [3:0]   dm_tag = '0;
  logic         dm_first = 1'b0;
  logic         dm_last = 1'b0;
  logic         rd_req_valid = 1'b0;
  wire          rd_req_ready;
  logic [10:0]  rd_req_addr = '0;
  wire          rd_resp_valid;
  wire  [127:0] rd_resp_data;
  wire          done_valid;
  wire  [3:0]   done_tag;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  harq dut (.*);
`else
  localparam int CHAINS = 2;
  localparam int RING_CHAIN = 1;

  logic         cl_valid = 1'b0;
  logic [10:0]  cl_base = '0;
  logic [10:0]  cl_words = '0;
  logic [3:0]   cl_last_mask = '0;
  wire          cl_done;
  logic         xb_valid = 1'b0;
  logic [8:0]   xb_row = '0;
  logic [1:0]   xb_macro = '0;
  logic [1:0]   xb_byte = '0;
  logic [5:0]   xb_llr = '0;
  logic         xb_fence = 1'b0;
  wire          xb_credit;
  wire          xb_fence_done;
  logic         rq_valid = 1'b0;
  logic [8:0]   rq_row = '0;
  logic [1:0]   rq_macro = '0;
  wire          rs_valid;
  wire  [31:0]  rs_data;
  logic [1:0]   scan_in = '0;
  wire  [1:0]   scan_out;

  harq_lane dut (.*);
`endif

  // One clock runs at a time, so that a chain on the wrong clock cannot
  // shift. A stopped clock rests low.
  bit clk_run = 1'b0;
  bit ring_clk_run = 1'b0;
  initial forever begin
    #(SHIFT_PERIOD / 2);
    if (clk_run || clk) clk = ~clk;
  end
  initial forever begin
    #(SHIFT_PERIOD / 2);
    if (ring_clk_run || ring_clk) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // A 16-bit LFSR after a 0011 0101 prefix. It never repeats within a chain
  // length, so the pattern can only line up at the true delay.
  localparam int MAX_PATTERN = 65536;
  bit pattern [MAX_PATTERN];
  int length [CHAINS];
  int invert [CHAINS];
  int pattern_length = 0;
  int failures = 0;
  int done = 0;

  initial begin
    logic [15:0] lfsr = 16'hACE1;
    bit prefix [8] = '{0, 0, 1, 1, 0, 1, 0, 1};
    for (int index = 0; index < CHAINS; index++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", index), length[index]) || length[index] <= 0) begin
        $display("FAIL  no length for chain %0d", index);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", index), invert[index])) begin
        invert[index] = 0;
      end
      if (length[index] + 64 > pattern_length) begin
        pattern_length = length[index] + 64;
      end
    end
    for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
      if (bit_index < 8) begin
        pattern[bit_index] = prefix[bit_index];
      end else begin
        pattern[bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Bit n goes in before edge n and must come out after edge n + length.
  task automatic shift_chain(int index);
    int mismatches = 0;
    bit expected;
    for (int edge_count = 0; edge_count < length[index] + pattern_length; edge_count++) begin
      scan_in[index] = (edge_count < pattern_length) ? pattern[edge_count] : 1'b0;
      if (index == RING_CHAIN) begin
        @(posedge ring_clk);
        @(negedge ring_clk);
      end else begin
        @(posedge clk);
        @(negedge clk);
      end
      if (edge_count + 1 >= length[index] && edge_count + 1 - length[index] < pattern_length) begin
        expected = pattern[edge_count + 1 - length[index]] ^ invert[index][0];
        if (scan_out[index] !== expected) begin
          if (mismatches < 5) begin
            $display("FAIL  chain %0d: bit %0d came out as %b, not %b", index,
                     edge_count + 1 - length[index], scan_out[index], expected);
          end
          mismatches++;
        end
      end
    end
    if (mismatches) begin
      $display("FAIL  chain %0d: %0d of %0d bits wrong after %0d flops", index, mismatches,
               pattern_length, length[index]);
      failures++;
    end else begin
      $display("PASS  chain %0d: %0d bits through %0d flops on %0s", index, pattern_length,
               length[index], index == RING_CHAIN ? "ring_clk" : "clk");
    end
    done++;
  endtask

  initial begin
    #1;
    clk_run = 1'b1;
    for (int index = 0; index < CHAINS; index++) begin
      automatic int chain = index;
      if (chain != RING_CHAIN) begin
        fork
          shift_chain(chain);
        join_none
      end
    end
    wait (done == CHAINS - 1);
    clk_run = 1'b0;
    #(2 * SHIFT_PERIOD);
    ring_clk_run = 1'b1;
    shift_chain(RING_CHAIN);
    ring_clk_run = 1'b0;
    if (failures) begin
      $display("FAIL  %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("PASS  all %0d chains shift", CHAINS);
    end
    $finish;
  end

endmodule
