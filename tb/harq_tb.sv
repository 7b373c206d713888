// ============================================================================
// harq_tb.sv : self-checking testbench of the soft combiner
// ============================================================================
`timescale 1ns/1ps

module harq_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real RING_PERIOD_NS  = 32.552;
  localparam real RESET_LENGTH_NS = 4.0 * RING_PERIOD_NS;
  localparam int  BUFFER_LLRS     = 32768;
  localparam int  BUFFER_WORDS    = 2048;
  localparam int  TAGS            = 16;
  localparam int  MAX_SUBPACKETS  = 8192;
  localparam int  READ_SLOTS      = 64;
  localparam int  PERM_SLOTS      = 32;
  localparam int  MAX_BEATS       = 4096;
  localparam int  RING_TIMEOUT    = 400;
  localparam int  RING_LIVE_EDGES = 4;
  localparam int  LANE_STOP_EDGES = 16;
  localparam int  FIRST_BEAT_WAIT = 1;
  localparam int  SEGMENTS        = 5;
  localparam int  SEGMENT_MARGIN  = 5;

  localparam int  VALUES_RANDOM   = 0;
  localparam int  VALUES_CONSTANT = 1;
  localparam int  VALUES_SMALL    = 2;

  localparam int  STATUS_ADDRESS      = 'h40;
  localparam int  DESC_VALID_ADDRESS  = 'h41;
  localparam int  RING_STATUS_ADDRESS = 'h80;
  localparam int  LANE_SAT_ADDRESS    = 'h00;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         dm_valid;
  logic         dm_ready;
  logic [23:0]  dm_llr;
  logic [3:0]   dm_tag;
  logic         dm_first;
  logic         dm_last;
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [10:0]  rd_req_addr;
  logic         rd_resp_valid;
  logic [127:0] rd_resp_data;
  logic         done_valid;
  logic [3:0]   done_tag;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  harq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .dm_valid       (dm_valid),
    .dm_ready       (dm_ready),
    .dm_llr         (dm_llr),
    .dm_tag         (dm_tag),
    .dm_first       (dm_first),
    .dm_last        (dm_last),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (rd_req_addr),
    .rd_resp_valid  (rd_resp_valid),
    .rd_resp_data   (rd_resp_data),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name;
  string       test_list;
  int          tests_done;
  realtime     test_start_ns;
  int unsigned seed;
  real         clk_period;
  real         ring_phase;
  real         watchdog_ns;
  int          cycle;
  int          ring_cycle;
  bit          failed;
  bit          core_checked;
  bit          ring_checked;
  bit          drivers_on;
  logic [63:0] random_state;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Resets assert asynchronously, so outputs are judged 0.5 ns after the pin.
  logic core_in_reset;
  logic ring_in_reset;

  always @(rst_n) core_in_reset <= #0.5 (rst_n !== 1'b1);
  always @(ring_rst_n) ring_in_reset <= #0.5 (ring_rst_n !== 1'b1);

  // The core leaves reset at the fourth clk edge after rst_n rises, and the
  // handshakes may rise one edge later.
  int core_release_edges;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) core_release_edges <= 0;
    else if (core_release_edges < 1000) core_release_edges <= core_release_edges + 1;
  end

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, reason, cycle, $time);
    end
    $finish;
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] value;
    value = random32();
    return low + int'(value % 32'(high - low + 1));
  endfunction

  // ==========================================================================
  // Reference model: soft buffer
  // ==========================================================================

  // Every sum keeps the values it took since its last settled one, so that a
  // read racing the combiner can be checked against any prefix of its adds.
  logic [7:0] sum_value [BUFFER_LLRS];
  logic [7:0] sum_base  [BUFFER_LLRS];
  bit         sum_known [BUFFER_LLRS];
  logic [7:0] history_value [BUFFER_LLRS][$];
  int         history_seq   [BUFFER_LLRS][$];

  // After a core reset a sum with adds in flight may hold any of its
  // unsettled values (loose), and a sum under a clear that was not seen to
  // end holds its value from before the clear or 0.
  localparam int PRIOR_NONE    = 0;
  localparam int PRIOR_KNOWN   = 1;
  localparam int PRIOR_UNKNOWN = 2;

  bit         sum_loose   [BUFFER_LLRS];
  logic [7:0] prior_value [BUFFER_LLRS];
  logic [1:0] prior_state [BUFFER_LLRS];

  int         lane_saturations       [4];
  bit         lane_saturations_known [4];

  // interleaver sequences by packet size
  int perm_size  [PERM_SLOTS];
  int perm_used;
  int perm_table [PERM_SLOTS][5120];

  function automatic int bit_reverse(input int value, input int width);
    int result;
    result = 0;
    for (int index = 0; index < width; index++) begin
      result = (result << 1) | ((value >> index) & 1);
    end
    return result;
  endfunction

  function automatic int perm_slot(input int n);
    int log2;
    int m;
    int columns;
    int index;
    int value;
    for (int slot = 0; slot < perm_used; slot++) begin
      if (perm_size[slot] == n) return slot;
    end
    if (perm_used == PERM_SLOTS) begin
      fail("bench: too many packet sizes");
      return 0;
    end
    log2 = 0;
    while ((1 << (log2 + 1)) <= n) log2++;
    m       = log2 - 2;
    columns = (n + (1 << m) - 1) >> m;
    index   = 0;
    for (int t = 0; index < n; t++) begin
      value = ((t % columns) << m) + bit_reverse(t / columns, m);
      if (value < n) begin
        perm_table[perm_used][index] = value;
        index++;
      end
    end
    perm_size[perm_used] = n;
    perm_used++;
    return perm_used - 1;
  endfunction

  function automatic int llr_address(input int n, input int s, input int b, input int slot, input int k);
    int position;
    int sub;
    int index;
    int q;
    position = (s + k) % (5 * n);
    if (position < n) begin
      sub   = 0;
      index = position;
    end else if (position < 3 * n) begin
      q     = position - n;
      sub   = 1 + (q & 1);
      index = q >> 1;
    end else begin
      q     = position - 3 * n;
      sub   = 3 + (q & 1);
      index = q >> 1;
    end
    return 16 * b + sub * n + perm_table[slot][index];
  endfunction

  function automatic int lane_of(input int address);
    logic [10:0] word;
    logic [1:0]  hash;
    logic [1:0]  group;
    word  = 11'(address >> 4);
    group = 2'(address >> 2);
    hash  = word[1:0] ^ word[3:2] ^ word[5:4] ^ word[7:6] ^ word[9:8] ^ {1'b0, word[10]};
    return int'(group ^ hash);
  endfunction

  // subpacket sequence numbers, done strobes in order
  int started_seq;
  int done_seq;

  function automatic void prune(input int address);
    if (sum_loose[address]) return;
    while (history_seq[address].size() != 0 && history_seq[address][0] <= done_seq) begin
      sum_base[address] = history_value[address].pop_front();
      void'(history_seq[address].pop_front());
    end
  endfunction

  function automatic void add_llr(input int address, input logic [5:0] llr, input int seq);
    int lane;
    int total;
    lane = lane_of(address);
    if (prior_state[address] == PRIOR_KNOWN) prior_state[address] = PRIOR_UNKNOWN;
    if (sum_loose[address]) forget_sums(address, 1);
    if (!sum_known[address]) begin
      lane_saturations_known[lane] = 1'b0;
      return;
    end
    total = int'($signed(sum_value[address])) + int'($signed(llr));
    if (total > 127 || total < -127) begin
      total = total > 127 ? 127 : -127;
      if (lane_saturations[lane] < 65535) lane_saturations[lane]++;
    end
    prune(address);
    sum_value[address] = 8'(total);
    history_value[address].push_back(8'(total));
    history_seq[address].push_back(seq);
  endfunction

  function automatic void clear_sums(input int first, input int count);
    for (int address = first; address < first + count; address++) begin
      sum_value[address] = 8'd0;
      sum_base[address]  = 8'd0;
      sum_known[address] = 1'b1;
      sum_loose[address] = 1'b0;
      history_value[address].delete();
      history_seq[address].delete();
    end
  endfunction

  function automatic void forget_sums(input int first, input int count);
    for (int address = first; address < first + count; address++) begin
      sum_known[address] = 1'b0;
      sum_loose[address] = 1'b0;
      history_value[address].delete();
      history_seq[address].delete();
    end
  endfunction

  function automatic logic [255:0] allowed_values(input int address);
    logic [255:0] mask;
    prune(address);
    mask = '0;
    mask[sum_base[address]] = 1'b1;
    for (int index = 0; index < history_value[address].size(); index++) mask[history_value[address][index]] = 1'b1;
    return mask;
  endfunction

  // ==========================================================================
  // Reference model: descriptors, subpackets, status
  // ==========================================================================

  int         desc_n        [TAGS];
  int         desc_s        [TAGS];
  int         desc_b        [TAGS];
  bit         desc_first    [TAGS];
  bit         desc_valid    [TAGS];
  bit         desc_rejected [TAGS];
  bit         clear_open    [TAGS];
  int         clear_start   [TAGS];
  int         clear_count   [TAGS];
  bit         clear_deferred [TAGS];

  bit         open_active;
  bit         open_drop;
  int         open_tag;
  int         open_n;
  int         open_s;
  int         open_b;
  int         open_slot;
  int         open_k;
  int         open_seq;

  int         expected_tag [$];
  int         expected_seq [$];
  logic [3:0] status_expected;
  bit         overrun_expected;

  // throughput records by subpacket
  int         subpacket_offer    [MAX_SUBPACKETS];
  int         subpacket_last     [MAX_SUBPACKETS];
  int         subpacket_done     [MAX_SUBPACKETS];
  int         subpacket_beats    [MAX_SUBPACKETS];
  int         subpacket_wait     [MAX_SUBPACKETS];
  int         subpacket_early    [MAX_SUBPACKETS];
  bit         subpacket_measured [MAX_SUBPACKETS];
  int         subpacket_tail     [MAX_SUBPACKETS][4];
  bit         read_after_done;
  bit         measuring;
  bit         window_bits [64];
  int         window_sum;
  int         window_best;

  function automatic bit descriptor_legal(input int n, input int s, input int b);
    return n >= 128 && n <= 5120 && n % 4 == 0 && s % 4 == 0 && s < 5 * n && 16 * b + 5 * n <= BUFFER_LLRS;
  endfunction

  function automatic void apply_commit(input int tag);
    if (descriptor_legal(desc_n[tag], desc_s[tag], desc_b[tag])) begin
      desc_valid[tag]    = 1'b1;
      desc_rejected[tag] = 1'b0;
      if (desc_first[tag]) begin
        clear_words(tag);
      end
    end else begin
      desc_valid[tag]    = 1'b0;
      desc_rejected[tag] = 1'b1;
    end
  endfunction

  // Whole words B to B + W - 1, and in the last word only the groups that
  // hold region LLRs, so sums past the region end keep their values. A clear
  // committed while the tag's subpacket is open runs after its last beat.
  function automatic void clear_words(input int tag);
    int words;
    int last_llrs;
    words            = (5 * desc_n[tag] + 15) / 16;
    last_llrs        = 5 * desc_n[tag] - 16 * (words - 1);
    clear_open[tag]  = 1'b1;
    clear_start[tag] = 16 * desc_b[tag];
    clear_count[tag] = 16 * (words - 1) + last_llrs;
    if (open_active && open_tag == tag) begin
      clear_deferred[tag] = 1'b1;
      return;
    end
    run_clear(tag);
  endfunction

  function automatic void run_clear(input int tag);
    for (int address = clear_start[tag]; address < clear_start[tag] + clear_count[tag]; address++) begin
      if (prior_state[address] == PRIOR_NONE) begin
        prune(address);
        prior_value[address] = sum_value[address];
        prior_state[address] = sum_known[address] && !sum_loose[address] && history_seq[address].size() == 0
                             ? PRIOR_KNOWN : PRIOR_UNKNOWN;
      end
    end
    clear_sums(clear_start[tag], clear_count[tag] / 16 * 16);
    for (int group = 0; group < clear_count[tag] % 16 / 4; group++) begin
      clear_sums(clear_start[tag] + clear_count[tag] / 16 * 16 + 4 * group, 4);
    end
    clear_deferred[tag] = 1'b0;
  endfunction

  function automatic bit clearing(input int address);
    for (int tag = 0; tag < TAGS; tag++) begin
      if (clear_open[tag] && address >= clear_start[tag] && address < clear_start[tag] + clear_count[tag]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void clear_seen(input int tag);
    clear_open[tag] = 1'b0;
    for (int address = clear_start[tag]; address < clear_start[tag] + clear_count[tag]; address++) begin
      prior_state[address] = PRIOR_NONE;
    end
  endfunction

  function automatic void close_subpacket();
    open_active = 1'b0;
    if (clear_deferred[open_tag]) run_clear(open_tag);
  endfunction

  function automatic void accept_beat(input logic [23:0] llr, input logic [3:0] tag, input logic first, input logic last,
                                      input int offer_edge);
    int slot;
    int address;
    if (first) begin
      if (open_active) begin
        close_subpacket();
        status_expected[1] = 1'b1;
      end
      started_seq++;
      open_seq    = started_seq;
      open_active = 1'b1;
      open_tag    = int'(tag);
      open_k      = 0;
      expected_tag.push_back(open_tag);
      expected_seq.push_back(open_seq);
      if (desc_valid[open_tag]) begin
        open_drop            = 1'b0;
        open_n               = desc_n[open_tag];
        open_s               = desc_s[open_tag];
        open_b               = desc_b[open_tag];
        open_slot            = perm_slot(open_n);
        if (clear_open[open_tag]) clear_seen(open_tag);
      end else begin
        open_drop          = 1'b1;
        status_expected[3] = 1'b1;
      end
      slot                     = open_seq % MAX_SUBPACKETS;
      subpacket_offer[slot]    = offer_edge;
      subpacket_wait[slot]     = cycle + 1 - offer_edge;
      subpacket_beats[slot]    = 0;
      subpacket_done[slot]     = -1;
      subpacket_measured[slot] = measuring;
    end else if (!open_active) begin
      status_expected[0] = 1'b1;
      return;
    end else if (int'(tag) != open_tag) begin
      status_expected[2] = 1'b1;
    end

    slot = open_seq % MAX_SUBPACKETS;
    subpacket_beats[slot]++;
    if (subpacket_beats[slot] == 16) subpacket_early[slot] = cycle + 1;
    subpacket_last[slot] = cycle + 1;
    if (!open_drop) begin
      for (int k = 0; k < 4; k++) begin
        address = llr_address(open_n, open_s, open_b, open_slot, open_k + k);
        add_llr(address, llr[6*k +: 6], open_seq);
        subpacket_tail[slot][k] = address >> 4;
      end
    end else begin
      for (int k = 0; k < 4; k++) subpacket_tail[slot][k] = -1;
    end
    open_k += 4;
    if (last) close_subpacket();
  endfunction

  // ==========================================================================
  // Demapper driver
  // ==========================================================================

  typedef struct packed {
    logic [23:0] llr;
    logic [3:0]  tag;
    logic        first;
    logic        last;
    logic [7:0]  gap;
  } beat_t;

  beat_t beat_queue [$];
  beat_t beat_current;
  bit    beat_loaded;
  int    beat_offer_edge;
  int    beats_taken;
  int    withdraw_percent;

  function automatic logic [5:0] make_llr(input int mode, input int value);
    logic [31:0] bits;
    bits = random32();
    case (mode)
      VALUES_CONSTANT: return 6'(value);
      VALUES_SMALL:    return 6'(random_range(-3, 3));
      default:         return bits[5:0];
    endcase
  endfunction

  function automatic void push_beat(input int tag, input bit first, input bit last, input logic [23:0] llr, input int gap);
    beat_t beat;
    beat.llr   = llr;
    beat.tag   = 4'(tag);
    beat.first = first;
    beat.last  = last;
    beat.gap   = 8'(gap);
    beat_queue.push_back(beat);
  endfunction

  function automatic void push_subpacket(input int tag, input int llrs, input int mode, input int value, input int gap);
    logic [23:0] llr;
    for (int index = 0; index < llrs / 4; index++) begin
      for (int k = 0; k < 4; k++) llr[6*k +: 6] = make_llr(mode, value);
      push_beat(tag, index == 0, index == llrs / 4 - 1, llr, index == 0 ? gap : 0);
    end
  endfunction

  // The beat driven at this falling edge transfers at the next rising edge
  // when dm_ready is high now, since dm_ready only changes at rising edges.
  function automatic void step_demapper();
    bit taken;
    int slot;
    if (!beat_loaded && beat_queue.size() != 0) begin
      if (beat_queue[0].gap != 0) begin
        beat_queue[0].gap = beat_queue[0].gap - 8'd1;
      end else begin
        beat_current    = beat_queue.pop_front();
        beat_loaded     = 1'b1;
        beat_offer_edge = cycle + 1;
      end
    end

    // a waiting beat may be withdrawn for a cycle, with other values on the pins
    if (beat_loaded && !(withdraw_percent != 0 && random_range(0, 99) < withdraw_percent)) begin
      dm_valid = 1'b1;
      dm_llr   = beat_current.llr;
      dm_tag   = beat_current.tag;
      dm_first = beat_current.first;
      dm_last  = beat_current.last;
    end else begin
      dm_valid = 1'b0;
      dm_llr   = 24'(random32());
      dm_tag   = 4'(random32());
      dm_first = random32() % 2 == 0;
      dm_last  = random32() % 2 == 0;
    end

    taken = dm_valid && dm_ready === 1'b1 && rst_n === 1'b1;
    if (taken) begin
      accept_beat(beat_current.llr, beat_current.tag, beat_current.first, beat_current.last, beat_offer_edge);
      beat_loaded = 1'b0;
      beats_taken++;
    end

    // peak rate over 64-cycle windows
    if (measuring) begin
      slot = (cycle + 1) % 64;
      window_sum        -= int'(window_bits[slot]);
      window_bits[slot]  = taken;
      window_sum        += int'(taken);
      if (window_sum > window_best) window_best = window_sum;
    end
  endfunction

  // ==========================================================================
  // Done monitor
  // ==========================================================================

  function automatic void step_done();
    int seq;
    if (done_valid !== 1'b1) return;
    if ($isunknown(done_tag)) fail("done_tag unknown with done_valid");
    if (expected_tag.size() == 0) begin
      fail($sformatf("done strobe for tag %0d with no subpacket outstanding", done_tag));
      return;
    end
    if (int'(done_tag) != expected_tag[0]) begin
      fail($sformatf("done strobe for tag %0d, expected tag %0d", done_tag, expected_tag[0]));
    end
    seq = expected_seq[0];
    if (open_active && seq == open_seq) fail($sformatf("done strobe for tag %0d before its last beat", done_tag));
    void'(expected_tag.pop_front());
    void'(expected_seq.pop_front());
    done_seq = seq;
    subpacket_done[seq % MAX_SUBPACKETS] = cycle;

    // words of the last beat, read from the next edge on
    if (read_after_done) begin
      for (int k = 0; k < 4; k++) begin
        bit repeated;
        repeated = subpacket_tail[seq % MAX_SUBPACKETS][k] < 0;
        for (int earlier = 0; earlier < k; earlier++) begin
          if (subpacket_tail[seq % MAX_SUBPACKETS][earlier] == subpacket_tail[seq % MAX_SUBPACKETS][k]) repeated = 1'b1;
        end
        if (!repeated) push_read(subpacket_tail[seq % MAX_SUBPACKETS][k], 0);
      end
    end
  endfunction

  // ==========================================================================
  // Decoder read driver and readout model
  // ==========================================================================

  typedef struct packed {
    logic [10:0] word;
    logic [7:0]  gap;
    logic        file_check;
    logic [11:0] file_index;
  } read_t;

  read_t        read_queue [$];
  read_t        read_current;
  bit           read_loaded;

  // issue model: a two-entry buffer and one issue per macro in four cycles
  int           issue_buffer [$];
  int           last_issue [4];
  bit           ready_expected;
  bit           ready_synced;

  int           read_accepted;
  int           read_responded;
  int           read_word          [READ_SLOTS];
  int           read_accept_edge   [READ_SLOTS];
  int           read_issue_edge    [READ_SLOTS];
  int           read_response_edge [READ_SLOTS];
  bit           read_contended     [READ_SLOTS];
  bit           read_file          [READ_SLOTS];
  int           read_file_index    [READ_SLOTS];
  bit           read_check         [READ_SLOTS][16];
  logic [255:0] read_allowed       [READ_SLOTS][16];

  int           worst_latency;
  int           uncontended_reads;
  int           contended_reads;
  longint       bytes_checked;
  longint       file_bytes_checked;
  longint       file_bytes_skipped;

  logic [138:0] expect_memory [0:BUFFER_WORDS];

  function automatic void push_read(input int word, input int gap);
    read_t request;
    request.word       = 11'(word);
    request.gap        = 8'(gap);
    request.file_check = 1'b0;
    request.file_index = '0;
    read_queue.push_back(request);
  endfunction

  function automatic void push_reads(input int first_word, input int span, input int stride, input int total, input int max_gap);
    int offset;
    for (int index = 0; index < total; index++) begin
      offset = index * stride;
      push_read(first_word + (offset + offset / span) % span, max_gap == 0 ? 0 : random_range(0, max_gap));
    end
  endfunction

  function automatic void issue_read(input int serial, input int edge_number);
    int slot;
    slot = serial % READ_SLOTS;
    read_issue_edge[slot]        = edge_number;
    last_issue[read_word[slot] & 3] = edge_number;
  endfunction

  function automatic void step_responses();
    int     slot;
    int     latency;
    int     address;
    logic [7:0] value;
    logic [7:0] file_value;

    if (read_responded < read_accepted) begin
      slot = read_responded % READ_SLOTS;
      if (read_issue_edge[slot] >= 0 && cycle > read_issue_edge[slot] + 5) begin
        fail($sformatf("no response for read of word %0d accepted at edge %0d", read_word[slot], read_accept_edge[slot]));
      end
    end

    if (rd_resp_valid !== 1'b1) return;
    if (read_responded == read_accepted) begin
      fail("read response with no request outstanding");
      return;
    end
    slot = read_responded % READ_SLOTS;
    if (read_issue_edge[slot] < 0 || cycle != read_issue_edge[slot] + 5) begin
      fail($sformatf("read of word %0d accepted at edge %0d answered after edge %0d, expected after edge %0d (%s)",
                     read_word[slot], read_accept_edge[slot], cycle, read_issue_edge[slot] + 5,
                     read_contended[slot] ? "contended" : "uncontended"));
    end
    latency = cycle - read_accept_edge[slot];
    read_response_edge[slot] = cycle;
    if (!read_contended[slot]) begin
      if (latency != 5) fail($sformatf("uncontended read latency %0d", latency));
      if (latency > worst_latency) worst_latency = latency;
      uncontended_reads++;
    end else begin
      contended_reads++;
    end

    for (int k = 0; k < 16; k++) begin
      address = 16 * read_word[slot] + k;
      value   = rd_resp_data[8*k +: 8];
      if (read_check[slot][k]) begin
        if ($isunknown(value)) fail($sformatf("word %0d byte %0d read as %h", read_word[slot], k, value));
        if (!read_allowed[slot][k][value]) begin
          fail($sformatf("word %0d byte %0d (address %0d) read %0d, expected %0d",
                         read_word[slot], k, address, $signed(value), $signed(sum_value[address])));
        end
        bytes_checked++;
      end
      if (read_file[slot]) begin
        file_value = expect_memory[read_file_index[slot]][8*k +: 8];
        if (read_check[slot][k]) begin
          if (value !== file_value) begin
            fail($sformatf("word %0d byte %0d read %0d, vector file expects %0d",
                           read_word[slot], k, $signed(value), $signed(file_value)));
          end
          file_bytes_checked++;
        end else begin
          file_bytes_skipped++;
        end
      end
    end
    read_responded++;
  endfunction

  function automatic void step_readout();
    int  next_edge;
    int  serial;
    int  slot;
    int  macro;
    int  address;
    bit  was_empty;

    next_edge = cycle + 1;

    // ready after the edge just passed
    if (ready_synced && rst_n === 1'b1 && rd_req_ready !== ready_expected) begin
      fail($sformatf("rd_req_ready is %b, expected %b with %0d requests waiting",
                     rd_req_ready, ready_expected, issue_buffer.size()));
    end
    if (!ready_synced && rd_req_ready === 1'b1 && rst_n === 1'b1 && issue_buffer.size() == 0) begin
      ready_synced   = 1'b1;
      ready_expected = 1'b1;
    end

    // oldest waiting request
    was_empty = issue_buffer.size() == 0;
    if (!was_empty) begin
      serial = issue_buffer[0];
      macro  = read_word[serial % READ_SLOTS] & 3;
      if (next_edge - last_issue[macro] >= 4) begin
        issue_read(serial, next_edge);
        void'(issue_buffer.pop_front());
      end
    end

    // next request
    if (!read_loaded && read_queue.size() != 0) begin
      if (read_queue[0].gap != 0) begin
        read_queue[0].gap = read_queue[0].gap - 8'd1;
      end else begin
        read_current = read_queue.pop_front();
        read_loaded  = 1'b1;
      end
    end
    if (read_loaded) begin
      rd_req_valid = 1'b1;
      rd_req_addr  = read_current.word;
    end else begin
      rd_req_valid = 1'b0;
      rd_req_addr  = 11'(random32());
    end

    // request taken at the coming edge
    if (read_loaded && rd_req_ready === 1'b1 && rst_n === 1'b1) begin
      if (read_accepted - read_responded >= READ_SLOTS) fail("bench: too many reads outstanding");
      serial = read_accepted;
      read_accepted++;
      slot = serial % READ_SLOTS;
      read_word[slot]          = int'(read_current.word);
      read_accept_edge[slot]   = next_edge;
      read_issue_edge[slot]    = -1;
      read_response_edge[slot] = -1;
      read_file[slot]          = read_current.file_check;
      read_file_index[slot]    = int'(read_current.file_index);
      for (int k = 0; k < 16; k++) begin
        address = 16 * read_word[slot] + k;
        read_check[slot][k]   = sum_known[address] && !clearing(address);
        read_allowed[slot][k] = allowed_values(address);
      end
      macro = read_word[slot] & 3;
      if (was_empty && next_edge - last_issue[macro] >= 4) begin
        read_contended[slot] = 1'b0;
        issue_read(serial, next_edge);
      end else begin
        read_contended[slot] = 1'b1;
        issue_buffer.push_back(serial);
      end
      read_loaded = 1'b0;
    end
    ready_expected = issue_buffer.size() <= 1;
  endfunction

  // ==========================================================================
  // Port checks and the core-clock step
  // ==========================================================================

  function automatic void check_core_ports();
    if ($isunknown({dm_ready, rd_req_ready, rd_resp_valid, done_valid})) begin
      fail($sformatf("control output unknown: dm_ready %b rd_req_ready %b rd_resp_valid %b done_valid %b",
                     dm_ready, rd_req_ready, rd_resp_valid, done_valid));
    end
    if (core_release_edges < 5 && (dm_ready || rd_req_ready)) begin
      fail($sformatf("ready high %0d edges after rst_n rose", core_release_edges));
    end
    if (core_in_reset && (dm_ready || rd_req_ready || rd_resp_valid || done_valid)) begin
      fail($sformatf("core in reset with dm_ready %b rd_req_ready %b rd_resp_valid %b done_valid %b",
                     dm_ready, rd_req_ready, rd_resp_valid, done_valid));
    end
  endfunction

  always @(negedge clk) begin
    if (!failed && core_checked) begin
      check_core_ports();
      if (drivers_on) begin
        if (rst_n === 1'b1) begin
          step_done();
          step_responses();
        end
        step_readout();
        step_demapper();
      end
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic [7:0]  ring_partial  [$];
  logic [31:0] ring_returned [$];
  bit          ring_busy;
  int          ring_spacing;
  int          ring_return_edge;

  always @(negedge ring_clk) begin
    if (!failed && ring_checked) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (ring_rst_n !== 1'b1 || ring_in_reset) begin
        if (ring_in_reset && ring_out_valid !== 1'b0) fail("ring_out_valid high in ring reset");
        ring_partial.delete();
      end else if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) fail("ring_out_data unknown with ring_out_valid");
        ring_partial.push_back(ring_out_data);
        if (ring_partial.size() == 4) begin
          if (!ring_busy) fail("a frame returned while none was in the ring");
          ring_returned.push_back({ring_partial[0], ring_partial[1], ring_partial[2], ring_partial[3]});
          ring_return_edge = cycle;
          ring_partial.delete();
        end
      end else if (ring_partial.size() != 0) begin
        fail("returned frame has a gap between its bytes");
      end
    end
  end

  task automatic ring_send(input logic [31:0] frame, input int spacing);
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[31 - 8 * index -: 8];
      if (index < 3) begin
        for (int idle = 0; idle < spacing; idle++) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          ring_in_data  = 8'(random32());
        end
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'(random32());
  endtask

  task automatic ring_access(input bit write, input int hop, input int address, input int data, input int timeout,
                             output bit returned, output logic [31:0] back);
    logic [31:0] sent;
    int          waited;
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1'b1;
    ring_returned.delete();
    sent = {write, 3'(hop), 4'b0000, 8'(address), 16'(data)};
    ring_send(sent, ring_spacing);
    waited = 0;
    while (ring_returned.size() == 0 && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    returned = ring_returned.size() != 0;
    back     = returned ? ring_returned.pop_front() : '0;
    if (ring_returned.size() != 0) fail("more than one frame returned for one frame sent");
    ring_busy = 1'b0;
  endtask

  function automatic void check_frame(input bit write, input int address, input logic [31:0] back, input bit error_expected);
    string what;
    what = $sformatf("ring %s of address %02h", write ? "write" : "read", address);
    if ($isunknown(back)) fail($sformatf("%s returned unknown bytes %h", what, back));
    if (back[27] !== 1'b1) fail($sformatf("%s returned unserved (%08h)", what, back));
    if (back[26] !== error_expected) fail($sformatf("%s returned error %b (%08h)", what, back[26], back));
    if (back[31] !== write || back[30:28] !== 3'd0 || back[25:24] !== 2'd0 || back[23:16] !== 8'(address)) begin
      fail($sformatf("%s returned a changed header (%08h)", what, back));
    end
  endfunction

  task automatic reg_write(input int hop, input int address, input int data);
    bit          returned;
    logic [31:0] back;
    ring_access(1'b1, hop, address, data, RING_TIMEOUT, returned, back);
    if (!returned) fail($sformatf("ring write hop %0d address %02h did not return", hop, address));
    check_frame(1'b1, address, back, 1'b0);
  endtask

  task automatic reg_read(input int hop, input int address, output logic [15:0] data);
    bit          returned;
    logic [31:0] back;
    ring_access(1'b0, hop, address, 0, RING_TIMEOUT, returned, back);
    if (!returned) fail($sformatf("ring read hop %0d address %02h did not return", hop, address));
    check_frame(1'b0, address, back, 1'b0);
    data = back[15:0];
  endtask

  task automatic reg_expect_error(input bit write, input int hop, input int address, input bit unmapped);
    bit          returned;
    logic [31:0] back;
    ring_access(write, hop, address, 16'hA5C3, RING_TIMEOUT, returned, back);
    if (!returned) fail($sformatf("ring access hop %0d address %02h did not return", hop, address));
    check_frame(write, address, back, 1'b1);
    if (unmapped && !write && back[15:0] !== 16'h0000) begin
      fail($sformatf("unmapped read hop %0d address %02h returned %04h", hop, address, back[15:0]));
    end
  endtask

  // ==========================================================================
  // Descriptor access
  // ==========================================================================

  task automatic desc_write_fields(input int tag, input int n, input int s, input int b, input bit first);
    reg_write(0, 4 * tag, n);
    desc_n[tag]     = n;
    desc_valid[tag] = 1'b0;
    reg_write(0, 4 * tag + 1, s);
    desc_s[tag]     = s;
    reg_write(0, 4 * tag + 2, (int'(first) << 15) | b);
    desc_b[tag]     = b;
    desc_first[tag] = first;
  endtask

  task automatic desc_commit(input int tag);
    logic [15:0] control;
    reg_write(0, 4 * tag + 3, 1);
    apply_commit(tag);
    reg_read(0, 4 * tag + 3, control);
    if (control[0] !== desc_valid[tag] || control[3] !== desc_rejected[tag] || control[15:5] !== '0) begin
      fail($sformatf("DESC_CTRL of tag %0d reads %04h after commit, expected valid %b rejected %b",
                     tag, control, desc_valid[tag], desc_rejected[tag]));
    end
  endtask

  task automatic desc_load(input int tag, input int n, input int s, input int b, input bit first);
    desc_write_fields(tag, n, s, b, first);
    desc_commit(tag);
  endtask

  task automatic desc_wait_ready(input int tag);
    logic [15:0] control;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(0, 4 * tag + 3, control);
      if (control[1] === 1'b1 && control[2] === 1'b0) begin
        if (clear_open[tag]) clear_seen(tag);
        return;
      end
    end
    fail($sformatf("tag %0d never showed its start state ready and its clear done", tag));
  endtask

  task automatic wait_clears();
    for (int tag = 0; tag < TAGS; tag++) begin
      if (clear_open[tag]) desc_wait_ready(tag);
    end
  endtask

  task automatic check_status();
    logic [15:0] value;
    reg_read(0, STATUS_ADDRESS, value);
    if (value !== {12'h000, status_expected}) begin
      fail($sformatf("STATUS reads %04h, expected %04h", value, {12'h000, status_expected}));
    end
    if (value[3:0] != 4'h0) begin
      reg_write(0, STATUS_ADDRESS, int'(value));
      status_expected = status_expected & ~value[3:0];
      reg_read(0, STATUS_ADDRESS, value);
      if (value !== 16'h0000) fail($sformatf("STATUS reads %04h after its bits were written with ones", value));
    end
  endtask

  task automatic check_desc_valid();
    logic [15:0] value;
    logic [15:0] expected;
    for (int tag = 0; tag < TAGS; tag++) expected[tag] = desc_valid[tag];
    reg_read(0, DESC_VALID_ADDRESS, value);
    if (value !== expected) fail($sformatf("DESC_VALID reads %04h, expected %04h", value, expected));
  endtask

  task automatic check_lane_saturations();
    logic [15:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lane_saturations_known[lane]) fail("bench: saturation count of a lane depends on unknown sums");
      reg_read(lane + 1, LANE_SAT_ADDRESS, value);
      if (int'(value) != lane_saturations[lane]) begin
        fail($sformatf("LANE_SAT of lane %0d reads %0d, expected %0d", lane, value, lane_saturations[lane]));
      end
    end
  endtask

  task automatic clear_lane_saturations();
    logic [15:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(lane + 1, LANE_SAT_ADDRESS, 16'h1234);
      lane_saturations[lane]       = 0;
      lane_saturations_known[lane] = 1'b1;
      reg_read(lane + 1, LANE_SAT_ADDRESS, value);
      if (value !== 16'h0000) fail($sformatf("LANE_SAT of lane %0d reads %0d after a write", lane, value));
    end
  endtask

  // ==========================================================================
  // Traffic control
  // ==========================================================================

  function automatic bit traffic_idle();
    return beat_queue.size() == 0 && !beat_loaded && expected_tag.size() == 0
        && read_queue.size() == 0 && !read_loaded && read_responded == read_accepted;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not finished after %0d cycles: %0d beats queued, %0d done strobes and %0d reads due",
                       limit, beat_queue.size() + int'(beat_loaded), expected_tag.size(),
                       read_queue.size() + int'(read_loaded) + read_accepted - read_responded));
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_beats(input int count);
    int target;
    target = beats_taken + count;
    while (beats_taken < target) @(negedge clk);
  endtask

  task automatic verify_words(input int first_word, input int count);
    int unknown;
    unknown = 0;
    for (int address = 16 * first_word; address < 16 * (first_word + count); address++) begin
      if (!sum_known[address]) unknown++;
    end
    push_reads(first_word, count, 1, count, 0);
    wait_idle(4 * count + 100);
    $display("harq_tb: words %0d to %0d read back, %0d of %0d sums undefined", first_word, first_word + count - 1,
             unknown, 16 * count);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_reset_model();
    for (int address = 0; address < BUFFER_LLRS; address++) begin
      if (history_seq[address].size() != 0) begin
        prune(address);
        if (history_seq[address].size() != 0) sum_loose[address] = 1'b1;
      end
    end

    // clears that were run in the model but not seen to end
    for (int tag = 0; tag < TAGS; tag++) begin
      if (clear_open[tag] && !clear_deferred[tag]) begin
        for (int address = clear_start[tag]; address < clear_start[tag] + clear_count[tag]; address++) begin
          if (prior_state[address] == PRIOR_KNOWN) begin
            history_value[address].delete();
            history_seq[address].delete();
            sum_base[address]  = prior_value[address];
            sum_value[address] = 8'd0;
            sum_loose[address] = 1'b1;
            history_value[address].push_back(8'd0);
            history_seq[address].push_back(started_seq);
          end else if (prior_state[address] == PRIOR_UNKNOWN) begin
            forget_sums(address, 1);
          end
        end
      end
    end
    for (int address = 0; address < BUFFER_LLRS; address++) prior_state[address] = PRIOR_NONE;

    for (int tag = 0; tag < TAGS; tag++) begin
      clear_open[tag]     = 1'b0;
      clear_deferred[tag] = 1'b0;
      desc_valid[tag]     = 1'b0;
      desc_rejected[tag]  = 1'b0;
    end
    open_active = 1'b0;
    expected_tag.delete();
    expected_seq.delete();
    done_seq        = started_seq;
    status_expected = 4'h0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_saturations[lane]       = 0;
      lane_saturations_known[lane] = 1'b1;
    end
    read_responded = read_accepted;
    issue_buffer.delete();
    for (int macro = 0; macro < 4; macro++) last_issue[macro] = -100;
    ready_synced = 1'b0;
  endfunction

  task automatic core_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    core_reset_model();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input real length_ns);
    ring_rst_n = 1'b0;
    overrun_expected = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input real length_ns);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_model();
    overrun_expected = 1'b0;
    #(length_ns);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // The ring takes bytes from the fifth ring edge after its reset pin rises.
  task automatic wait_ring_live();
    repeat (RING_LIVE_EDGES) @(posedge ring_clk);
  endtask

  // Core registers answer with error = 1 until the ring has seen the core leave reset.
  task automatic wait_core_registers();
    bit          returned;
    logic [31:0] back;
    for (int poll = 0; poll < 20; poll++) begin
      ring_access(1'b0, 0, DESC_VALID_ADDRESS, 0, RING_TIMEOUT, returned, back);
      if (!returned) fail("ring read of DESC_VALID did not return");
      if (back[26] === 1'b0) begin
        check_frame(1'b0, DESC_VALID_ADDRESS, back, 1'b0);
        return;
      end
    end
    fail("core registers still answer with error after a core reset");
  endtask

  // A later test of a run resets the core at a rising clk edge, so that only
  // the reset tests assert rst_n between edges.
  task automatic start_clean();
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    if (tests_done == 0) #1.0;
    else @(posedge clk);
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    core_checked  = 1'b1;
    ring_checked  = 1'b1;
    drivers_on    = 1'b1;
    core_reset_model();
    #(RESET_LENGTH_NS + 40.0 + real'(random_range(0, 1000)) / 100.0);
    rst_n = 1'b1;
    #(real'(random_range(0, 3000)) / 100.0);
    ring_rst_n = 1'b1;
    wait_ring_live();
    repeat (8) @(posedge clk);
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  function automatic real subpacket_rate(input int seq);
    int slot;
    slot = seq % MAX_SUBPACKETS;
    return 4.0 * real'(subpacket_beats[slot]) / real'(subpacket_last[slot] - subpacket_offer[slot] + 1);
  endfunction

  // Ends the open subpacket with the next queued beat and drops the rest.
  function automatic void cut_subpacket();
    if (beat_queue.size() == 0 || beat_queue[0].first) begin
      fail("bench: no queued beat left to end the subpacket with");
      return;
    end
    beat_queue[0].last = 1'b1;
    while (beat_queue.size() > 1) void'(beat_queue.pop_back());
  endfunction

  // Tag 15 (N = 5,120, words 448 to 2047) commits a first transmission while
  // tag 0 combines at full rate in words 0 to 319, so its clear shares port A
  // with the writes of tag 0. Its first beat goes in right behind the last
  // beat of tag 0, once the lead has passed.
  task automatic loaded_first(input int start, input bit reads, output int seq);
    int    lead;
    int    lead_used;
    int    commit_edge;
    int    slot;
    int    stalls;
    string load;

    reg_write(0, 4 * 15 + 1, start);
    desc_s[15]     = start;
    desc_valid[15] = 1'b0;

    // tag 0 at full rate, optionally with reads of words 320 to 447
    push_subpacket(0, 16384, VALUES_RANDOM, 0, 0);
    if (reads) push_reads(320, 128, 1, 8000, 0);
    wait_beats(64);

    // The lead counts from the commit reaching the core, which cannot be
    // seen at the pins. It is placed 16 ring cycles before the frame is back
    // at ring_out, because each of the four lane stops holds the whole frame
    // and then sends it on four consecutive ring cycles, so the core applied
    // the write at least that long before.
    reg_write(0, 4 * 15 + 3, 1);
    apply_commit(15);
    commit_edge = ring_return_edge - int'($floor(real'(LANE_STOP_EDGES) * RING_PERIOD_NS / clk_period));
    lead        = (5 * 5120 + 47) / 48 + 128;

    // Cutting two edges early offers the first beat of tag 15 at the end of
    // the lead, or one edge later.
    while (cycle < commit_edge + lead - 2) @(negedge clk);
    if (!open_active || open_tag != 0) fail("bench: tag 0 ended before the lead had passed");
    cut_subpacket();
    seq = started_seq + 1;
    push_subpacket(15, 12800, VALUES_RANDOM, 0, 0);

    // reads stop with the last beat of tag 15
    while (open_active || beat_loaded || beat_queue.size() != 0) @(negedge clk);
    if (reads && read_queue.size() == 0) fail("bench: reads ended before the last beat of tag 15");
    read_queue.delete();
    wait_idle(2000);

    slot      = seq % MAX_SUBPACKETS;
    lead_used = subpacket_offer[slot] - commit_edge;
    stalls    = subpacket_early[slot] - subpacket_offer[slot] - 15;
    load      = reads ? "tag 0 and reads" : "tag 0";
    if (expected_seq.size() != 0 || done_seq < seq) fail("bench: tag 15 subpacket not finished");
    if (lead_used < lead) fail($sformatf("bench: first beat of tag 15 offered %0d cycles after its commit", lead_used));
    $display("harq_tb: tag 15 at s = %0d under %s, offered %0d cycles after the commit, first beat waited %0d,",
             start, load, lead_used, subpacket_wait[slot]);
    $display("harq_tb: first 16 beats stalled %0d cycles, %0.2f LLRs per cycle", stalls, subpacket_rate(seq));

    // Only the fence cycle behind the last beat of tag 0 may hold the start.
    if (subpacket_wait[slot] > FIRST_BEAT_WAIT || stalls > FIRST_BEAT_WAIT) begin
      fail($sformatf("tag 15 offered %0d cycles after its commit under %s: first beat waited %0d, first 16 beats %0d",
                     lead_used, load, subpacket_wait[slot], stalls));
    end
  endtask

  // Workload segments against the throughput model, in percent over its figure
  logic [31:0] segment_memory [0:SEGMENTS];
  int          segment_first;
  int          segment_index;

  task automatic segment_begin();
    segment_first = started_seq + 1;
  endtask

  task automatic segment_end();
    int cycles;
    int expected;
    cycles   = subpacket_done[started_seq % MAX_SUBPACKETS] - subpacket_offer[segment_first % MAX_SUBPACKETS];
    expected = int'(segment_memory[segment_index + 1]);
    $display("harq_tb: segment %0d, subpackets %0d to %0d, %0d cycles, throughput model %0d (%0.1f%%)",
             segment_index + 1, segment_first, started_seq, cycles, expected,
             100.0 * real'(cycles - expected) / real'(expected));
    if (100 * cycles > (100 + SEGMENT_MARGIN) * expected) begin
      fail($sformatf("segment %0d took %0d cycles, more than %0d%% over the throughput model's %0d",
                     segment_index + 1, cycles, SEGMENT_MARGIN, expected));
    end
    segment_index++;
  endtask

  task automatic test_workload();
    int   big_seq;
    int   slot;
    real  rate;
    real  lowest;
    int   lowest_seq;
    int   loaded_seq [2];
    real  loaded_lowest;

    require_file("tests/cases/throughput.hex");
    $readmemh("tests/cases/throughput.hex", segment_memory);
    if (segment_memory[0] != SEGMENTS) fail("bench: tests/cases/throughput.hex does not hold the workload's segments");
    segment_index = 0;

    start_clean();
    watchdog_ns = 1.5e6;

    // first transmissions at N = 128 and the 5,120-bit packet
    desc_load(1, 128, 0, 1600, 1'b1);
    desc_load(2, 128, 0, 1640, 1'b1);
    desc_load(0, 5120, 0, 0, 1'b1);
    desc_wait_ready(1);
    desc_wait_ready(2);
    desc_wait_ready(0);
    measuring = 1'b1;
    segment_begin();
    push_subpacket(1, 640, VALUES_RANDOM, 0, 0);
    push_subpacket(2, 640, VALUES_RANDOM, 0, 0);
    wait_idle(2000);
    segment_end();

    // 25,600 LLRs with reads of the finished packets
    big_seq = started_seq + 1;
    segment_begin();
    push_subpacket(0, 25600, VALUES_RANDOM, 0, 0);
    push_reads(1600, 80, 1, 1200, 0);
    push_reads(1600, 80, 2, 1200, 0);
    push_reads(1600, 80, 4, 600, 0);

    // later descriptors set up meanwhile
    desc_load(6, 5120, 19200, 0, 1'b0);
    desc_load(7, 128, 128, 1600, 1'b0);
    desc_load(8, 128, 384, 1600, 1'b0);
    desc_load(9, 128, 0, 1640, 1'b0);
    desc_load(10, 128, 500, 1640, 1'b0);
    desc_load(11, 3864, 1000, 0, 1'b0);
    desc_load(12, 2328, 4000, 0, 1'b0);
    desc_load(13, 1560, 7796, 0, 1'b0);
    desc_load(14, 792, 2000, 0, 1'b0);
    desc_write_fields(3, 512, 0, 1680, 1'b1);
    desc_write_fields(4, 256, 0, 1840, 1'b1);
    desc_write_fields(5, 408, 0, 1920, 1'b1);
    wait_idle(20000);
    segment_end();
    slot = big_seq % MAX_SUBPACKETS;

    // retransmission that wraps the codeword
    desc_wait_ready(6);
    segment_begin();
    push_subpacket(6, 12800, VALUES_RANDOM, 0, 0);
    push_reads(1600, 80, 2, 1500, 0);
    wait_idle(12000);
    segment_end();

    // Short first transmissions, L = 5N/4 and 5N/2. The first beat follows
    // the last commit by the lead time that the clear needs, 5N/48 + 128
    // cycles and at least 160, without waiting for the clear itself.
    for (int tag = 3; tag < 6; tag++) begin
      reg_write(0, 4 * tag + 3, 1);
      apply_commit(tag);
    end
    repeat (5 * 408 / 48 + 128) @(negedge clk);
    push_subpacket(3, 640, VALUES_RANDOM, 0, 0);
    push_subpacket(4, 640, VALUES_RANDOM, 0, 0);
    push_subpacket(5, 1020, VALUES_RANDOM, 0, 0);
    push_reads(0, 1600, 1, 600, 0);
    wait_idle(3000);

    // back-to-back subpackets at N = 128
    segment_begin();
    push_subpacket(7, 256, VALUES_RANDOM, 0, 0);
    push_subpacket(9, 640, VALUES_RANDOM, 0, 0);
    push_subpacket(8, 640, VALUES_RANDOM, 0, 0);
    push_subpacket(10, 256, VALUES_RANDOM, 0, 0);
    push_subpacket(7, 256, VALUES_RANDOM, 0, 0);
    push_subpacket(7, 256, VALUES_RANDOM, 0, 0);
    push_subpacket(9, 640, VALUES_RANDOM, 0, 0);
    push_subpacket(10, 256, VALUES_RANDOM, 0, 0);
    push_subpacket(8, 640, VALUES_RANDOM, 0, 0);
    push_reads(0, 1600, 4, 300, 0);
    wait_idle(4000);
    segment_end();

    // pruned sizes, retransmitted over the finished 5,120-bit packet
    segment_begin();
    push_subpacket(11, 7728, VALUES_RANDOM, 0, 0);
    push_subpacket(12, 4656, VALUES_RANDOM, 0, 0);
    push_subpacket(13, 3120, VALUES_RANDOM, 0, 0);
    push_subpacket(14, 1584, VALUES_RANDOM, 0, 0);
    push_reads(1600, 80, 1, 2000, 0);
    wait_idle(8000);
    segment_end();
    measuring = 1'b0;
    check_desc_valid();

    // whole buffer
    verify_words(0, BUFFER_WORDS);
    check_status();

    // tag 0 over words 0 to 319, a finished N = 408 packet in words 320 to 447
    desc_load(0, 1024, 0, 0, 1'b1);
    desc_load(5, 408, 0, 320, 1'b1);
    desc_write_fields(15, 5120, 0, 448, 1'b1);
    desc_wait_ready(0);
    desc_wait_ready(5);
    push_subpacket(5, 2040, VALUES_RANDOM, 0, 0);
    wait_idle(2000);

    // first transmission under load, then again with full-rate reads
    measuring = 1'b1;
    loaded_first(0, 1'b0, loaded_seq[0]);
    loaded_first(5116, 1'b1, loaded_seq[1]);
    measuring = 1'b0;
    check_desc_valid();
    verify_words(0, BUFFER_WORDS);
    check_status();

    // figures
    lowest     = 4.0;
    lowest_seq = 0;
    for (int seq = 1; seq <= started_seq; seq++) begin
      if (subpacket_measured[seq % MAX_SUBPACKETS]) begin
        rate = subpacket_rate(seq);
        if (rate < lowest) begin
          lowest     = rate;
          lowest_seq = seq;
        end
      end
    end
    if (uncontended_reads == 0) fail("no uncontended read was measured");
    if (segment_index != SEGMENTS) fail($sformatf("bench: %0d of %0d workload segments measured", segment_index, SEGMENTS));
    $display("harq_tb: slowest subpacket %0d, %0d LLRs", lowest_seq, 4 * subpacket_beats[lowest_seq % MAX_SUBPACKETS]);
    $display("harq_tb: %0d uncontended and %0d contended reads, %0d sums compared", uncontended_reads, contended_reads,
             bytes_checked);
    $display("FIGURE subpacket_cycles %0d", subpacket_done[slot] - subpacket_offer[slot]);
    $display("FIGURE min_llr_per_cycle %0.2f", lowest);
    $display("FIGURE peak_llr_per_cycle %0.2f", 4.0 * real'(window_best) / 64.0);
    $display("FIGURE read_latency_cycles %0d", worst_latency);
    loaded_lowest = subpacket_rate(loaded_seq[0]);
    if (subpacket_rate(loaded_seq[1]) < loaded_lowest) loaded_lowest = subpacket_rate(loaded_seq[1]);
    $display("FIGURE loaded_first_llr_per_cycle %0.2f", loaded_lowest);
  endtask

  // ==========================================================================
  // Test: vector files from the reference model
  // ==========================================================================

  logic [40:0] desc_memory  [0:TAGS-1];
  logic [29:0] beat_memory  [0:MAX_BEATS];

  function automatic void require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("vector file %s is missing", path));
      return;
    end
    $fclose(handle);
  endfunction

  task automatic run_scenario(input string name);
    int          beats;
    int          words;
    logic [40:0] entry;
    logic [29:0] beat;
    read_t       request;

    $readmemh({"tests/cases/", name, ".desc.hex"}, desc_memory);
    $readmemh({"tests/cases/", name, ".beats.hex"}, beat_memory);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_memory);
    beats = int'(beat_memory[0]);
    words = int'(expect_memory[0]);
    if (beats > MAX_BEATS || words > BUFFER_WORDS) fail($sformatf("vector files of %s are too long", name));

    // descriptors in tag order
    for (int tag = 0; tag < TAGS; tag++) begin
      entry = desc_memory[tag];
      if (entry[40]) desc_load(tag, int'(entry[12:0]), int'(entry[27:13]), int'(entry[38:28]), entry[39]);
    end

    // beats in file order
    for (int index = 1; index <= beats; index++) begin
      beat = beat_memory[index];
      push_beat(int'(beat[27:24]), beat[28], beat[29], beat[23:0], 0);
    end
    wait_idle(8 * beats + 2000);
    wait_clears();

    // expected words
    for (int index = 1; index <= words; index++) begin
      request.word       = expect_memory[index][138:128];
      request.gap        = 8'd0;
      request.file_check = 1'b1;
      request.file_index = 12'(index);
      read_queue.push_back(request);
    end
    wait_idle(4 * words + 200);
    check_status();
    $display("harq_tb: scenario %s, %0d beats, %0d words", name, beats, words);
  endtask

  task automatic test_vectors();
    string names [9];
    bit    continued [9];
    names     = '{"punct_first", "repeat", "saturate", "prune_1", "prune_2", "multi_tag", "collide", "retx_1", "retx_2"};
    continued = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1};

    foreach (names[index]) begin
      require_file({"tests/cases/", names[index], ".desc.hex"});
      require_file({"tests/cases/", names[index], ".beats.hex"});
      require_file({"tests/cases/", names[index], ".expect.hex"});
    end
    start_clean();
    watchdog_ns = 1.5e6;

    // a set starts after a core reset, and the soft buffer carries over
    foreach (names[index]) begin
      if (index != 0 && !continued[index]) begin
        core_reset_pulse(RESET_LENGTH_NS);
        repeat (8) @(posedge clk);
        wait_core_registers();
      end
      run_scenario(names[index]);
    end
    if (file_bytes_checked == 0) fail("no sum of the vector files was compared");
    $display("harq_tb: %0d sums compared with the vector files, %0d undefined and skipped", file_bytes_checked,
             file_bytes_skipped);
  endtask

  // ==========================================================================
  // Test: read-modify-write hazards
  // ==========================================================================

  task automatic hammer_reads(input int count);
    int words [4];
    words = '{0, 4, 2, 6};
    for (int index = 0; index < count; index++) push_read(words[index % 4], random_range(0, 1));
  endtask

  task automatic test_rmw_hazards();
    int slot;
    int base;
    int address;

    start_clean();
    watchdog_ns = 1.5e6;

    // four offsets of one N = 128 packet that meet in words 0, 2, 4 and 6
    desc_load(0, 128, 0, 0, 1'b1);
    desc_load(1, 128, 64, 0, 1'b0);
    desc_load(2, 128, 32, 0, 1'b0);
    desc_load(3, 128, 96, 0, 1'b0);
    desc_load(4, 128, 0, 40, 1'b1);
    for (int tag = 0; tag < 5; tag++) desc_wait_ready(tag);
    slot = perm_slot(128);
    for (int k = 0; k < 4; k++) begin
      base = llr_address(128, 0, 0, slot, k);
      for (int tag = 1; tag < 4; tag++) begin
        address = llr_address(128, desc_s[tag], 0, slot, k);
        if (address >> 4 != base >> 4 || (address & 3) == (base & 3)) fail("bench: offsets do not share words");
      end
    end

    // back-to-back adds to one byte
    for (int index = 0; index < 48; index++) push_subpacket(0, 4, VALUES_RANDOM, 0, 0);
    hammer_reads(96);
    wait_idle(2000);

    // one word, other bytes, consecutive subpackets
    for (int index = 0; index < 96; index++) push_subpacket(index % 4, 4, VALUES_RANDOM, 0, random_range(0, 1));
    hammer_reads(128);
    wait_idle(3000);

    // three-cycle row collision: s = 0 for 8 LLRs, then s = 32
    for (int index = 0; index < 24; index++) begin
      push_subpacket(0, 8, VALUES_RANDOM, 0, index < 8 ? 0 : random_range(0, 3));
      push_subpacket(2, 8, VALUES_RANDOM, 0, 0);
    end
    hammer_reads(64);
    wait_idle(3000);

    // saturation at both rails
    for (int index = 0; index < 12; index++) push_subpacket(0, 4, VALUES_CONSTANT, 31, 0);
    for (int index = 0; index < 36; index++) push_subpacket(1 + index % 3, 4, VALUES_CONSTANT, 31, 0);
    hammer_reads(48);
    wait_idle(2000);
    for (int index = 0; index < 16; index++) push_subpacket(0, 4, VALUES_CONSTANT, -32, 0);
    for (int index = 0; index < 36; index++) push_subpacket(1 + index % 3, 4, VALUES_CONSTANT, -32, 0);
    hammer_reads(64);
    wait_idle(2000);
    for (int k = 0; k < 4; k++) begin
      if (sum_value[k * 32] !== 8'h81) fail("bench: saturation phase did not reach -127");
    end
    verify_words(0, 8);
    check_lane_saturations();

    // full-rate accumulation with reads of its own rows
    push_subpacket(4, 2560, VALUES_RANDOM, 0, 0);
    for (int index = 0; index < 200; index++) begin
      address = 40 + random_range(0, 39);
      push_read(address, 0);
      if (address + 4 < 80) push_read(address + 4, 0);
    end
    wait_idle(4000);
    push_subpacket(4, 1280, VALUES_SMALL, 0, 0);
    push_reads(40, 40, 1, 320, 0);
    wait_idle(3000);

    verify_words(0, 80);
    check_lane_saturations();
    check_status();
    $display("harq_tb: %0d uncontended and %0d contended reads, %0d sums compared", uncontended_reads, contended_reads,
             bytes_checked);
  endtask

  // ==========================================================================
  // Test: readout rules
  // ==========================================================================

  task automatic expect_read(input int serial, input bit contended, input int latency);
    int slot;
    slot = serial % READ_SLOTS;
    if (read_contended[slot] != contended || read_response_edge[slot] - read_accept_edge[slot] != latency) begin
      fail($sformatf("read of word %0d: %s with latency %0d, expected %s with latency %0d", read_word[slot],
                     read_contended[slot] ? "contended" : "uncontended", read_response_edge[slot] - read_accept_edge[slot],
                     contended ? "contended" : "uncontended", latency));
    end
  endtask

  task automatic test_readout();
    int first;
    int strides [7];

    start_clean();
    watchdog_ns = 1.5e6;

    desc_load(0, 512, 0, 0, 1'b1);
    desc_wait_ready(0);
    push_subpacket(0, 2560, VALUES_RANDOM, 0, 0);
    wait_idle(2000);

    // w = 0 then w = 4 on consecutive cycles
    first = read_accepted;
    push_read(0, 0);
    push_read(4, 0);
    wait_idle(100);
    expect_read(first, 1'b0, 5);
    expect_read(first + 1, 1'b1, 8);

    // three requests to one macro fill the buffer
    first = read_accepted;
    push_read(8, 0);
    push_read(12, 0);
    push_read(16, 0);
    push_read(1, 0);
    wait_idle(100);
    expect_read(first, 1'b0, 5);
    expect_read(first + 1, 1'b1, 8);
    expect_read(first + 2, 1'b1, 11);

    // other macros pass a waiting request only in order
    first = read_accepted;
    push_read(20, 0);
    push_read(24, 0);
    push_read(21, 0);
    push_read(22, 0);
    wait_idle(100);
    expect_read(first, 1'b0, 5);
    expect_read(first + 1, 1'b1, 8);

    // strides
    strides = '{1, 2, 3, 4, 5, 8, 16};
    foreach (strides[index]) begin
      push_reads(0, 160, strides[index], 96, 0);
      wait_idle(600);
    end

    // random words and gaps
    for (int index = 0; index < 600; index++) begin
      push_read(random_range(0, 159), random_range(0, 2) == 0 ? random_range(0, 4) : 0);
    end
    wait_idle(4000);

    // reads while the same region combines
    desc_load(1, 512, 1000, 0, 1'b0);
    desc_wait_ready(1);
    push_subpacket(1, 2560, VALUES_RANDOM, 0, 0);
    for (int index = 0; index < 800; index++) push_read(random_range(0, 159), 0);
    wait_idle(5000);

    // One-beat subpackets whose four LLRs all map to one lane (lane 3 at
    // N = 408, B = 26, s = 1324, lane 0 at B = 2, s = 432) fill that lane's
    // link while the other three pass every fence at once. The lane then
    // finishes tens of cycles behind the others, so a done strobe that does
    // not wait for it is seen by the reads of the tail words. The dispatcher
    // fence counters wrap at 16 and 32, so each run holds more than 16.
    desc_load(2, 408, 1324, 26, 1'b0);
    desc_load(3, 408, 432, 2, 1'b0);
    desc_wait_ready(2);
    desc_wait_ready(3);
    read_after_done = 1'b1;
    for (int tag = 2; tag < 4; tag++) begin
      first = started_seq;
      for (int index = 0; index < 24; index++) push_subpacket(tag, 4, VALUES_RANDOM, 0, 0);
      wait_idle(2000);
      $display("harq_tb: lane %0d alone, subpackets %0d to %0d, the last done %0d cycles after its beat",
               tag == 2 ? 3 : 0, first + 1, started_seq,
               subpacket_done[started_seq % MAX_SUBPACKETS] - subpacket_last[started_seq % MAX_SUBPACKETS]);
    end
    read_after_done = 1'b0;

    verify_words(0, 160);
    check_status();
    $display("harq_tb: %0d uncontended and %0d contended reads, %0d sums compared", uncontended_reads, contended_reads,
             bytes_checked);
  endtask

  // ==========================================================================
  // Test: illegal sequences and descriptors
  // ==========================================================================

  task automatic test_illegal();
    logic [15:0] control;
    int          seq;

    start_clean();
    watchdog_ns = 1.5e6;

    desc_load(0, 128, 0, 0, 1'b1);
    desc_load(1, 256, 0, 40, 1'b1);
    desc_wait_ready(0);
    desc_wait_ready(1);
    check_desc_valid();

    // orphan beats
    push_beat(0, 1'b0, 1'b0, 24'h123456, 0);
    push_beat(1, 1'b0, 1'b1, 24'h654321, 0);
    push_beat(0, 1'b0, 1'b0, 24'h0F0F0F, 3);
    wait_idle(200);
    check_status();

    // first beat inside an open subpacket
    push_subpacket(0, 640, VALUES_RANDOM, 0, 0);
    void'(beat_queue.pop_back());
    push_subpacket(1, 32, VALUES_RANDOM, 0, 0);
    wait_idle(1000);
    check_status();

    // tag change inside a subpacket
    push_subpacket(0, 64, VALUES_RANDOM, 0, 0);
    for (int index = 2; index < 10; index++) beat_queue[beat_queue.size() - index].tag = 4'(index % 3 + 1);
    wait_idle(1000);
    check_status();

    // never committed
    push_subpacket(2, 16, VALUES_RANDOM, 0, 0);
    wait_idle(500);
    check_status();

    // rejected commits
    desc_load(3, 100, 0, 200, 1'b0);
    desc_load(4, 130, 0, 200, 1'b0);
    desc_load(5, 128, 640, 200, 1'b0);
    desc_load(6, 128, 2, 200, 1'b0);
    desc_load(7, 5120, 0, 449, 1'b0);
    desc_load(8, 5124, 0, 0, 1'b0);
    desc_load(9, 5120, 0, 448, 1'b0);
    check_desc_valid();
    push_subpacket(3, 16, VALUES_RANDOM, 0, 0);
    push_subpacket(7, 16, VALUES_RANDOM, 0, 0);
    push_subpacket(0, 16, VALUES_RANDOM, 0, 0);
    wait_idle(500);
    check_status();

    // invalidated, then committed again
    reg_write(0, 4 * 1 + 3, 2);
    desc_valid[1] = 1'b0;
    check_desc_valid();
    push_subpacket(1, 64, VALUES_RANDOM, 0, 0);
    wait_idle(500);
    check_status();
    desc_commit(1);
    desc_wait_ready(1);
    push_subpacket(1, 64, VALUES_RANDOM, 0, 0);
    wait_idle(500);
    check_status();

    // field written while a subpacket of the tag is in flight
    push_subpacket(0, 5120, VALUES_RANDOM, 0, 0);
    wait_beats(40);
    seq = open_seq;
    reg_write(0, 4 * 0 + 1, 64);
    desc_s[0]     = 64;
    desc_valid[0] = 1'b0;
    reg_read(0, 4 * 0 + 3, control);
    if (!open_active || open_seq != seq) fail("bench: subpacket ended before the descriptor write");
    if (control[0] !== 1'b0 || control[4] !== 1'b1) fail($sformatf("DESC_CTRL reads %04h during its subpacket", control));
    push_subpacket(0, 16, VALUES_RANDOM, 0, 0);
    wait_idle(2000);
    check_status();
    reg_write(0, 4 * 0 + 2, 0);
    desc_first[0] = 1'b0;
    desc_commit(0);
    desc_wait_ready(0);
    push_subpacket(0, 64, VALUES_RANDOM, 0, 0);
    wait_idle(500);
    reg_read(0, 4 * 0 + 3, control);
    if (control[4] !== 1'b0) fail("DESC_CTRL shows a subpacket in flight when none is");
    check_status();

    // clear of one tag while another combines
    push_subpacket(0, 5120, VALUES_RANDOM, 0, 0);
    wait_beats(20);
    desc_load(1, 256, 8, 40, 1'b1);
    push_subpacket(1, 1280, VALUES_RANDOM, 0, 0);
    wait_idle(4000);

    // commit while a subpacket of the tag is in flight
    push_subpacket(0, 5120, VALUES_RANDOM, 0, 0);
    wait_beats(20);
    seq = open_seq;
    reg_write(0, 4 * 0 + 1, 128);
    desc_s[0]     = 128;
    desc_valid[0] = 1'b0;
    desc_commit(0);
    if (!open_active || open_seq != seq) fail("bench: subpacket ended before the commit");
    push_subpacket(0, 256, VALUES_RANDOM, 0, 0);
    wait_idle(4000);
    check_status();

    // commit with first = 1 while a subpacket of the tag is in flight
    push_subpacket(1, 5120, VALUES_RANDOM, 0, 0);
    wait_beats(20);
    seq = open_seq;
    desc_commit(1);
    if (!open_active || open_seq != seq) fail("bench: subpacket ended before the commit");
    push_subpacket(1, 640, VALUES_RANDOM, 0, 0);
    wait_idle(4000);

    verify_words(0, 120);
    check_desc_valid();
    check_status();
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic randomize_inputs();
    dm_valid      = random32() % 2 == 0;
    dm_llr        = 24'(random32());
    dm_tag        = 4'(random32());
    dm_first      = random32() % 2 == 0;
    dm_last       = random32() % 2 == 0;
    rd_req_valid  = random32() % 2 == 0;
    rd_req_addr   = 11'(random32());
    ring_in_valid = random32() % 2 == 0;
    ring_in_data  = 8'(random32());
  endtask

  // First frame after a reset. A core register may still answer with error = 1
  // while the core leaves reset, so only a served read is judged.
  task automatic early_frame(input bit core_was_reset);
    bit          returned;
    logic [31:0] back;
    ring_access(1'b0, 0, DESC_VALID_ADDRESS, 0, RING_TIMEOUT, returned, back);
    if (!returned) fail("first frame after a reset did not return");
    if (back[26] !== 1'b1 || !core_was_reset) begin
      check_frame(1'b0, DESC_VALID_ADDRESS, back, 1'b0);
      if (core_was_reset && back[15:0] !== 16'h0000) fail($sformatf("DESC_VALID reads %04h after a core reset", back[15:0]));
    end
  endtask

  task automatic sweep_write(input bit ring_side, input int span);
    int          address;
    logic [14:0] old_value;
    logic [14:0] new_value;
    logic [15:0] value;
    bit          returned;
    logic [31:0] back;
    real         offset;

    address   = 4 * 9 + 1;
    old_value = 15'h0000;
    for (int step = 0; step < span; step++) begin

      // A core reset may clear the field, so zero is never used as the old value.
      if (old_value == 15'h0000) begin
        old_value = 15'h2D2D;
        reg_write(0, address, int'(old_value));
      end
      new_value = ~old_value;
      offset    = RING_PERIOD_NS * (real'(step) + real'(random_range(5, 95)) / 100.0);
      fork
        ring_access(1'b1, 0, address, int'(new_value), ring_side ? 2 * span + 20 : RING_TIMEOUT, returned, back);
        begin
          @(negedge ring_clk);
          #(offset);
          if (ring_side) ring_reset_pulse(RESET_LENGTH_NS);
          else           core_reset_pulse(RESET_LENGTH_NS);
        end
      join
      if (ring_side) begin
        wait_ring_live();
      end else begin
        if (!returned) fail($sformatf("write frame lost when the core reset hit ring cycle %0d", step));
        repeat (8) @(posedge clk);
      end
      wait_core_registers();
      reg_read(0, address, value);
      if (value[14:0] !== old_value && value[14:0] !== new_value && (ring_side || value[14:0] !== 15'h0000)) begin
        fail($sformatf("DESC_S reads %04h after a %s reset in ring cycle %0d of a write of %04h over %04h",
                       value, ring_side ? "ring" : "core", step, new_value, old_value));
      end
      if (!ring_side && returned && back[26] === 1'b0 && value[14:0] === old_value) begin
        fail($sformatf("write reported done in ring cycle %0d was not applied", step));
      end
      old_value = value[14:0];
    end
  endtask

  task automatic traffic_for_reset(input int retransmit_tag);
    push_subpacket(retransmit_tag, 2560, VALUES_RANDOM, 0, 0);
    push_reads(80, 40, 3, 600, 1);
  endtask

  task automatic test_resets();
    logic [15:0] value;
    int          span;
    int          start;

    watchdog_ns = 3.0e6;

    // random start state, then both resets together
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = 8'h00;
    for (int index = 0; index < 64; index++) begin
      @(negedge clk);
      randomize_inputs();
    end
    #(real'(random_range(0, 800)) / 100.0);
    core_checked  = 1'b1;
    ring_checked  = 1'b1;
    ring_in_valid = 1'b0;
    drivers_on    = 1'b1;
    push_subpacket(0, 4, VALUES_RANDOM, 0, 0);
    push_read(5, 0);
    both_reset_pulse(RESET_LENGTH_NS);
    wait_ring_live();
    early_frame(1'b1);
    wait_idle(200);
    wait_core_registers();
    check_status();

    // two packets to keep through the resets
    desc_load(0, 256, 0, 0, 1'b1);
    desc_load(1, 128, 0, 80, 1'b1);
    desc_wait_ready(0);
    desc_wait_ready(1);
    push_subpacket(0, 1280, VALUES_RANDOM, 0, 0);
    push_subpacket(1, 640, VALUES_RANDOM, 0, 0);
    wait_idle(2000);
    desc_load(2, 256, 0, 0, 1'b0);
    desc_wait_ready(2);

    // core reset alone in mid-traffic
    traffic_for_reset(2);
    wait_beats(150);
    @(negedge clk);
    #(real'(random_range(0, 800)) / 100.0);
    core_reset_pulse(RESET_LENGTH_NS);
    early_frame(1'b1);
    wait_idle(3000);
    wait_core_registers();
    check_status();
    check_desc_valid();
    verify_words(80, 40);

    // ring reset alone in mid-traffic, with a frame in the ring
    desc_load(0, 256, 0, 0, 1'b1);
    desc_load(2, 256, 0, 0, 1'b0);
    desc_wait_ready(0);
    push_subpacket(0, 1280, VALUES_RANDOM, 0, 0);
    traffic_for_reset(2);
    wait_beats(200);
    ring_returned.delete();
    fork
      ring_send({1'b0, 3'd2, 4'b0000, 8'(LANE_SAT_ADDRESS), 16'h0000}, 0);
      begin
        repeat (7) @(posedge ring_clk);
        #(real'(random_range(100, 3000)) / 100.0);
        ring_reset_pulse(RESET_LENGTH_NS);
      end
    join
    wait_ring_live();
    if (ring_returned.size() != 0) fail("frame in the ring survived a ring reset");
    reg_read(0, 4 * 0, value);
    if (value[12:0] !== 13'd256) fail($sformatf("DESC_N of tag 0 reads %04h after a ring reset", value));
    wait_idle(3000);
    reg_read(0, RING_STATUS_ADDRESS, value);
    if (value !== {15'h0000, overrun_expected}) fail($sformatf("RING_STATUS reads %04h after a ring reset", value));
    verify_words(0, 120);
    check_status();

    // both resets together in mid-traffic
    traffic_for_reset(2);
    wait_beats(100);
    fork
      ring_send({1'b0, 3'd0, 4'b0000, 8'(4 * 2), 16'h0000}, 0);
      begin
        repeat (3) @(posedge ring_clk);
        #(real'(random_range(100, 3000)) / 100.0);
        both_reset_pulse(RESET_LENGTH_NS);
      end
    join
    wait_ring_live();
    early_frame(1'b1);
    wait_idle(3000);
    wait_core_registers();
    check_status();
    check_desc_valid();
    verify_words(80, 40);

    // ring access while the core is in reset
    #(1.3);
    rst_n = 1'b0;
    core_reset_model();
    reg_expect_error(1'b0, 0, DESC_VALID_ADDRESS, 1'b0);
    reg_expect_error(1'b1, 0, 4 * 3, 1'b0);
    reg_expect_error(1'b0, 3, LANE_SAT_ADDRESS, 1'b0);
    reg_read(0, RING_STATUS_ADDRESS, value);
    if (value !== 16'h0000) fail($sformatf("RING_STATUS reads %04h", value));
    push_read(90, 0);
    push_subpacket(5, 4, VALUES_RANDOM, 0, 0);
    rst_n = 1'b1;
    wait_idle(200);
    wait_core_registers();
    check_status();

    // length of one register write, then resets swept across it
    start = ring_cycle;
    reg_write(0, 4 * 9, 128);
    span = ring_cycle - start;
    $display("harq_tb: a top register write takes %0d ring cycles", span);
    sweep_write(1'b0, span);
    sweep_write(1'b1, span);

    // combining works after all of it
    desc_load(0, 256, 0, 0, 1'b1);
    desc_wait_ready(0);
    push_subpacket(0, 1280, VALUES_RANDOM, 0, 0);
    push_reads(80, 40, 1, 80, 0);
    wait_idle(2000);
    verify_words(0, 120);
    check_status();
  endtask

  // ==========================================================================
  // Test: register ring
  // ==========================================================================

  task automatic test_ring();
    logic [15:0] value;
    bit          returned;
    logic [31:0] back;
    int          unmapped [6];

    start_clean();
    watchdog_ns = 2.0e6;

    // descriptor fields read back
    for (int tag = 0; tag < TAGS; tag++) reg_write(0, 4 * tag, 128 + 8 * tag + 3 * (tag % 2));
    for (int tag = 0; tag < TAGS; tag++) begin
      reg_read(0, 4 * tag, value);
      if (value !== 16'(128 + 8 * tag + 3 * (tag % 2))) fail($sformatf("DESC_N of tag %0d reads %04h", tag, value));
    end
    for (int tag = 0; tag < TAGS; tag += 5) begin
      reg_write(0, 4 * tag + 1, 16'hFFFF);
      reg_write(0, 4 * tag + 2, 16'hFFFF);
      reg_read(0, 4 * tag + 1, value);
      if (value !== 16'h7FFF) fail($sformatf("DESC_S of tag %0d reads %04h after writing ones", tag, value));
      reg_read(0, 4 * tag + 2, value);
      if (value !== 16'h87FF) fail($sformatf("DESC_B of tag %0d reads %04h after writing ones", tag, value));
      reg_write(0, 4 * tag, 16'hFFFF);
      reg_read(0, 4 * tag, value);
      if (value !== 16'h1FFF) fail($sformatf("DESC_N of tag %0d reads %04h after writing ones", tag, value));
    end

    // commit, valid bits, invalidate
    desc_load(2, 256, 12, 100, 1'b0);
    desc_load(13, 768, 3840 - 4, 300, 1'b1);
    desc_load(15, 128, 0, 2007, 1'b1);
    desc_wait_ready(13);
    desc_wait_ready(15);
    check_desc_valid();
    reg_read(0, 4 * 2 + 1, value);
    if (value !== 16'd12) fail($sformatf("DESC_S of tag 2 reads %04h", value));
    reg_read(0, 4 * 13 + 2, value);
    if (value !== 16'h812C) fail($sformatf("DESC_B of tag 13 reads %04h", value));
    reg_write(0, 4 * 13 + 3, 2);
    desc_valid[13] = 1'b0;
    check_desc_valid();
    reg_write(0, 4 * 2, 256);
    desc_valid[2] = 1'b0;
    check_desc_valid();

    // STATUS is write-one-to-clear
    push_beat(0, 1'b0, 1'b0, 24'h0, 0);
    push_subpacket(15, 16, VALUES_RANDOM, 0, 0);
    beat_queue[beat_queue.size() - 2].tag = 4'd3;
    wait_idle(500);
    reg_read(0, STATUS_ADDRESS, value);
    if (value !== 16'h0005) fail($sformatf("STATUS reads %04h, expected 0005", value));
    reg_write(0, STATUS_ADDRESS, 16'h0000);
    reg_read(0, STATUS_ADDRESS, value);
    if (value !== 16'h0005) fail($sformatf("STATUS reads %04h after writing zeros", value));
    reg_write(0, STATUS_ADDRESS, 16'hFFF1);
    reg_read(0, STATUS_ADDRESS, value);
    if (value !== 16'h0004) fail($sformatf("STATUS reads %04h after clearing bit 0", value));
    reg_write(0, STATUS_ADDRESS, 16'h0004);
    status_expected = 4'h0;
    check_status();

    // unmapped addresses at every stop
    unmapped = '{8'h42, 8'h5C, 8'h7F, 8'h81, 8'hC0, 8'hFF};
    foreach (unmapped[index]) begin
      reg_expect_error(1'b0, 0, unmapped[index], 1'b1);
      reg_expect_error(1'b1, 0, unmapped[index], 1'b1);
    end
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect_error(1'b0, lane + 1, 8'h01, 1'b1);
      reg_expect_error(1'b1, lane + 1, 8'h40, 1'b1);
      reg_expect_error(1'b0, lane + 1, 8'h80, 1'b1);
    end
    check_desc_valid();

    // no stop at hops 5 to 7
    for (int hop = 5; hop < 8; hop++) begin
      ring_access(1'b0, hop, 8'h00, 16'h1357, RING_TIMEOUT, returned, back);
      if (!returned) fail($sformatf("frame with hop %0d did not return", hop));
      if (back[27] !== 1'b0 || back[26] !== 1'b0) fail($sformatf("frame with hop %0d returned %08h", hop, back));
    end

    // spaced bytes
    ring_spacing = 2;
    reg_read(0, 4 * 15, value);
    if (value !== 16'd128) fail($sformatf("DESC_N of tag 15 reads %04h with spaced bytes", value));
    ring_spacing = 0;

    // saturation counts per lane
    clear_lane_saturations();
    desc_load(0, 128, 0, 0, 1'b1);
    desc_wait_ready(0);
    push_subpacket(0, 640 * 6, VALUES_CONSTANT, 31, 0);
    wait_idle(3000);
    check_lane_saturations();
    desc_load(1, 408, 8, 40, 1'b1);
    desc_wait_ready(1);
    push_subpacket(1, 2040 * 5, VALUES_CONSTANT, -32, 0);
    wait_idle(5000);
    check_lane_saturations();
    clear_lane_saturations();
    verify_words(0, 168);

    // every add clamps, 410 passes give each lane over 65,535
    push_subpacket(0, 640 * 410, VALUES_CONSTANT, 31, 0);
    wait_idle(80000);
    check_lane_saturations();
    clear_lane_saturations();

    // second frame while one is in the ring
    ring_busy = 1'b1;
    ring_returned.delete();
    ring_send({1'b0, 3'd4, 4'b0000, 8'h00, 16'h0000}, 0);
    repeat (2) @(negedge ring_clk);
    ring_send({1'b1, 3'd0, 4'b0000, 8'(4 * 15), 16'd200}, 0);
    repeat (RING_TIMEOUT) @(negedge ring_clk);
    if (ring_returned.size() != 1) fail($sformatf("%0d frames returned after an overrun, expected 1", ring_returned.size()));
    back = ring_returned.pop_front();
    check_frame(1'b0, 8'h00, back, 1'b0);
    ring_busy = 1'b0;
    overrun_expected = 1'b1;
    reg_read(0, 4 * 15, value);
    if (value !== 16'd128) fail("a dropped frame reached its register");
    reg_read(0, RING_STATUS_ADDRESS, value);
    if (value !== {15'h0000, overrun_expected}) fail($sformatf("RING_STATUS reads %04h after an overrun", value));
    reg_write(0, RING_STATUS_ADDRESS, 16'h0001);
    reg_read(0, RING_STATUS_ADDRESS, value);
    overrun_expected = 1'b0;
    if (value !== {15'h0000, overrun_expected}) fail($sformatf("RING_STATUS reads %04h after it was cleared", value));
    check_status();
  endtask

  // ==========================================================================
  // Test: random traffic
  // ==========================================================================

  task automatic stress_ring_reads(input int count);
    logic [15:0] value;
    int          tag;
    for (int index = 0; index < count; index++) begin
      tag = random_range(0, TAGS - 1);
      reg_read(0, 4 * tag + 3, value);
      if (value[0] !== desc_valid[tag] || value[3] !== desc_rejected[tag] || value[15:5] !== '0) begin
        fail($sformatf("DESC_CTRL of tag %0d reads %04h, expected valid %b rejected %b", tag, value,
                       desc_valid[tag], desc_rejected[tag]));
      end
    end
  endtask

  task automatic test_stress();
    int sizes [16];
    int tags;
    int next_word;
    int n;
    int tag;
    int llrs;
    int start;
    int used_words;

    start_clean();
    watchdog_ns = 1.5e6;
    sizes = '{128, 256, 408, 512, 768, 792, 1024, 1536, 1560, 2048, 2328, 3072, 3096, 3864, 4096, 5120};

    // packets of random supported sizes in disjoint regions
    tags      = 0;
    next_word = 0;
    while (tags < TAGS) begin
      n = sizes[random_range(0, 8)];
      if (16 * next_word + 5 * n > BUFFER_LLRS) break;
      desc_load(tags, n, 4 * random_range(0, 5 * n / 4 - 1), next_word, 1'b1);
      next_word += (5 * n + 15) / 16;
      tags++;
    end
    used_words = next_word;
    for (int index = 0; index < tags; index++) desc_wait_ready(index);

    // rounds of subpackets, reads, withdrawn beats and register reads
    for (int round = 0; round < 4; round++) begin
      withdraw_percent = round % 2 == 0 ? 0 : 20;
      for (int index = 0; index < 24; index++) begin
        tag  = random_range(0, tags - 1);
        llrs = random_range(0, 3) == 0 ? 4 * random_range(1, 8) : 4 * random_range(16, 700);
        push_subpacket(tag, llrs, VALUES_RANDOM, 0, random_range(0, 3) == 0 ? random_range(1, 6) : 0);
      end
      for (int index = 0; index < 1200; index++) begin
        push_read(random_range(0, used_words - 1), random_range(0, 2) == 0 ? random_range(0, 3) : 0);
      end
      stress_ring_reads(6);
      wait_idle(30000);

      // new offsets for a few tags between rounds
      for (int index = 0; index < 3; index++) begin
        tag   = random_range(0, tags - 1);
        start = 4 * random_range(0, 5 * desc_n[tag] / 4 - 1);
        reg_write(0, 4 * tag + 1, start);
        desc_s[tag]     = start;
        desc_valid[tag] = 1'b0;
        reg_write(0, 4 * tag + 2, desc_b[tag]);
        desc_first[tag] = 1'b0;
        desc_commit(tag);
        desc_wait_ready(tag);
      end
    end
    withdraw_percent = 0;

    verify_words(0, used_words);
    check_lane_saturations();
    check_status();
    $display("harq_tb: %0d packets, %0d subpackets, %0d uncontended and %0d contended reads", tags, started_seq,
             uncontended_reads, contended_reads);
  endtask

  // ==========================================================================
  // Test: clear ends, start states, fences, ring windows and commit resets
  // ==========================================================================

  task automatic read_words(input int first_word, input int count);
    push_reads(first_word, count, 1, count, 0);
    wait_idle(4 * count + 100);
  endtask

  // The words past the end of the region hold nonzero sums, so a clear that
  // runs one word or one group too far shows up.
  task automatic clear_edge(input int tag, input int n, input int b);
    int last_word;
    reg_write(0, 4 * tag, n);
    desc_n[tag]     = n;
    desc_valid[tag] = 1'b0;
    reg_write(0, 4 * tag + 2, (1 << 15) | b);
    desc_b[tag]     = b;
    desc_first[tag] = 1'b1;
    desc_commit(tag);
    desc_wait_ready(tag);
    last_word = b + (5 * n + 15) / 16 - 1;
    read_words(last_word - 1, 5);
  endtask

  task automatic ring_frame(input logic [31:0] sent, output logic [31:0] back);
    int waited;
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1'b1;
    ring_returned.delete();
    ring_send(sent, 0);
    waited = 0;
    while (ring_returned.size() == 0 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_returned.size() == 0) fail($sformatf("frame %08h did not return", sent));
    back = ring_returned.pop_front();
    ring_busy = 1'b0;
  endtask

  // One stray byte taken while the returning frame is still at ring_out.
  task automatic ring_window(input int delay);
    logic [15:0] value;
    logic [31:0] back;
    int          waited;
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1'b1;
    ring_returned.delete();
    ring_send({1'b0, 3'd0, 4'b0000, 8'(DESC_VALID_ADDRESS), 16'h0000}, 0);
    wait (ring_out_valid === 1'b1);
    repeat (delay + 1) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = 8'(random32());
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_returned.size() == 0 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_returned.size() == 0) fail("frame did not return");
    back = ring_returned.pop_front();
    check_frame(1'b0, DESC_VALID_ADDRESS, back, 1'b0);
    repeat (RING_TIMEOUT / 4) @(negedge ring_clk);
    ring_busy = 1'b0;
    overrun_expected = 1'b1;
    reg_read(0, RING_STATUS_ADDRESS, value);
    if (value !== 16'h0001) begin
      fail($sformatf("RING_STATUS reads %04h after a byte %0d cycles into the return of a frame", value, delay + 1));
    end
    reg_write(0, RING_STATUS_ADDRESS, 16'h0001);
    overrun_expected = 1'b0;
    reg_read(0, RING_STATUS_ADDRESS, value);
    if (value !== 16'h0000) fail($sformatf("RING_STATUS reads %04h after it was cleared", value));
  endtask

  // A commit of all-zero fields is rejected. When the core reset ends the
  // access with error = 1, the reset has the last word and the entry reads 0.
  // The clocks are exactly 4:1, so quarter ring cycles put one reset into
  // every core cycle of the commit's crossing. Tag 0 is never committed.
  task automatic sweep_commit(input int tag, input int ring_cycles);
    logic [15:0] value;
    bit          returned;
    logic [31:0] back;
    real         offset;
    for (int step = 0; step < 4 * ring_cycles; step++) begin
      offset = RING_PERIOD_NS / 4.0 * (real'(step) + real'(random_range(5, 95)) / 100.0);
      fork
        ring_access(1'b1, 0, 4 * tag + 3, 1, RING_TIMEOUT, returned, back);
        begin
          @(negedge ring_clk);
          #(offset);
          core_reset_pulse(RESET_LENGTH_NS);
        end
      join
      if (!returned) fail($sformatf("commit frame lost when the core reset hit core cycle %0d", step));
      repeat (8) @(posedge clk);
      wait_core_registers();
      reg_read(0, 4 * tag + 3, value);
      if (back[26] === 1'b1 && value !== 16'h0000) begin
        fail($sformatf("DESC_CTRL of tag %0d reads %04h after a core reset in core cycle %0d of its commit",
                       tag, value, step));
      end
      if (back[26] === 1'b0 && value !== 16'h0000 && value !== 16'h0008) begin
        fail($sformatf("DESC_CTRL of tag %0d reads %04h after a commit of zero fields", tag, value));
      end
      reg_read(0, 3, value);
      if (value !== 16'h0000) fail($sformatf("DESC_CTRL of tag 0 reads %04h after a core reset", value));
    end
  endtask

  task automatic test_corners();
    int          sizes [4];
    int          pruned [11];
    int          n;
    int          start;
    int          seq;
    int          tag;
    logic [15:0] value;
    logic [31:0] sent;
    logic [31:0] back;

    start_clean();
    watchdog_ns = 2.0e6;

    // clear ends: L = 16, 4, 8 and 12, last word in every macro
    desc_load(0, 256, 0, 0, 1'b1);
    desc_wait_ready(0);
    sizes = '{128, 132, 136, 140};
    foreach (sizes[index]) begin
      for (int b = 8; b <= 16; b++) begin
        push_subpacket(0, 1280, VALUES_CONSTANT, 7, 0);
        wait_idle(1000);
        clear_edge(3, sizes[index], b);
      end
    end
    push_subpacket(0, 1280, VALUES_CONSTANT, 7, 0);
    wait_idle(1000);
    clear_edge(3, 140, 29);
    read_words(0, 80);

    // clear of a filled region while another tag combines at full rate
    desc_load(1, 1024, 0, 80, 1'b1);
    desc_wait_ready(1);
    push_subpacket(1, 5120, VALUES_CONSTANT, 5, 0);
    wait_idle(2000);
    push_subpacket(0, 12800, VALUES_RANDOM, 0, 0);
    wait_beats(100);
    desc_commit(1);
    if (beat_queue.size() < 1000) fail("bench: combining ended before the clear");
    wait_idle(5000);
    desc_wait_ready(1);
    read_words(0, 400);
    push_subpacket(1, 5120, VALUES_CONSTANT, 3, 0);
    wait_idle(2000);

    // Tag 1 commits with first = 1 in flight, so its clear waits while tag 5
    // queues one of its own.
    desc_write_fields(5, 128, 0, 400, 1'b1);
    push_subpacket(1, 10240, VALUES_CONSTANT, 3, 0);
    wait_beats(20);
    seq = open_seq;
    desc_commit(1);
    desc_commit(5);
    if (!open_active || open_seq != seq) fail("bench: subpacket ended before the commits");
    wait_idle(4000);
    wait_clears();
    read_words(0, 440);

    // First beat right behind the commit of a 1,600-word clear. The clear
    // runs upwards from word 0, so the subpacket starts in V1 near its end.
    desc_write_fields(6, 5120, 15360, 0, 1'b1);
    reg_write(0, 4 * 6 + 3, 1);
    apply_commit(6);
    push_subpacket(6, 5120, VALUES_CONSTANT, 5, 0);
    wait_idle(4000);
    read_words(0, 1600);

    // Start states of pruned sizes, offsets mostly in the upper half of U.
    // N = 2,048 + 64p + 16 moves the prune threshold of J = 5 through all
    // eight values of its top three bits.
    pruned = '{408, 3096, 3864, 2064, 2128, 2192, 2256, 2320, 2384, 2448, 2512};
    foreach (pruned[index]) begin
      n = pruned[index];
      desc_load(7, n, 0, 0, 1'b1);
      desc_wait_ready(7);
      reg_write(0, 4 * 7 + 2, 0);
      desc_first[7] = 1'b0;
      desc_valid[7] = 1'b0;
      for (int step = 0; step < 6; step++) begin
        start = step < 4 ? 4 * random_range(n / 8, n / 4 - 1) : 4 * random_range(0, 5 * n / 4 - 1);
        reg_write(0, 4 * 7 + 1, start);
        desc_s[7]     = start;
        desc_valid[7] = 1'b0;
        desc_commit(7);
        push_subpacket(7, 16, VALUES_RANDOM, 0, 0);
        wait_idle(300);
      end
      read_words(0, (5 * n + 15) / 16);
    end

    // short subpackets on eight offsets, each read right after its done strobe
    desc_load(8, 128, 0, 1600, 1'b1);
    desc_wait_ready(8);
    for (int other = 9; other < TAGS; other++) desc_load(other, 128, 4 * random_range(0, 159), 1600, 1'b0);
    for (int other = 9; other < TAGS; other++) desc_wait_ready(other);
    read_after_done = 1'b1;
    for (int index = 0; index < 400; index++) begin
      tag = random_range(8, TAGS - 1);
      push_subpacket(tag, 4 * random_range(1, 4), VALUES_RANDOM, 0, random_range(0, 3) == 0 ? 0 : random_range(1, 8));
    end
    wait_idle(8000);
    read_after_done = 1'b0;
    read_words(1600, 40);

    // Rows of V0 and V0' of N = 5,120 send lane 0 long runs for a single
    // macro, and reads of that macro index hold its port B one cycle in four.
    desc_load(2, 5120, 5120, 3, 1'b1);
    desc_wait_ready(2);
    for (int round = 0; round < 3; round++) begin
      push_subpacket(2, 2560, VALUES_RANDOM, 0, 0);
      for (int index = 0; index < 300; index++) push_read(4 * random_range(1, 400) + (round + 1) % 3, 0);
      wait_idle(6000);
    end

    // subpackets that end inside the macro 2 run, read after each done strobe
    read_after_done = 1'b1;
    for (int index = 0; index < 8; index++) begin
      push_subpacket(2, 1764 + 16 * index, VALUES_RANDOM, 0, 0);
      for (int hammer = 0; hammer < 100; hammer++) push_read(4 * random_range(1, 400) + 2, 0);
      wait_idle(6000);
    end
    read_after_done = 1'b0;
    read_words(3, 1600);

    // header bits set by the host
    reg_write(0, 4 * 15, 128);
    desc_n[15]     = 128;
    desc_valid[15] = 1'b0;
    sent = {1'b0, 3'd0, 4'b1000, 8'(4 * 15), 16'h1357};
    ring_frame(sent, back);
    if (back !== sent) fail($sformatf("served read frame %08h returned as %08h", sent, back));
    sent = {1'b1, 3'd0, 4'b1100, 8'(4 * 15), 16'd200};
    ring_frame(sent, back);
    if (back !== sent) fail($sformatf("served write frame %08h returned as %08h", sent, back));
    sent = {1'b1, 3'd2, 4'b1000, 8'(LANE_SAT_ADDRESS), 16'h0000};
    ring_frame(sent, back);
    if (back !== {sent[31], 3'd0, sent[27:0]}) fail($sformatf("served lane frame %08h returned as %08h", sent, back));
    reg_read(0, 4 * 15, value);
    if (value !== 16'd128) fail($sformatf("DESC_N of tag 15 reads %04h after frames that were already served", value));
    ring_frame({1'b0, 3'd0, 4'b0100, 8'(4 * 15), 16'h0000}, back);
    check_frame(1'b0, 4 * 15, back, 1'b0);
    if (back[15:0] !== 16'd128) fail($sformatf("read with the error bit set returned %04h", back[15:0]));
    ring_frame({1'b0, 3'd0, 4'b0100, 8'(RING_STATUS_ADDRESS), 16'hFFFF}, back);
    check_frame(1'b0, RING_STATUS_ADDRESS, back, 1'b0);
    if (back[15:0] !== 16'h0000) fail($sformatf("RING_STATUS reads %04h", back[15:0]));
    ring_frame({1'b0, 3'd3, 4'b0100, 8'(LANE_SAT_ADDRESS), 16'h0000}, back);
    check_frame(1'b0, LANE_SAT_ADDRESS, back, 1'b0);

    // bytes that arrive while a frame returns
    ring_window(0);
    ring_window(1);

    check_desc_valid();
    check_status();

    // core resets swept across a commit
    sweep_commit(4, 16);
    check_desc_valid();
    check_status();
    $display("harq_tb: %0d subpackets, %0d uncontended and %0d contended reads, %0d sums compared", started_seq,
             uncontended_reads, contended_reads, bytes_checked);
  endtask

  // ==========================================================================
  // Test: first beat that waits for its clear
  // ==========================================================================

  // Tags 8 to 10 queue three clears of 1,600 words ahead of the clear of
  // tag 12, so the first beat of tag 12 waits some 600 cycles. DESC_S of
  // tag 12 is written during the wait, and with commit_again the entry is
  // committed once more. The subpacket must keep the values of its first
  // beat and combine at s = 0 after the clear.
  task automatic waiting_first(input bit commit_again);
    int          tags [4];
    int          seq;
    logic [15:0] control;

    tags = '{8, 9, 10, 12};
    foreach (tags[index]) begin
      desc_write_fields(tags[index], tags[index] == 12 ? 1024 : 5120, 0, tags[index] == 12 ? 1700 : 0, 1'b1);
    end
    foreach (tags[index]) begin
      reg_write(0, 4 * tags[index] + 3, 1);
      apply_commit(tags[index]);
    end

    // 16 beats of +1, the first taken at once
    push_subpacket(12, 64, VALUES_CONSTANT, 1, 0);
    wait_beats(1);
    seq = open_seq;
    reg_read(0, 4 * 12 + 3, control);
    if (control[2] !== 1'b1) fail("bench: the clear of tag 12 ended before its entry was written");

    reg_write(0, 4 * 12 + 1, 4000);
    desc_s[12]     = 4000;
    desc_valid[12] = 1'b0;

    // The clear of this commit runs before the waiting subpacket, which the
    // model already placed after the clear of the first commit.
    if (commit_again) begin
      reg_write(0, 4 * 12 + 3, 1);
      desc_valid[12]    = 1'b1;
      desc_rejected[12] = 1'b0;
    end

    wait_idle(4000);
    for (int tag = 8; tag < 11; tag++) desc_wait_ready(tag);
    check_status();
    verify_words(1700, 320);
    check_desc_valid();
    $display("harq_tb: tag 12 %s, first beat waited %0d cycles, subpacket %0d done at edge %0d",
             commit_again ? "written and committed again" : "written", subpacket_wait[seq % MAX_SUBPACKETS], seq,
             subpacket_done[seq % MAX_SUBPACKETS]);
  endtask

  // Tag 13 (N = 5,120, s = 5,116) searches some 86 cycles for its start
  // state. The first beat is offered about 40 cycles after the commit lands,
  // so it waits for the search and must then combine at s = 5,116.
  task automatic waiting_start();
    int seq;

    desc_load(13, 5120, 0, 0, 1'b1);
    desc_wait_ready(13);
    desc_write_fields(13, 5120, 5116, 0, 1'b0);
    fork
      begin
        reg_write(0, 4 * 13 + 3, 1);
      end
      begin
        repeat (100) @(negedge clk);
        apply_commit(13);
        push_subpacket(13, 64, VALUES_RANDOM, 0, 0);
      end
    join
    wait_idle(2000);
    seq = started_seq;
    // 16 beats back to back take 16 cycles
    if (subpacket_last[seq % MAX_SUBPACKETS] - subpacket_offer[seq % MAX_SUBPACKETS] < 36) begin
      fail("bench: the first beat of tag 13 did not wait for its start state");
    end
    check_status();
    verify_words(0, 1600);
    check_desc_valid();
    $display("harq_tb: tag 13 subpacket took %0d cycles from its first beat offered to its last accepted",
             subpacket_last[seq % MAX_SUBPACKETS] - subpacket_offer[seq % MAX_SUBPACKETS] + 1);
  endtask

  task automatic test_waiting_first();
    start_clean();
    watchdog_ns = 1.0e6;
    waiting_first(1'b0);
    waiting_first(1'b1);
    waiting_start();
  endtask

  // ==========================================================================
  // Test: first-transmission commit over a queued clear of a waiting tag
  // ==========================================================================

  // The first beat of tag 12 (N = 512, B = 1,700) waits for its clear behind
  // the clears of tags 8 to 11, some 400 cycles each. Tag 12 is then
  // committed again at B = 1,870 before its first clear starts. Both regions
  // hold old sums, and both must be cleared, words 1,700 to 1,859 before the
  // waiting subpacket adds to them and words 1,870 to 2,029 before the next
  // first beat of tag 12.
  task automatic test_clear_renewed();
    int          tags [5];
    int          seq;
    logic [15:0] control;

    start_clean();
    watchdog_ns = 1.0e6;

    // old sums, +3 and -2
    desc_load(5, 512, 0, 1700, 1'b1);
    desc_load(6, 512, 0, 1870, 1'b1);
    desc_wait_ready(5);
    desc_wait_ready(6);
    push_subpacket(5, 2560, VALUES_CONSTANT, 3, 0);
    push_subpacket(6, 2560, VALUES_CONSTANT, -2, 0);
    wait_idle(3000);

    // four clears of 1,600 words ahead of tag 12
    tags = '{8, 9, 10, 11, 12};
    foreach (tags[index]) begin
      desc_write_fields(tags[index], tags[index] == 12 ? 512 : 5120, 0, tags[index] == 12 ? 1700 : 0, 1'b1);
    end
    foreach (tags[index]) begin
      reg_write(0, 4 * tags[index] + 3, 1);
      apply_commit(tags[index]);
    end

    // 16 beats of +1, the first taken at once
    push_subpacket(12, 64, VALUES_CONSTANT, 1, 0);
    wait_beats(1);
    seq = open_seq;
    reg_read(0, 4 * 12 + 3, control);
    if (control !== 16'h0007) begin
      fail($sformatf("DESC_CTRL of tag 12 reads %04h while its first beat waits for the clear, expected 0007", control));
    end

    // Tag 11 was committed once, before tag 12, so while its clear is still
    // pending or running the first clear of tag 12 cannot have started.
    reg_write(0, 4 * 12 + 2, (1 << 15) | 1870);
    desc_b[12]     = 1870;
    desc_valid[12] = 1'b0;
    reg_write(0, 4 * 12 + 3, 1);
    apply_commit(12);
    reg_read(0, 4 * 11 + 3, control);
    if (control[2] !== 1'b1) fail("bench: the clear of tag 11 ended before tag 12 was committed again");

    // next first transmission of tag 12, right behind the waiting one
    push_subpacket(12, 64, VALUES_CONSTANT, 2, 0);
    wait_idle(6000);
    for (int tag = 8; tag < 12; tag++) desc_wait_ready(tag);
    check_status();
    verify_words(1700, 330);
    check_desc_valid();
    $display("harq_tb: tag 12 committed again at B = 1870 while its first beat waited, subpacket %0d done at edge %0d",
             seq, subpacket_done[seq % MAX_SUBPACKETS]);
  endtask

  // ==========================================================================
  // Test: first beat behind a running clear
  // ==========================================================================

  // Tag 7 (N = 5,120, s = 20,480, B = 448) combines +3 into words 1,408 to
  // 2,047, then is committed again with first = 1 on an idle block. Its
  // clear is picked at once and runs for some 400 cycles, rising through
  // the region, so the subpacket at s = 20,480 lands in words the clear has
  // not reached yet. The first beat must wait for the running clear, and
  // words 1,408 to 2,047 must then hold only the new subpacket's LLRs.
  task automatic test_clear_running();
    int          seq;
    int          slot;
    int          busy_edge;
    int          sent_edge;
    int          polls;
    int          tags [2];
    logic [15:0] control;

    start_clean();
    watchdog_ns = 1.0e6;

    // the clear's busy term is built per tag
    tags = '{7, 12};
    foreach (tags[index]) begin
      int tag;
      tag = tags[index];

      // old sums
      desc_load(tag, 5120, 20480, 448, 1'b1);
      desc_wait_ready(tag);
      push_subpacket(tag, 1024, VALUES_CONSTANT, 3, 0);
      wait_idle(2000);

      // commit again, first beat offered as soon as the write returns
      reg_write(0, 4 * tag + 3, 1);
      apply_commit(tag);
      seq = started_seq + 1;
      push_subpacket(tag, 1024, VALUES_RANDOM, 0, 0);

      // The port takes the first beat into its queue at once, so the wait
      // shows only in DESC_CTRL, where the subpacket must not be in flight
      // while its clear is busy.
      busy_edge = -1;
      polls     = 0;
      do begin
        sent_edge = cycle;
        reg_read(0, 4 * tag + 3, control);
        if (polls == 0 && control[2] !== 1'b1) begin
          fail($sformatf("DESC_CTRL of tag %0d reads %04h just after its first beat was offered, expected clear busy",
                         tag, control));
        end
        if (control[2] === 1'b1 && control[4] !== 1'b0) begin
          fail($sformatf("DESC_CTRL of tag %0d reads %04h, its subpacket in flight while its clear is busy", tag,
                         control));
        end
        if (control[2] === 1'b1) busy_edge = sent_edge;
        polls++;
      end while (control[2] === 1'b1 && polls < 100);
      if (control[2] !== 1'b0) fail($sformatf("the clear of tag %0d never ended", tag));

      wait_idle(2000);
      slot = seq % MAX_SUBPACKETS;
      if (done_seq < seq) fail($sformatf("bench: tag %0d subpacket not finished", tag));
      check_status();
      verify_words(1408, 640);
      check_desc_valid();
      $display("harq_tb: tag %0d first beat offered at edge %0d, clear busy in %0d reads up to edge %0d,", tag,
               subpacket_offer[slot], polls - 1, busy_edge);
      $display("harq_tb: last beat taken at edge %0d, done strobe at edge %0d", subpacket_last[slot],
               subpacket_done[slot]);
    end
  endtask

  // ==========================================================================
  // Test: core reset between clock edges under full-rate traffic
  // ==========================================================================

  // rst_n falls between two clk edges, so the macros' next access must stop
  // cleanly and every sum ends at its old value or one of its unsettled adds.
  task automatic reset_between_edges();
    @(posedge clk);
    #(real'(random_range(30, int'(clk_period * 100.0) - 30)) / 100.0);
    beat_queue.delete();
    beat_loaded = 1'b0;
    read_queue.delete();
    read_loaded = 1'b0;
    core_reset_pulse(RESET_LENGTH_NS);
    repeat (8) @(posedge clk);
    wait_core_registers();
  endtask

  // Tag 0 combines in words 0 to 639 with reads of words 640 to 1919, and
  // tag 1 (N = 4,096) clears words 640 to 1919 under that load.
  task automatic test_reset_traffic();
    int start;

    start_clean();
    watchdog_ns = 1.0e6;

    // filled regions
    desc_load(0, 2048, 0, 0, 1'b1);
    desc_load(1, 4096, 0, 640, 1'b1);
    desc_wait_ready(0);
    desc_wait_ready(1);
    push_subpacket(0, 10240, VALUES_RANDOM, 0, 0);
    push_subpacket(1, 20480, VALUES_RANDOM, 0, 0);
    wait_idle(12000);

    // mid-traffic, at full rate
    for (int round = 0; round < 2; round++) begin
      start = 4 * random_range(0, 2559);
      desc_load(0, 2048, start, 0, 1'b0);
      desc_wait_ready(0);
      push_subpacket(0, 10240, VALUES_RANDOM, 0, 0);
      push_reads(640, 1280, 1, 4000, 0);
      wait_beats(random_range(200, 1200));
      reset_between_edges();
      verify_words(0, 1920);
      check_status();
    end

    // during a clear of tag 1 that shares port A with tag 0
    desc_load(0, 2048, 0, 0, 1'b0);
    desc_write_fields(1, 4096, 0, 640, 1'b1);
    desc_wait_ready(0);
    push_subpacket(0, 10240, VALUES_RANDOM, 0, 0);
    wait_beats(200);
    reg_write(0, 4 * 1 + 3, 1);
    apply_commit(1);
    repeat (random_range(0, 200)) @(negedge clk);
    if (!open_active) fail("bench: tag 0 ended before the reset");
    reset_between_edges();
    verify_words(0, 1920);
    check_status();
    check_desc_valid();
  endtask

  // ==========================================================================
  // Test: core reset at the edge of a response or a done strobe
  // ==========================================================================

  // From the fall of rst_n to the edge after the release, rd_resp_data must
  // keep the last response, and done_tag its last value or 0. Every change
  // is checked, since a flop that loads at the edge and is then cleared by
  // the reset shows only as a zero-time pulse. A due_tag of -1 means that no
  // done strobe is due.
  bit           hold_watch;
  int           hold_edge;
  int           hold_due_tag;
  real          hold_lead;
  logic [127:0] hold_data;
  logic [3:0]   hold_tag;
  bit           hold_zeroed;

  always @(rd_resp_data or done_tag) begin
    if (hold_watch && !failed) begin
      if (rd_resp_data !== hold_data) begin
        fail($sformatf("rd_resp_data changed from %h to %h without rd_resp_valid, rst_n fell %0.2f ns before edge %0d",
                       hold_data, rd_resp_data, hold_lead, hold_edge));
      end
      if ((hold_due_tag >= 0 && done_tag === 4'(hold_due_tag)) || (done_tag !== hold_tag && done_tag !== 4'h0)
          || (hold_zeroed && done_tag !== 4'h0)) begin
        fail($sformatf("done_tag changed from %0d to %0d without done_valid, rst_n fell %0.2f ns before edge %0d",
                       hold_tag, done_tag, hold_lead, hold_edge));
      end
      hold_zeroed = hold_zeroed || done_tag === 4'h0;
    end
  end

  // rst_n falls lead_ns before edge due_edge, which the core then enters
  // reset at.
  task automatic reset_before(input int due_edge, input int due_tag, input real lead_ns);
    while (cycle < due_edge - 2) @(negedge clk);
    @(posedge clk);
    #(clk_period - lead_ns);
    if (cycle != due_edge - 1) fail($sformatf("bench: reset meant for edge %0d placed after edge %0d", due_edge, cycle));
    hold_edge    = due_edge;
    hold_due_tag = due_tag;
    hold_lead    = lead_ns;
    hold_data    = rd_resp_data;
    hold_tag     = done_tag;
    hold_zeroed  = done_tag === 4'h0;
    hold_watch   = 1'b1;
    core_reset_pulse(RESET_LENGTH_NS);
    while (core_release_edges < 5) @(negedge clk);
    hold_watch = 1'b0;
    repeat (4) @(posedge clk);
    wait_core_registers();
  endtask

  task automatic test_reset_response();
    logic [127:0] data;
    int           word;
    int           slot;
    int           latency [2];
    int           span [2];
    real          lead;

    start_clean();
    watchdog_ns = 1.0e6;

    // random sums in words 0 to 39
    desc_load(0, 128, 0, 0, 1'b1);
    desc_wait_ready(0);
    push_subpacket(0, 640, VALUES_RANDOM, 0, 0);
    wait_idle(1000);

    // After a response of another word, the next word is requested
    // uncontended at edge e, and rst_n falls 2.8 to 8.1 ns before edge e + 5,
    // which would raise its response.
    for (int round = 0; round < 3; round++) begin
      push_read(2 * round, 0);
      wait_idle(100);
      word = 2 * round + 1;
      for (int k = 0; k < 16; k++) data[8*k +: 8] = sum_value[16 * word + k];
      if (rd_resp_data === data) fail($sformatf("bench: words %0d and %0d hold the same sums", word - 1, word));

      push_read(word, 0);
      while (read_loaded || read_queue.size() != 0) @(negedge clk);
      slot = (read_accepted - 1) % READ_SLOTS;
      if (read_word[slot] != word || read_contended[slot]) fail($sformatf("bench: read of word %0d not uncontended", word));
      lead = 2.8 + 5.3 * (real'(round) + real'(random_range(0, 100)) / 100.0) / 3.0;
      reset_before(read_accept_edge[slot] + 5, -1, lead);
    end

    // A subpacket of tag 9 behind one of tag 3 is timed twice to its done
    // strobe, and the third time rst_n falls before the edge due to raise it.
    for (int round = 0; round < 2; round++) begin
      desc_load(3, 128, 0, 0, 1'b0);
      desc_load(9, 128, 0, 0, 1'b0);
      desc_wait_ready(3);
      desc_wait_ready(9);
      for (int pass = 0; pass < 3; pass++) begin
        push_subpacket(3, 16, VALUES_RANDOM, 0, 0);
        wait_idle(200);
        push_subpacket(9, 16, VALUES_RANDOM, 0, 0);
        while (beat_loaded || beat_queue.size() != 0) @(negedge clk);
        slot = started_seq % MAX_SUBPACKETS;
        if (pass < 2) begin
          wait_idle(200);
          latency[pass] = subpacket_done[slot] - subpacket_last[slot];
          span[pass]    = subpacket_last[slot] - subpacket_offer[slot];
        end
      end
      if (latency[0] != latency[1] || span[0] != span[1] || span[0] != subpacket_last[slot] - subpacket_offer[slot]) begin
        fail("bench: done strobe of tag 9 not at a fixed edge");
      end
      lead = 2.8 + 5.3 * (real'(round) + real'(random_range(0, 100)) / 100.0) / 2.0;
      reset_before(subpacket_last[slot] + latency[0], 9, lead);
    end
    check_status();
    $display("harq_tb: 5 core resets 2.8 to 8.1 ns before a response or a done strobe, outputs held");
  endtask

  // ==========================================================================
  // Test: core reset during saturating adds
  // ==========================================================================

  // Every sum of an N = 128 codeword is at 127 after five passes of +31, so
  // each later add clamps and raises the saturation flag of its write. The
  // core is reset between edges while such adds run at full rate in every
  // macro of every lane, and the flag of the write in flight must be cleared
  // with the count: each LANE_SAT reads 0 after the reset, with no add since
  // (Dessau-HARQ Interface, section 11.2: rst_n alone clears LANE_SAT).
  task automatic test_reset_saturation();
    start_clean();
    watchdog_ns = 1.0e6;
    for (int round = 0; round < 3; round++) begin
      desc_load(0, 128, 0, 0, 1'b1);
      desc_wait_ready(0);
      push_subpacket(0, 8 * 640, VALUES_CONSTANT, 31, 0);
      wait_beats(5 * 160 + random_range(16, 400));
      if (!open_active) fail("bench: the saturating subpacket ended before the reset");
      reset_between_edges();
      check_lane_saturations();
      verify_words(0, 40);
    end
    check_status();
    $display("harq_tb: 3 core resets during saturating adds, every LANE_SAT reads 0");
  endtask

  // ==========================================================================
  // Test: short subpackets behind a long one
  // ==========================================================================

  string rate_case    [int];
  int    rate_members [int];
  int    rate_next;

  // One long subpacket of tag 0, then twelve of the given length on tags 1
  // to 3, queued back to back so that dm_valid stays high.
  function automatic void rate_round(input int llrs, input bit reads);
    string load;
    load = reads ? "full-rate reads" : "no reads";
    push_subpacket(0, 4 * random_range(3000, 3250), VALUES_RANDOM, 0, 0);
    rate_case[rate_next]    = $sformatf("long subpacket before L = %0d, %s", llrs, load);
    rate_members[rate_next] = 1;
    rate_next++;
    for (int index = 0; index < 12; index++) begin
      push_subpacket(1 + index % 3, llrs, VALUES_RANDOM, 0, 0);
      rate_case[rate_next]    = $sformatf("L = %0d behind a long one, %s", llrs, load);
      rate_members[rate_next] = index == 0 ? 12 : 0;
      rate_next++;
    end
  endfunction

  function automatic void rate_burst(input int llrs);
    for (int index = 0; index < 12; index++) begin
      push_subpacket(1 + index % 3, llrs, VALUES_RANDOM, 0, 0);
      rate_case[rate_next]    = $sformatf("L = %0d in an idle block, no reads", llrs);
      rate_members[rate_next] = index == 0 ? 12 : 0;
      rate_next++;
    end
  endfunction

  // Reads of words 1,600 to 2,047 in sequence run from the first beat to the
  // last.
  task automatic rate_drain(input bit reads);
    int word;
    word = 0;
    while (beat_loaded || beat_queue.size() != 0) begin
      while (reads && read_queue.size() < 16) begin
        push_read(1600 + word, 0);
        word = (word + 1) % 448;
      end
      @(negedge clk);
    end
    read_queue.delete();
    wait_idle(4000);
    if (started_seq != rate_next - 1) fail("bench: other subpackets among the measured ones");
  endtask

  function automatic real lowest_single(input int first_seq, input int count);
    real lowest;
    lowest = 4.0;
    for (int seq = first_seq; seq < first_seq + count; seq++) begin
      if (subpacket_rate(seq) < lowest) lowest = subpacket_rate(seq);
    end
    return lowest;
  endfunction

  task automatic test_short_rates();
    int  with_reads [6];
    int  without_reads [4];
    int  llrs;
    int  last;
    real rate;
    real lowest;
    int  lowest_seq;

    start_clean();
    watchdog_ns = 2.0e6;
    for (int tag = 0; tag < 4; tag++) desc_load(tag, 5120, 4 * random_range(0, 6399), 0, 1'b0);
    for (int tag = 0; tag < 4; tag++) desc_wait_ready(tag);
    rate_case.delete();
    rate_members.delete();

    // behind a long subpacket, without reads, then with them
    without_reads = '{4, 12, 16, 24};
    with_reads    = '{4, 12, 24, 64, 128, 256};
    rate_next = started_seq + 1;
    foreach (without_reads[index]) rate_round(without_reads[index], 1'b0);
    rate_drain(1'b0);
    rate_next = started_seq + 1;
    foreach (with_reads[index]) rate_round(with_reads[index], 1'b1);
    rate_drain(1'b1);

    // one and two beats in an idle block
    rate_next = started_seq + 1;
    rate_burst(4);
    rate_drain(1'b0);
    rate_next = started_seq + 1;
    rate_burst(8);
    rate_drain(1'b0);

    // each subpacket, and each run of twelve from its first beat offered
    lowest     = 4.0;
    lowest_seq = 0;
    foreach (rate_case[seq]) begin
      if (subpacket_rate(seq) < lowest) begin
        lowest     = subpacket_rate(seq);
        lowest_seq = seq;
      end
      if (rate_members[seq] > 1) begin
        llrs = 0;
        for (int member = seq; member < seq + rate_members[seq]; member++) llrs += 4 * subpacket_beats[member % MAX_SUBPACKETS];
        last = subpacket_last[(seq + rate_members[seq] - 1) % MAX_SUBPACKETS];
        rate = real'(llrs) / real'(last - subpacket_offer[seq % MAX_SUBPACKETS] + 1);
        $display("harq_tb: %s, lowest single %0.2f, run of 12 %0.2f LLRs per cycle", rate_case[seq],
                 lowest_single(seq, rate_members[seq]), rate);
      end
    end
    $display("harq_tb: lowest rate %0.2f LLRs per cycle, subpacket %0d, %s", lowest, lowest_seq, rate_case[lowest_seq]);
    if (lowest < 3.0) begin
      fail($sformatf("subpacket %0d (%s) ran at %0.2f LLRs per cycle, below 3.0", lowest_seq, rate_case[lowest_seq],
                     lowest));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic watchdog();
    #(10.0);
    while ($realtime - test_start_ns < watchdog_ns) #(1000.0);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  endtask

  initial begin
    clk           = 1'b0;
    ring_clk      = 1'b0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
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
    cycle         = 0;
    ring_cycle    = 0;
    core_release_edges = 0;
    failed        = 1'b0;
    core_checked  = 1'b0;
    ring_checked  = 1'b0;
    drivers_on    = 1'b0;
    watchdog_ns   = 1.0e6;

    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.138;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 40);
    for (int index = 0; index < 8; index++) void'(random32());

    // reference state
    for (int address = 0; address < BUFFER_LLRS; address++) begin
      sum_value[address] = 8'h00;
      sum_base[address]  = 8'h00;
      sum_known[address] = 1'b0;
      sum_loose[address] = 1'b0;
      prior_state[address] = PRIOR_NONE;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      desc_n[tag]        = 0;
      desc_s[tag]        = 0;
      desc_b[tag]        = 0;
      desc_first[tag]    = 1'b0;
      desc_valid[tag]    = 1'b0;
      desc_rejected[tag] = 1'b0;
      clear_open[tag]    = 1'b0;
      clear_deferred[tag] = 1'b0;
    end
    for (int slot = 0; slot < 64; slot++) window_bits[slot] = 1'b0;
    perm_used          = 0;
    started_seq        = 0;
    done_seq           = 0;
    open_active        = 1'b0;
    status_expected    = 4'h0;
    overrun_expected   = 1'b0;
    measuring          = 1'b0;
    window_sum         = 0;
    window_best        = 0;
    beat_loaded        = 1'b0;
    beats_taken        = 0;
    withdraw_percent   = 0;
    read_after_done    = 1'b0;
    read_loaded        = 1'b0;
    read_accepted      = 0;
    read_responded     = 0;
    ready_synced       = 1'b0;
    ready_expected     = 1'b1;
    worst_latency      = 0;
    uncontended_reads  = 0;
    contended_reads    = 0;
    bytes_checked      = 0;
    file_bytes_checked = 0;
    file_bytes_skipped = 0;
    ring_busy          = 1'b0;
    ring_spacing       = 0;
    hold_watch         = 1'b0;
    for (int macro = 0; macro < 4; macro++) last_issue[macro] = -100;
    for (int lane = 0; lane < 4; lane++) begin
      lane_saturations[lane]       = 0;
      lane_saturations_known[lane] = 1'b1;
    end

    // clocks, the ring at a phase that never lines up with clk
    ring_phase = 3.3 + real'(random_range(0, 900)) / 100.0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      watchdog();
    join_none

    // tests of the run, separated by commas
    test_name     = "";
    tests_done    = 0;
    test_start_ns = 0.0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index < test_list.len() && test_list[index] != ",") begin
        test_name = {test_name, string'(test_list[index])};
        continue;
      end
      test_start_ns = $realtime;
      case (test_name)
        "workload":       test_workload();
        "vectors":        test_vectors();
        "rmw_hazards":    test_rmw_hazards();
        "readout":        test_readout();
        "illegal":        test_illegal();
        "resets":         test_resets();
        "ring":           test_ring();
        "stress":         test_stress();
        "corners":        test_corners();
        "waiting_first":  test_waiting_first();
        "clear_renewed":  test_clear_renewed();
        "clear_running":  test_clear_running();
        "reset_traffic":  test_reset_traffic();
        "reset_response": test_reset_response();
        "reset_saturation": test_reset_saturation();
        "short_rates":    test_short_rates();
        default:          fail($sformatf("unknown test %s", test_name));
      endcase

      // late strobes or responses
      repeat (64) @(negedge clk);
      if (!traffic_idle()) fail("traffic left at the end of the test");
      tests_done++;
      test_name = "";
    end
    test_name = test_list;

    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
