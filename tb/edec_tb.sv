// ----------------------------------------------------------------------------
// edec_tb.sv    Self-checking top-level testbench of the decoder
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module edec_tb;

  localparam int LANES        = 3;
  localparam int CHAINS       = 23;
  localparam int MEMORY_WORDS = 1 << 18;
  localparam int PAGE_LIMIT   = 4096;
  localparam int PACKET_LIMIT = 4096;

  localparam int LITERAL = 0;
  localparam int RECORD  = 1;

  localparam int SUITE_BASIC     = 0;
  localparam int SUITE_WORKLOAD  = 1;
  localparam int SUITE_MALFORMED = 2;
  localparam int SUITE_BUILT     = 3;
  localparam int SUITES          = 4;

  localparam int SINK_READY    = 0;
  localparam int SINK_RANDOM   = 1;
  localparam int SINK_HOLD     = 2;
  localparam int SINK_EXECUTOR = 3;

  // Cycles without any transfer or lane_done pulse, with work outstanding
  localparam int PROGRESS_LIMIT = 20000;

  // Literal bytes that the executor model buffers ahead of its records
  localparam int EXECUTOR_BUFFER = 64;

  // Allowance per page on the busy-cycle counter. The first and last cycle
  // in which a lane holds a page are not visible at the ports.
  localparam int BUSY_SLACK = 32;

  // ==========================================================================
  // Ring words, keep masks and random numbers
  // ==========================================================================

  localparam logic [2:0] COMMAND_NONE     = 3'd0;
  localparam logic [2:0] COMMAND_READ     = 3'd1;
  localparam logic [2:0] COMMAND_WRITE    = 3'd2;
  localparam logic [2:0] COMMAND_SNAPSHOT = 3'd3;

  localparam logic [5:0] ADDRESS_ID          = 6'h00;
  localparam logic [5:0] ADDRESS_LANE_ENABLE = 6'h01;
  localparam logic [5:0] ADDRESS_ERROR_FLAGS = 6'h02;
  localparam logic [5:0] ADDRESS_STATUS      = 6'h03;
  localparam logic [5:0] ADDRESS_COUNTER     = 6'h10;

  localparam int COUNTER_PAGES     = 0;
  localparam int COUNTER_LITERALS  = 1;
  localparam int COUNTER_SEQUENCES = 2;
  localparam int COUNTER_ERRORS    = 3;
  localparam int COUNTER_BUSY      = 4;
  localparam int COUNTERS          = 5;

  localparam int STATUS_HELD_VALID = 0;
  localparam int STATUS_BUSY       = 1;
  localparam int STATUS_CORE_RESET = 2;

  function automatic logic [47:0] ring_word(logic [4:0]  hop,
                                            logic [2:0]  command,
                                            logic [5:0]  address,
                                            logic [31:0] data);
    return {hop, command, address, 1'b0, 1'b0, data};
  endfunction

  function automatic logic [4:0] word_hop(logic [47:0] word);
    return word[47:43];
  endfunction

  function automatic logic [2:0] word_command(logic [47:0] word);
    return word[42:40];
  endfunction

  function automatic logic word_reply(logic [47:0] word);
    return word[33];
  endfunction

  function automatic logic [5:0] counter_address(int lane, int counter);
    return 6'(int'(ADDRESS_COUNTER) + 8 * lane + counter);
  endfunction

  function automatic logic [31:0] literal_keep(int bytes);
    logic [31:0] keep;
    keep = '0;
    for (int i = 0; i < 32; i++)
      keep[i] = (i < bytes);
    return keep;
  endfunction

  function automatic logic [2:0] record_keep(int records);
    logic [2:0] keep;
    keep = '0;
    for (int i = 0; i < 3; i++)
      keep[i] = (i < records);
    return keep;
  endfunction

  function automatic int ones(logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(value[i]);
    return count;
  endfunction

  function automatic logic [LANES-1:0] lane_bit(int lane);
    logic [LANES-1:0] mask;
    mask = '0;
    mask[lane] = 1'b1;
    return mask;
  endfunction

  // Own xorshift generator, so that a seed gives the same traffic in every
  // simulator and in gate-level runs that reseed $urandom.
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_seed(int unsigned seed, int unsigned stream);
    int unsigned state;
    state = (seed * 32'h9E37_79B9) ^ (stream * 32'h85EB_CA6B) ^ 32'h2545_F491;
    if (state == 0)
      state = 32'h1234_5678;
    return state;
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                core_clk;
  logic                core_rst_n;
  logic                ring_clk;
  logic                ring_rst_n;
  logic [255:0]        s_axis_tdata;
  logic                s_axis_tvalid;
  logic                s_axis_tlast;
  logic                s_axis_tready;
  logic [255:0]        m_lit_tdata;
  logic [31:0]         m_lit_tkeep;
  logic                m_lit_tlast;
  logic                m_lit_tuser;
  logic                m_lit_tvalid;
  logic                m_lit_tready;
  logic [127:0]        m_seq_tdata;
  logic [2:0]          m_seq_tkeep;
  logic                m_seq_tlast;
  logic                m_seq_tuser;
  logic                m_seq_tvalid;
  logic                m_seq_tready;
  logic                ring_in_valid;
  logic [47:0]         ring_in_data;
  logic                ring_out_valid;
  logic [47:0]         ring_out_data;
  logic [LANES-1:0]    lane_done;
  logic                scan_en;
  logic                test_mode;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

  edec dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_lit_tdata    (m_lit_tdata),
    .m_lit_tkeep    (m_lit_tkeep),
    .m_lit_tlast    (m_lit_tlast),
    .m_lit_tuser    (m_lit_tuser),
    .m_lit_tvalid   (m_lit_tvalid),
    .m_lit_tready   (m_lit_tready),
    .m_seq_tdata    (m_seq_tdata),
    .m_seq_tkeep    (m_seq_tkeep),
    .m_seq_tlast    (m_seq_tlast),
    .m_seq_tuser    (m_seq_tuser),
    .m_seq_tvalid   (m_seq_tvalid),
    .m_seq_tready   (m_seq_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .lane_done      (lane_done),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run options, clocks and failures
  // ==========================================================================

  string       test_name;
  int unsigned seed;
  real         period_ns;
  int          core_high_ps;
  int          core_low_ps;
  real         core_period_ns;
  int          error_count;
  longint      run_limit_cycles;

  longint      core_cycle;
  realtime     core_edge_ns;
  int          core_edges_since_release;
  int          core_edges_in_reset;
  bit          core_judge;
  longint      ring_cycle;
  int          ring_edges_since_release;
  bit          ring_judge;
  bit          ring_start_done;

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL at %0t, core cycle %0d, ring cycle %0d: %s",
             $realtime, core_cycle, ring_cycle, message);
    $error("%s", message);
    if (error_count >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic note(string message);
    $display("NOTE %0t: %s", $realtime, message);
  endtask

  bit trace;
  bit trace_beats;

  task automatic trace_event(string message);
    if (trace)
      $display("TRACE %0t cycle %0d: %s", $realtime, core_cycle, message);
  endtask

  function automatic void set_core_period(real ns);
    core_high_ps   = int'(ns * 1000.0) / 2;
    core_low_ps    = int'(ns * 1000.0) - core_high_ps;
    core_period_ns = (core_high_ps + core_low_ps) / 1000.0;
  endfunction

  // Clocks are started from the main process once +period_ns is read. Both
  // halves are read at the falling edge, so a period change takes effect
  // there and never gives a short pulse.
  task automatic run_core_clock();
    int low_ps;
    int high_ps;
    forever begin
      low_ps  = core_low_ps;
      high_ps = core_high_ps;
      #(low_ps * 1ps);
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  endtask

  // Ring clock at 4.0 ns, started at an odd offset from the core clock
  task automatic run_ring_clock();
    #0.737ns;
    forever begin
      ring_clk = 1'b1;
      #2.0ns;
      ring_clk = 1'b0;
      #2.0ns;
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_ns = $realtime;
    if (!core_rst_n) begin
      core_edges_since_release = 0;
      core_edges_in_reset++;
    end else begin
      core_edges_in_reset = 0;
      if (core_edges_since_release < 1000)
        core_edges_since_release++;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n)
      ring_edges_since_release = 0;
    else if (ring_edges_since_release < 1000)
      ring_edges_since_release++;
  end

  // No transfer may complete on the first two edges after a core reset ends
  function automatic bit core_ports_held();
    return !core_rst_n || core_edges_since_release < 2;
  endfunction

  // Words captured on the first two ring edges after a ring reset ends are ignored
  function automatic bit ring_node_held();
    return !ring_rst_n || ring_edges_since_release < 3;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Test cases
  // ==========================================================================

  logic [255:0] case_words [MEMORY_WORDS];
  int           case_used;
  int           page_header [PAGE_LIMIT];
  int           page_suite  [PAGE_LIMIT];
  int           page_number [PAGE_LIMIT];
  int           page_count;
  int           suite_first [SUITES];
  int           suite_pages [SUITES];
  bit           suite_loaded [SUITES];

  function automatic logic [255:0] header_of(int page);
    return case_words[page_header[page]];
  endfunction

  function automatic int page_beats(int page);
    return int'(header_of(page)[15:0]);
  endfunction

  function automatic int page_literals(int page);
    return int'(header_of(page)[31:16]);
  endfunction

  function automatic int page_sequences(int page);
    return int'(header_of(page)[47:32]);
  endfunction

  function automatic bit page_error(int page);
    return header_of(page)[48];
  endfunction

  function automatic int page_mode(int page);
    return int'(header_of(page)[57:56]);
  endfunction

  function automatic int page_cycles(int page);
    return int'(header_of(page)[95:64]);
  endfunction

  function automatic int page_literal_beats(int page);
    return int'(header_of(page)[127:96]);
  endfunction

  function automatic int page_record_beats(int page);
    return int'(header_of(page)[159:128]);
  endfunction

  function automatic logic [255:0] packet_beat(int page, int beat);
    return case_words[page_header[page] + 1 + beat];
  endfunction

  function automatic logic [255:0] literal_word(int page, int beat);
    return case_words[page_header[page] + 1 + page_beats(page) + beat];
  endfunction

  function automatic logic [127:0] record_word(int page, int beat);
    logic [255:0] word;
    word = case_words[page_header[page] + 1 + page_beats(page) + page_literal_beats(page) + beat];
    return word[127:0];
  endfunction

  function automatic string page_name(int page);
    string suite;
    case (page_suite[page])
      SUITE_BASIC:    suite = "basic";
      SUITE_WORKLOAD: suite = "workload";
      SUITE_BUILT:    suite = "built";
      default:        suite = "malformed";
    endcase
    return $sformatf("%s page %0d", suite, page_number[page]);
  endfunction

  task automatic load_suite(int suite);
    string path;
    int    file;
    int    address;
    int    pages;
    int    literals;
    int    sequences;
    int    literal_beats;
    int    record_beats;
    int    first_word;

    if (suite_loaded[suite])
      return;
    case (suite)
      SUITE_BASIC:    path = "tests/cases/basic.hex";
      SUITE_WORKLOAD: path = "tests/cases/workload.hex";
      default:        path = "tests/cases/malformed.hex";
    endcase
    void'($value$plusargs($sformatf("suite%0d=%%s", suite), path));

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);

    case_words[case_used] = '0;
    $readmemh(path, case_words, case_used);
    if ($isunknown(case_words[case_used][31:0]) || case_words[case_used][31:0] == 0) begin
      fail($sformatf("%s gives no page count", path));
      return;
    end
    pages = int'(case_words[case_used][31:0]);
    first_word = case_used;
    suite_first[suite] = page_count;
    suite_pages[suite] = pages;
    address = case_used + 1;

    for (int p = 0; p < pages; p++) begin
      if (page_count >= PAGE_LIMIT || address >= MEMORY_WORDS) begin
        fail($sformatf("%s is larger than the bench memory", path));
        return;
      end
      page_header[page_count] = address;
      page_suite[page_count]  = suite;
      page_number[page_count] = p;
      literals      = page_literals(page_count);
      sequences     = page_sequences(page_count);
      literal_beats = page_literal_beats(page_count);
      record_beats  = page_record_beats(page_count);
      if ($isunknown(header_of(page_count)) || page_beats(page_count) == 0) begin
        fail($sformatf("%s: header of page %0d unreadable", path, p));
        return;
      end
      if (page_error(page_count) && (literal_beats != 0 || record_beats != 0))
        fail($sformatf("%s: page %0d in error with expected beats", path, p));
      if (!page_error(page_count) && literal_beats != (literals + 31) / 32)
        fail($sformatf("%s: page %0d has %0d literal beats for %0d literals",
                       path, p, literal_beats, literals));
      if (!page_error(page_count) && record_beats != (sequences + 2) / 3)
        fail($sformatf("%s: page %0d has %0d record beats for %0d sequences",
                       path, p, record_beats, sequences));
      if (page_mode(page_count) == 3 && !page_error(page_count)
          && page_cycles(page_count) != ((literals + 3 * sequences > 4 * sequences)
                                         ? literals + 3 * sequences : 4 * sequences))
        fail($sformatf("%s: page %0d has a wrong cycle figure", path, p));
      address += 1 + page_beats(page_count) + literal_beats + record_beats;
      page_count++;
    end
    if (address > MEMORY_WORDS) begin
      fail($sformatf("%s is larger than the bench memory", path));
      return;
    end
    case_used = address;
    suite_loaded[suite] = 1'b1;
    note($sformatf("%s: %0d pages, %0d words", path, pages, address - first_word));
  endtask

  function automatic int suite_page(int suite, int number);
    return suite_first[suite] + number;
  endfunction

  // Literal length of record r of a page, from the expected records
  function automatic int record_literal_length(int page, int record);
    logic [127:0] word;
    word = record_word(page, record / 3);
    return int'(word[40 * (record % 3) +: 13]);
  endfunction

  // ==========================================================================
  // Pages built by the bench
  // ==========================================================================

  // Code baselines and extra bits, RFC 8878, section 3.1.1.3.2.1.1
  function automatic int literal_baseline(int code);
    case (code)
      16:      return 16;
      17:      return 18;
      18:      return 20;
      19:      return 22;
      20:      return 24;
      21:      return 28;
      22:      return 32;
      23:      return 40;
      24:      return 48;
      25:      return 64;
      26:      return 128;
      27:      return 256;
      28:      return 512;
      29:      return 1024;
      30:      return 2048;
      31:      return 4096;
      default: return code;
    endcase
  endfunction

  function automatic int literal_extra_bits(int code);
    case (code)
      16, 17, 18, 19: return 1;
      20, 21:         return 2;
      22, 23:         return 3;
      24:             return 4;
      25:             return 6;
      26:             return 7;
      27:             return 8;
      28:             return 9;
      29:             return 10;
      30:             return 11;
      31:             return 12;
      default:        return 0;
    endcase
  endfunction

  function automatic int match_baseline(int code);
    case (code)
      32:      return 35;
      33:      return 37;
      34:      return 39;
      35:      return 41;
      36:      return 43;
      37:      return 47;
      38:      return 51;
      39:      return 59;
      40:      return 67;
      41:      return 83;
      42:      return 99;
      43:      return 131;
      44:      return 259;
      45:      return 515;
      46:      return 1027;
      47:      return 2051;
      default: return code + 3;
    endcase
  endfunction

  function automatic int match_extra_bits(int code);
    case (code)
      32, 33, 34, 35: return 1;
      36, 37:         return 2;
      38, 39:         return 3;
      40, 41:         return 4;
      42:             return 5;
      43:             return 7;
      44:             return 8;
      45:             return 9;
      46:             return 10;
      47:             return 11;
      default:        return 0;
    endcase
  endfunction

  // Page with the highest match length code, sent apart
  int longest_match_page;

  // Pages with one empty output stream
  int literals_only_page;
  int sequences_only_page;

  // Parts of a page under construction
  bit           build_bits     [$];
  logic [7:0]   build_payload  [$];
  logic [255:0] build_tables   [$];
  logic [7:0]   build_literals [$];
  logic [39:0]  build_records  [$];

  task automatic build_start();
    build_bits.delete();
    build_payload.delete();
    build_tables.delete();
    build_literals.delete();
    build_records.delete();
  endtask

  // Bits in the order of reading, most significant first
  function automatic void push_bits(int unsigned value, int count);
    for (int i = count - 1; i >= 0; i--)
      build_bits.push_back(value[i]);
  endfunction

  // Appends the bits pushed so far to the payload as one backward
  // bitstream, the first bit read just below the marker bit, and returns
  // its size in bytes
  function automatic int close_stream();
    int first;
    int bytes;
    int position;
    first = build_payload.size();
    bytes = build_bits.size() / 8 + 1;
    for (int b = 0; b < bytes; b++)
      build_payload.push_back(8'd0);
    foreach (build_bits[r]) begin
      position = build_bits.size() - 1 - r;
      build_payload[first + position / 8][position % 8] = build_bits[r];
    end
    position = build_bits.size();
    build_payload[first + position / 8][position % 8] = 1'b1;
    build_bits.delete();
    return bytes;
  endfunction

  // Stores the page under construction in the bench memory, with the
  // layout of a suite file, and returns its page number
  task automatic store_page(input logic [255:0] descriptor, input int mode, input int cycles,
                            input bit error, output int page);
    int           table_beats;
    int           payload_beats;
    int           literal_beats;
    int           record_beats;
    int           address;
    logic [255:0] word;

    table_beats   = build_tables.size();
    payload_beats = (build_payload.size() + 31) / 32;
    literal_beats = (build_literals.size() + 31) / 32;
    record_beats  = (build_records.size() + 2) / 3;
    descriptor[28:16]   = 13'(build_literals.size());
    descriptor[44:32]   = 13'(build_records.size());
    if (error) begin
      build_literals.delete();
      build_records.delete();
      literal_beats = 0;
      record_beats  = 0;
    end
    descriptor[152:144] = 9'(table_beats);
    descriptor[167:160] = 8'(payload_beats);

    page    = page_count;
    address = case_used;
    if (page_count >= PAGE_LIMIT
        || address + 2 + table_beats + payload_beats + literal_beats + record_beats > MEMORY_WORDS) begin
      fail("built pages are larger than the bench memory");
      page = -1;
      return;
    end
    page_header[page] = address;
    page_suite[page]  = SUITE_BUILT;
    page_number[page] = suite_pages[SUITE_BUILT];
    suite_pages[SUITE_BUILT]++;
    page_count++;

    // Packet
    case_words[address + 1] = descriptor;
    address += 2;
    foreach (build_tables[t])
      case_words[address + t] = build_tables[t];
    address += table_beats;
    for (int p = 0; p < payload_beats; p++) begin
      word = '0;
      for (int b = 0; b < 32 && 32 * p + b < build_payload.size(); b++)
        word[8 * b +: 8] = build_payload[32 * p + b];
      case_words[address + p] = word;
    end
    address += payload_beats;

    // Expected literal and record words
    for (int w = 0; w < literal_beats; w++) begin
      word = '0;
      for (int b = 0; b < 32 && 32 * w + b < build_literals.size(); b++)
        word[8 * b +: 8] = build_literals[32 * w + b];
      case_words[address + w] = word;
    end
    address += literal_beats;
    for (int w = 0; w < record_beats; w++) begin
      word = '0;
      for (int r = 0; r < 3 && 3 * w + r < build_records.size(); r++)
        word[40 * r +: 40] = build_records[3 * w + r];
      case_words[address + w] = word;
    end
    address += record_beats;

    word = '0;
    word[15:0]    = 16'(1 + table_beats + payload_beats);
    word[31:16]   = 16'(build_literals.size());
    word[47:32]   = 16'(build_records.size());
    word[48]      = error;
    word[57:56]   = 2'(mode);
    word[95:64]   = 32'(cycles);
    word[127:96]  = 32'(literal_beats);
    word[159:128] = 32'(record_beats);
    case_words[page_header[page]] = word;
    case_used = address;
  endtask

  // Sequences on three tables of 2^log entries (log 0 to 3). Every entry
  // reads log bits onto a baseline of zero, so that the bitstream chooses
  // each next state, and so the code, freely. Returns the bitstream's size.
  function automatic int build_sequences(int sequences, int log, int ll_codes [8],
                                         int ml_codes [8], int of_codes [8],
                                         inout int unsigned random);
    int          ll_state [$];
    int          ml_state [$];
    int          of_state [$];
    int unsigned extra;
    int          ll_code;
    int          ml_code;
    int          of_code;
    int          literal_length;
    int          match_length;
    int          offset_value;

    if (sequences == 0)
      return 0;

    // LL table in word 0, ML in word 64, OF in word 128, beside any
    // Huffman entries in the low bits
    while (build_tables.size() < 129)
      build_tables.push_back('0);
    for (int j = 0; j < (1 << log); j++) begin
      build_tables[0][96 + 20 * j +: 10]   = {4'(log), 6'(ll_codes[j])};
      build_tables[64][96 + 20 * j +: 10]  = {4'(log), 6'(ml_codes[j])};
      build_tables[128][96 + 20 * j +: 10] = {4'(log), 6'(of_codes[j])};
    end

    for (int n = 0; n < sequences; n++) begin
      ll_state.push_back(next_random(random) % (1 << log));
      ml_state.push_back(next_random(random) % (1 << log));
      of_state.push_back(next_random(random) % (1 << log));
    end
    push_bits(ll_state[0], log);
    push_bits(of_state[0], log);
    push_bits(ml_state[0], log);
    for (int n = 0; n < sequences; n++) begin
      ll_code = ll_codes[ll_state[n]];
      ml_code = ml_codes[ml_state[n]];
      of_code = of_codes[of_state[n]];

      extra = next_random(random) % (1 << of_code);
      push_bits(extra, of_code);
      offset_value = (1 << of_code) + extra;
      extra = next_random(random) % (1 << match_extra_bits(ml_code));
      push_bits(extra, match_extra_bits(ml_code));
      match_length = match_baseline(ml_code) + extra;
      extra = next_random(random) % (1 << literal_extra_bits(ll_code));
      push_bits(extra, literal_extra_bits(ll_code));
      literal_length = literal_baseline(ll_code) + extra;
      build_records.push_back({14'(offset_value), 13'(match_length), 13'(literal_length)});

      if (n + 1 < sequences) begin
        push_bits(ll_state[n + 1], log);
        push_bits(ml_state[n + 1], log);
        push_bits(of_state[n + 1], log);
      end
    end
    return close_stream();
  endfunction

  // A page of RLE literals and sequences as build_sequences makes them
  task automatic build_rle_page(input int literals, input int sequences, input int log,
                                input int ll_codes [8], input int ml_codes [8],
                                input int of_codes [8], input int unsigned seed);
    int unsigned  random;
    logic [7:0]   rle_byte;
    logic [255:0] descriptor;
    int           page;

    build_start();
    random   = random_seed(seed, 5);
    rle_byte = 8'(next_random(random));
    for (int i = 0; i < literals; i++)
      build_literals.push_back(rle_byte);

    descriptor = '0;
    descriptor[1:0]     = 2'd1;
    descriptor[15:8]    = rle_byte;
    descriptor[55:52]   = 4'(log);
    descriptor[59:56]   = 4'(log);
    descriptor[63:60]   = 4'(log);
    descriptor[140:128] = 13'(build_sequences(sequences, log, ll_codes, ml_codes, of_codes, random));
    store_page(descriptor, 1, 0, 1'b0, page);
  endtask

  // A page of four Huffman streams on a code of two symbols, a short one of
  // one bit and a long one of huf_log bits. The heavy stream carries only
  // long codes and the others mostly short ones, so that the streams use
  // their bits at very different rates. Streams in the cut mask are sent as
  // a marker byte alone, so that they are read below their first byte and
  // the page is in error.
  task automatic build_huffman_page(input int literals, input int huf_log, input int heavy,
                                    input int sequences, input logic [3:0] cut,
                                    input int unsigned seed);
    int unsigned  random;
    logic [7:0]   short_symbol;
    logic [7:0]   long_symbol;
    logic [255:0] descriptor;
    int           per_stream;
    int           count;
    bit           long_code;
    int           ll_codes [8];
    int           ml_codes [8];
    int           of_codes [8];
    int           page;

    build_start();
    random       = random_seed(seed, 6);
    short_symbol = 8'(next_random(random));
    long_symbol  = ~short_symbol;

    // Entries with the top index bit set give the short code, entry 0 the
    // long one, and the others are unused
    for (int t = 0; t < (1 << huf_log) / 8; t++)
      build_tables.push_back('0);
    for (int h = 1 << (huf_log - 1); h < (1 << huf_log); h++)
      build_tables[h / 8][12 * (h % 8) +: 12] = {4'd1, short_symbol};
    build_tables[0][11:0] = {4'(huf_log), long_symbol};

    descriptor = '0;
    descriptor[1:0]   = 2'd3;
    descriptor[51:48] = 4'(huf_log);
    per_stream = (literals + 3) / 4;
    for (int k = 0; k < 4; k++) begin
      count = (k < 3) ? per_stream : literals - 3 * per_stream;
      for (int i = 0; i < count; i++) begin
        long_code = (k == heavy) || next_random(random) % 8 == 0;
        build_literals.push_back(long_code ? long_symbol : short_symbol);
        push_bits(long_code ? 0 : 1, long_code ? huf_log : 1);
      end
      if (cut[k])
        build_bits.delete();
      descriptor[64 + 16 * k +: 13] = 13'(close_stream());
    end

    ll_codes = '{0, 17, 0, 0, 0, 0, 0, 0};
    ml_codes = '{0, 33, 0, 0, 0, 0, 0, 0};
    of_codes = '{0, 3, 0, 0, 0, 0, 0, 0};
    descriptor[55:52]   = 4'd1;
    descriptor[59:56]   = 4'd1;
    descriptor[63:60]   = 4'd1;
    descriptor[140:128] = 13'(build_sequences(sequences, 1, ll_codes, ml_codes, of_codes, random));
    store_page(descriptor, 3,
               (literals + 3 * sequences > 4 * sequences) ? literals + 3 * sequences : 4 * sequences,
               cut != 0, page);
  endtask

  // Small pages that fill one output word or cross a word's end, pages that
  // use every literal length and match length code with extra bits, and
  // four-stream pages with one stream far heavier than the others
  task automatic build_suite();
    int none [8];
    int ll_low [8];
    int ll_high [8];
    int ml_low [8];
    int ml_high [8];
    int of_low [8];
    int of_high [8];
    int ml_top [8];

    if (suite_loaded[SUITE_BUILT])
      return;
    suite_first[SUITE_BUILT] = page_count;
    suite_pages[SUITE_BUILT] = 0;
    for (int j = 0; j < 8; j++) begin
      none[j]    = 0;
      ll_low[j]  = 16 + j;
      ll_high[j] = 24 + j;
      ml_low[j]  = 32 + j;
      ml_high[j] = 39 + j;
      of_low[j]  = j;
      of_high[j] = 5 + j;
      ml_top[j]  = 47;
    end
    none[0] = 4;

    build_rle_page(20, 5, 0, none, none, none, 1);
    build_rle_page(32, 6, 0, none, none, none, 2);
    build_rle_page(33, 7, 1, ll_low, ml_low, of_low, 3);
    literals_only_page = page_count;
    build_rle_page(33, 0, 0, none, none, none, 4);
    sequences_only_page = page_count;
    build_rle_page(0, 4, 1, ll_high, ml_high, of_high, 5);
    build_rle_page(300, 40, 3, ll_low, ml_low, of_low, 6);
    build_rle_page(300, 40, 3, ll_high, ml_high, of_high, 7);
    for (int k = 0; k < 4; k++)
      build_huffman_page(2048, 11, k, 0, 4'b0000, 8 + k);
    build_huffman_page(1500, 11, 1, 300, 4'b0000, 12);
    build_huffman_page(400, 11, 1, 500, 4'b0000, 13);
    build_huffman_page(1000, 11, 1, 0, 4'b1101, 14);
    build_huffman_page(1000, 11, 2, 0, 4'b1011, 15);
    longest_match_page = page_count;
    build_rle_page(40, 9, 0, ll_low, ml_top, of_high, 16);
    suite_loaded[SUITE_BUILT] = 1'b1;
    note($sformatf("%0d pages built", suite_pages[SUITE_BUILT]));
  endtask

  // ==========================================================================
  // Packets sent in this run
  // ==========================================================================

  int      packet_page        [PACKET_LIMIT];
  int      packet_lane        [PACKET_LIMIT];
  longint  packet_first_cycle [PACKET_LIMIT];
  longint  packet_last_cycle  [PACKET_LIMIT];
  longint  packet_done_cycle  [PACKET_LIMIT];
  longint  packet_lit_end     [PACKET_LIMIT];
  longint  packet_seq_end     [PACKET_LIMIT];
  int      packet_received    [PACKET_LIMIT];
  int      packet_beats_out   [PACKET_LIMIT][2];
  int      packet_consumed    [PACKET_LIMIT];
  int      packet_count;

  // Core reset epochs: counters and order restart with each core reset
  int      epoch_packets [$];
  int      epoch_accepted;
  int      epoch_completed;
  int      epoch_pulses [LANES];
  bit      epoch_lanes_unknown;
  bit      epoch_flags_cleared;
  logic [LANES-1:0] flags_expected;

  // Packets in order of their descriptors, one queue per output stream
  int      order_queue [2][$];
  int      order_beat  [2];

  logic [LANES-1:0] lane_enable;

  // Lanes with a known page, for pairing lane_done pulses with packets
  int      lane_queue [LANES][$];
  bit      lanes_strict;

  function automatic int new_packet(int page, int lane);
    int packet;
    packet = packet_count;
    packet_count++;
    packet_page[packet]        = page;
    packet_lane[packet]        = lane;
    packet_first_cycle[packet] = 0;
    packet_last_cycle[packet]  = 0;
    packet_done_cycle[packet]  = 0;
    packet_lit_end[packet]     = 0;
    packet_seq_end[packet]     = 0;
    packet_received[packet]    = 0;
    packet_beats_out[packet][LITERAL] = 0;
    packet_beats_out[packet][RECORD]  = 0;
    packet_consumed[packet]    = 0;
    return packet;
  endfunction

  function automatic bit packet_complete(int packet);
    return packet_lit_end[packet] != 0 && packet_seq_end[packet] != 0;
  endfunction

  function automatic int epoch_pulse_total();
    int total;
    total = 0;
    for (int k = 0; k < LANES; k++)
      total += epoch_pulses[k];
    return total;
  endfunction

  // ==========================================================================
  // Input stream
  // ==========================================================================

  int          feed_queue [$];
  bit          feed_busy;
  int          feed_packet;
  int          feed_beat;
  bit          feed_valid;
  bit          feed_hold;
  bit          feed_padded;
  int          feed_gap_percent;
  int unsigned feed_random;
  longint      last_progress_cycle;
  bit          progress_exempt;

  // Padding after the sequence bitstream
  longint      padding_bytes;
  int          padding_packets;
  int          input_packets;

  // First payload byte after the sequence bitstream, or -1 where the
  // descriptor's framing is broken and the page is dropped anyway
  function automatic int padding_start(int page);
    logic [255:0] descriptor;
    int           table_beats;
    int           payload_beats;
    int           section;

    descriptor    = packet_beat(page, 0);
    table_beats   = int'(descriptor[152:144]);
    payload_beats = int'(descriptor[167:160]);
    section       = int'(descriptor[76:64]) + int'(descriptor[92:80]) + int'(descriptor[108:96])
                    + int'(descriptor[124:112]) + int'(descriptor[140:128]);
    if (page_beats(page) != 1 + table_beats + payload_beats || table_beats > 256
        || payload_beats > 128 || section > 32 * payload_beats)
      return -1;
    return section;
  endfunction

  // Packet beat with random non-zero bytes in place of the padding. The
  // bytes depend only on the seed, packet and beat, so that a beat keeps
  // its data while it waits for s_axis_tready.
  function automatic logic [255:0] input_beat(int packet, int beat, output int padded);
    logic [255:0] word;
    logic [255:0] descriptor;
    int           page;
    int           start;
    int           first_byte;
    int unsigned  random;

    page       = packet_page[packet];
    word       = packet_beat(page, beat);
    descriptor = packet_beat(page, 0);
    padded     = 0;
    start      = padding_start(page);
    first_byte = 32 * (beat - 1 - int'(descriptor[152:144]));
    if (start < 0 || first_byte < 0 || first_byte + 32 <= start)
      return word;
    random = random_seed(seed, 32'h8000_0000 | (packet << 9) | beat);
    for (int b = 0; b < 32; b++)
      if (first_byte + b >= start) begin
        word[8 * b +: 8] = 8'(next_random(random) % 255 + 1);
        padded++;
      end
    return word;
  endfunction

  function automatic int send_page(int page, int lane = -1);
    int packet;
    packet = new_packet(page, lane);
    feed_queue.push_back(packet);
    return packet;
  endfunction

  task automatic descriptor_accepted(int packet, longint cycle);
    trace_event($sformatf("descriptor of packet %0d (%s) for lane %0d, enables %b",
                          packet, page_name(packet_page[packet]), packet_lane[packet], lane_enable));
    packet_first_cycle[packet] = cycle;
    epoch_packets.push_back(packet);
    epoch_accepted++;
    order_queue[LITERAL].push_back(packet);
    order_queue[RECORD].push_back(packet);
    if (packet_lane[packet] >= 0)
      lane_queue[packet_lane[packet]].push_back(packet);
    else
      epoch_lanes_unknown = 1'b1;
  endtask

  task automatic drive_input();
    int  page;
    bit  last;
    int  padded;

    if (core_judge && $isunknown(s_axis_tready))
      fail("s_axis_tready unknown");
    if (core_judge && core_ports_held() && s_axis_tready !== 1'b0)
      fail("s_axis_tready high while the core reset holds the input stream");

    if (!core_rst_n) begin
      feed_busy  = 1'b0;
      feed_valid = 1'b0;
    end else if (!feed_valid) begin
      if (!feed_busy && !feed_hold && feed_queue.size() != 0) begin
        feed_packet = feed_queue.pop_front();
        feed_beat   = 0;
        feed_busy   = 1'b1;
        feed_padded = 1'b0;
      end
      if (feed_busy)
        feed_valid = !(feed_gap_percent != 0 && next_random(feed_random) % 100 < feed_gap_percent);
    end

    page = feed_busy ? packet_page[feed_packet] : 0;
    last = feed_busy && feed_beat == page_beats(page) - 1;
    s_axis_tvalid <= feed_valid;
    padded = 0;
    if (feed_valid) begin
      s_axis_tdata <= input_beat(feed_packet, feed_beat, padded);
      s_axis_tlast <= last;
    end else begin
      s_axis_tdata <= {8{next_random(feed_random)}};
      s_axis_tlast <= next_random(feed_random) % 2 == 0;
    end

    // The beat goes in at the coming edge
    if (feed_valid && s_axis_tready === 1'b1) begin
      if (trace_beats)
        $display("BEAT s_axis cycle %0d packet %0d beat %0d", core_cycle + 1, feed_packet, feed_beat);
      if (feed_beat == 0) begin
        descriptor_accepted(feed_packet, core_cycle + 1);
        input_packets++;
      end
      if (padded != 0) begin
        if (!feed_padded)
          padding_packets++;
        feed_padded   = 1'b1;
        padding_bytes += longint'(padded);
      end
      if (last) begin
        trace_event($sformatf("last beat of packet %0d", feed_packet));
        packet_last_cycle[feed_packet] = core_cycle + 1;
        feed_busy = 1'b0;
      end
      feed_beat++;
      feed_valid = 1'b0;
      last_progress_cycle = core_cycle;
    end
  endtask

  // ==========================================================================
  // Output streams
  // ==========================================================================

  int           sink_mode          [2];
  int           sink_ready_percent [2];
  int           sink_long_percent  [2];
  int           sink_last_percent  [2];
  int           sink_gap_left      [2];
  bit           sink_stalled       [2];
  bit           sink_reset_seen    [2];
  logic [289:0] sink_saved         [2];
  int unsigned  sink_random        [2];
  int           stall_at_last      [2];
  int           stall_head_changes [2];
  longint       beats_seen         [2];
  longint       last_output_cycle;
  int           need_packet;
  int           need_beat;
  int           need_sum;

  function automatic logic [289:0] port_payload(int stream);
    if (stream == LITERAL)
      return {m_lit_tuser, m_lit_tlast, m_lit_tkeep, m_lit_tdata};
    return {m_seq_tuser, m_seq_tlast, 29'd0, m_seq_tkeep, 128'd0, m_seq_tdata};
  endfunction

  function automatic logic port_valid(int stream);
    return (stream == LITERAL) ? m_lit_tvalid : m_seq_tvalid;
  endfunction

  function automatic string stream_name(int stream);
    return (stream == LITERAL) ? "m_lit" : "m_seq";
  endfunction

  // Expected beat as {tuser, tlast, tkeep, tdata}, in the layout of port_payload
  function automatic logic [289:0] expected_beat(int stream, int packet, int beat);
    int          page;
    int          count;
    int          beats;
    logic        last;
    logic [31:0] keep;
    logic [255:0] data;

    page = packet_page[packet];
    if (stream == LITERAL) begin
      count = page_literals(page);
      beats = page_literal_beats(page);
    end else begin
      count = page_sequences(page);
      beats = page_record_beats(page);
    end
    if (page_error(page) || count == 0)
      return {page_error(page), 1'b1, 32'd0, 256'd0};

    last = (beat == beats - 1);
    if (stream == LITERAL) begin
      keep = last ? literal_keep(count - 32 * beat) : '1;
      data = literal_word(page, beat);
      return {1'b0, last, keep, data};
    end
    keep = {29'd0, last ? record_keep(count - 3 * beat) : 3'b111};
    data = {128'd0, record_word(page, beat)};
    return {1'b0, last, 29'd0, keep[2:0], data};
  endfunction

  function automatic string beat_text(int stream, logic [289:0] beat);
    if (stream == LITERAL)
      return $sformatf("tdata %h tkeep %h tlast %b tuser %b",
                       beat[255:0], beat[287:256], beat[288], beat[289]);
    return $sformatf("tdata %h tkeep %b tlast %b tuser %b",
                     beat[127:0], beat[258:256], beat[288], beat[289]);
  endfunction

  task automatic check_beat(int stream, logic [289:0] seen);
    int           packet;
    int           beat;
    logic [289:0] expected;
    bit           match;

    if (order_queue[stream].size() == 0) begin
      fail($sformatf("%s beat with no page outstanding: %s",
                     stream_name(stream), beat_text(stream, seen)));
      return;
    end
    packet   = order_queue[stream][0];
    beat     = order_beat[stream];
    expected = expected_beat(stream, packet, beat);

    // tuser is defined only together with tlast
    match = seen[288:0] === expected[288:0] && (!expected[288] || seen[289] === expected[289]);
    if (!match)
      fail($sformatf("%s beat %0d of packet %0d (%s): expected %s, seen %s",
                     stream_name(stream), beat, packet, page_name(packet_page[packet]),
                     beat_text(stream, expected), beat_text(stream, seen)));

    if (trace_beats)
      $display("BEAT %s cycle %0d packet %0d beat %0d", stream_name(stream), core_cycle + 1,
               packet, beat);
    beats_seen[stream]++;
    packet_beats_out[packet][stream]++;
    last_output_cycle   = core_cycle + 1;
    last_progress_cycle = core_cycle;

    if (stream == LITERAL)
      packet_received[packet] += ones(expected[287:256]);
    else
      executor_take_records(packet, beat);

    if (expected[288]) begin
      trace_event($sformatf("%s last beat of packet %0d", stream_name(stream), packet));
      void'(order_queue[stream].pop_front());
      order_beat[stream] = 0;
      if (stream == LITERAL)
        packet_lit_end[packet] = core_cycle + 1;
      else
        packet_seq_end[packet] = core_cycle + 1;
      if (packet_complete(packet))
        epoch_completed++;
    end else begin
      order_beat[stream]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Executor model: a record beat is taken only once all literals of its
  // records have arrived, and literals are taken ahead only up to a buffer
  // --------------------------------------------------------------------------

  // Literals needed by the records up to and including a beat, summed
  // step by step as the record stream advances
  function automatic int literals_needed(int packet, int beat);
    int page;
    int first;
    int records;

    page = packet_page[packet];
    if (page_error(page) || page_sequences(page) == 0)
      return 0;
    if (packet != need_packet || beat < need_beat) begin
      need_packet = packet;
      need_beat   = -1;
      need_sum    = 0;
    end
    while (need_beat < beat) begin
      need_beat++;
      first   = 3 * need_beat;
      records = (first + 3 < page_sequences(page)) ? first + 3 : page_sequences(page);
      for (int r = first; r < records; r++)
        need_sum += record_literal_length(page, r);
    end
    return (need_sum < page_literals(page)) ? need_sum : page_literals(page);
  endfunction

  task automatic executor_take_records(int packet, int beat);
    int page;
    int needed;

    page = packet_page[packet];
    if (page_error(page) || page_sequences(page) == 0) begin
      packet_consumed[packet] = page_literals(page);
      return;
    end
    needed = literals_needed(packet, beat);
    if (beat == page_record_beats(page) - 1)
      needed = page_literals(page);
    if (needed > packet_consumed[packet])
      packet_consumed[packet] = needed;
  endtask

  function automatic int executor_backlog();
    int backlog;
    int packet;
    backlog = 0;
    for (int i = 0; i < order_queue[RECORD].size(); i++) begin
      packet = order_queue[RECORD][i];
      if (packet_received[packet] > packet_consumed[packet])
        backlog += packet_received[packet] - packet_consumed[packet];
    end
    return backlog;
  endfunction

  function automatic bit executor_records_ready();
    int packet;
    if (order_queue[RECORD].size() == 0)
      return 1'b1;
    packet = order_queue[RECORD][0];
    return packet_lit_end[packet] != 0
           || packet_received[packet] >= literals_needed(packet, order_beat[RECORD]);
  endfunction

  function automatic bit executor_literals_ready();
    if (executor_backlog() < EXECUTOR_BUFFER)
      return 1'b1;
    return m_seq_tvalid === 1'b1 && !executor_records_ready();
  endfunction

  // --------------------------------------------------------------------------
  // One sink step: check the port, choose tready, score the beat that the
  // coming edge transfers
  // --------------------------------------------------------------------------

  task automatic drive_output(int stream);
    logic         valid;
    logic [289:0] payload;
    bit           offered;
    bit           ready;
    bit           at_last;

    valid   = port_valid(stream);
    payload = port_payload(stream);

    // A beat offered before the reset has acted is neither taken nor scored,
    // since gate simulation starts every register and port at a random value
    offered = core_judge && valid === 1'b1;

    if (core_judge && $isunknown(valid))
      fail($sformatf("%s_tvalid unknown", stream_name(stream)));
    if (core_judge && core_ports_held() && valid !== 1'b0)
      fail($sformatf("%s_tvalid high while the core reset holds the stream", stream_name(stream)));
    if (offered && $isunknown(payload[288:0]))
      fail($sformatf("%s payload unknown while tvalid: %s",
                     stream_name(stream), beat_text(stream, payload)));

    if (sink_stalled[stream] && !sink_reset_seen[stream]) begin
      if (valid !== 1'b1)
        fail($sformatf("%s_tvalid dropped without a transfer", stream_name(stream)));
      else if (payload !== sink_saved[stream])
        fail($sformatf("%s changed while stalled: was %s, now %s", stream_name(stream),
                       beat_text(stream, sink_saved[stream]), beat_text(stream, payload)));
    end
    sink_reset_seen[stream] = 1'b0;

    at_last = offered && payload[288] === 1'b1;
    case (sink_mode[stream])
      SINK_READY:
        ready = 1'b1;
      SINK_HOLD:
        ready = 1'b0;
      SINK_EXECUTOR:
        ready = (stream == LITERAL) ? executor_literals_ready() : executor_records_ready();
      default: begin
        if (sink_gap_left[stream] == 0 && offered) begin
          if (at_last && next_random(sink_random[stream]) % 100 < sink_last_percent[stream]) begin
            sink_gap_left[stream] = 100 + next_random(sink_random[stream]) % 500;
            stall_at_last[stream] = order_queue[stream].size() != 0 ? order_queue[stream][0] : -1;
          end else if (next_random(sink_random[stream]) % 1000 < 10 * sink_long_percent[stream]) begin
            sink_gap_left[stream] = 20 + next_random(sink_random[stream]) % 300;
          end
        end
        if (sink_gap_left[stream] != 0) begin
          sink_gap_left[stream]--;
          ready = 1'b0;
        end else begin
          ready = next_random(sink_random[stream]) % 100 < sink_ready_percent[stream];
        end
      end
    endcase

    if (stream == LITERAL)
      m_lit_tready <= ready;
    else
      m_seq_tready <= ready;

    if (offered && ready) begin
      check_beat(stream, payload);
      sink_stalled[stream] = 1'b0;
    end else begin
      sink_stalled[stream] = offered;
      sink_saved[stream]   = payload;
    end

    if (sink_gap_left[stream] == 0)
      stall_at_last[stream] = -1;
  endtask

  // A stream held at a page's last beat while the other stream already
  // carries a later page: the head changed during the stall
  task automatic watch_head_change();
    for (int s = 0; s < 2; s++) begin
      if (stall_at_last[s] >= 0 && sink_gap_left[s] != 0 && order_queue[1 - s].size() != 0
          && (order_queue[1 - s][0] > stall_at_last[s] + 1
              || order_queue[1 - s][0] == stall_at_last[s] + 1 && order_beat[1 - s] > 0)) begin
        stall_head_changes[s]++;
        stall_at_last[s] = -1;
      end
    end
  endtask

  // ==========================================================================
  // Lane done pulses
  // ==========================================================================

  logic [LANES-1:0] lane_done_previous;

  task automatic watch_lane_done();
    int packet;
    int pulses;

    if (!core_judge)
      return;
    if ($isunknown(lane_done)) begin
      fail("lane_done unknown");
      return;
    end
    if (!core_rst_n && core_edges_in_reset >= 1 && lane_done != 0)
      fail($sformatf("lane_done %b during core reset", lane_done));

    for (int k = 0; k < LANES; k++) begin
      if (lane_done[k] && lane_done_previous[k])
        fail($sformatf("lane_done[%0d] high for more than one cycle", k));
      if (lane_done[k] && !lane_done_previous[k] && core_rst_n) begin
        trace_event($sformatf("lane_done[%0d]", k));
        epoch_pulses[k]++;
        last_progress_cycle = core_cycle;
        pulses = epoch_pulse_total();
        if (pulses > epoch_accepted)
          fail($sformatf("lane_done[%0d] pulse %0d with only %0d pages loaded",
                         k, pulses, epoch_accepted));
        if (lane_queue[k].size() != 0) begin
          // Read and delete instead of pop_front, which returns a stale entry
          // in Verilator 5.046 when the array of queues has three elements
          packet = lane_queue[k][0];
          lane_queue[k].delete(0);
          packet_done_cycle[packet] = core_cycle;
          if (page_error(packet_page[packet]))
            flags_expected[k] = 1'b1;
        end else if (lanes_strict) begin
          fail($sformatf("lane_done[%0d] pulsed, but no page was sent to lane %0d", k, k));
        end
      end
    end
    lane_done_previous = lane_done;
  endtask

  // ==========================================================================
  // Core-side process
  // ==========================================================================

  int     inflight_peak;
  longint overlap_cycles;

  always @(negedge core_clk) begin
    int inflight;
    watch_lane_done();
    drive_input();
    drive_output(LITERAL);
    drive_output(RECORD);
    watch_head_change();

    inflight = epoch_accepted - epoch_completed;
    if (inflight > inflight_peak)
      inflight_peak = inflight;
    if (inflight > LANES)
      overlap_cycles++;

    if (core_judge && !progress_exempt && core_rst_n
        && (inflight != 0 || feed_queue.size() != 0 || feed_busy)
        && core_cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d pages in flight, %0d waiting",
                     PROGRESS_LIMIT, inflight, feed_queue.size()));
      last_progress_cycle = core_cycle;
    end
    if (core_cycle > run_limit_cycles) begin
      fail($sformatf("watchdog: run longer than %0d core cycles", run_limit_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Ring
  // ==========================================================================

  logic [47:0] ring_queue [$];
  logic [48:0] ring_results [$];
  bit          ring_sent;
  bit          ring_sent_tracked;
  logic [47:0] ring_sent_word;
  bit          ring_background;
  int unsigned ring_random;
  longint      ring_words_checked;
  int          hop_passed [32];

  function automatic logic [47:0] random_word();
    logic [31:0] low;
    logic [31:0] high;
    low  = next_random(ring_random);
    high = next_random(ring_random);
    return {high[15:0], low};
  endfunction

  // A word for another node, a reply, or an empty command at this node
  function automatic logic [47:0] passing_word();
    logic [47:0] word;
    word = random_word();
    case (next_random(ring_random) % 3)
      0:       if (word[47:43] == 0) word[47:43] = 5'd1;
      1:       word[33] = 1'b1;
      default: begin
        word[47:43] = 5'd0;
        word[42:40] = COMMAND_NONE;
        word[33]    = 1'b0;
      end
    endcase
    return word;
  endfunction

  task automatic check_ring_word(logic [47:0] sent, logic [47:0] seen);
    logic [47:0] expected;
    if (word_reply(sent) || word_command(sent) == COMMAND_NONE && word_hop(sent) == 0) begin
      if (seen !== sent)
        fail($sformatf("ring word %h should pass unchanged, seen %h", sent, seen));
    end else if (word_hop(sent) != 0) begin
      hop_passed[word_hop(sent)]++;
      expected = {word_hop(sent) - 5'd1, sent[42:0]};
      if (seen !== expected)
        fail($sformatf("ring word %h should pass as %h, seen %h", sent, expected, seen));
    end else if (seen[47:33] !== {5'd0, sent[42:34], 1'b1}) begin
      fail($sformatf("ring reply to %h has a wrong header: %h", sent, seen));
    end else if (word_command(sent) != COMMAND_READ && seen[31:0] !== sent[31:0]) begin
      fail($sformatf("ring reply to %h does not keep the request's data: %h", sent, seen));
    end else if (word_command(sent) == COMMAND_READ && seen[32] === 1'b1 && seen[31:0] !== 32'd0) begin
      fail($sformatf("ring reply to %h has not_ready set and data other than zero: %h", sent, seen));
    end
    ring_words_checked++;
  endtask

  always @(negedge ring_clk) begin
    logic        valid;
    logic [47:0] seen;
    logic [47:0] word;
    bit          tracked;

    valid = ring_out_valid;
    seen  = ring_out_data;
    if (ring_judge) begin
      if ($isunknown(valid))
        fail("ring_out_valid unknown");
      else if (ring_node_held()) begin
        if (valid !== 1'b0)
          fail("ring_out_valid high while the ring reset holds the node");
      end else if (!ring_sent) begin
        if (valid !== 1'b0)
          fail($sformatf("ring_out_valid high one cycle after a cycle without ring_in_valid (%h)", seen));
      end else if (valid !== 1'b1) begin
        fail($sformatf("ring word %h gave no word one cycle later", ring_sent_word));
      end else begin
        check_ring_word(ring_sent_word, seen);
      end
    end
    if (ring_sent && ring_sent_tracked)
      ring_results.push_back({valid === 1'b1 && !ring_node_held(), seen});

    tracked = 1'b0;
    if (ring_queue.size() != 0) begin
      word    = ring_queue.pop_front();
      tracked = 1'b1;
      valid   = 1'b1;
    end else if (ring_background && next_random(ring_random) % 3 == 0) begin
      word  = passing_word();
      valid = 1'b1;
    end else begin
      word  = random_word();
      valid = 1'b0;
    end
    ring_in_valid     <= valid;
    ring_in_data      <= word;
    ring_sent          = valid;
    ring_sent_word     = word;
    ring_sent_tracked  = tracked;
  end

  task automatic ring_collect(output logic [48:0] result);
    while (ring_results.size() == 0)
      @(posedge ring_clk);
    result = ring_results.pop_front();
  endtask

  task automatic ring_transact(input logic [47:0] word, output logic [48:0] result);
    ring_queue.push_back(word);
    ring_collect(result);
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] data,
                               output logic not_ready);
    logic [48:0] result;
    ring_transact(ring_word(5'd0, COMMAND_READ, address, next_random(ring_random)), result);
    if (!result[48])
      fail($sformatf("no reply to the read of register %h", address));
    data      = result[31:0];
    not_ready = result[32];
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] data,
                                output logic not_ready);
    logic [48:0] result;
    ring_transact(ring_word(5'd0, COMMAND_WRITE, address, data), result);
    if (!result[48])
      fail($sformatf("no reply to the write of register %h", address));
    not_ready = result[32];
  endtask

  task automatic read_live(input logic [5:0] address, output logic [31:0] data);
    logic not_ready;
    read_register(address, data, not_ready);
    if (not_ready !== 1'b0)
      fail($sformatf("read of register %h has not_ready set", address));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_live(ADDRESS_STATUS, status);
  endtask

  task automatic wait_handshake();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_BUSY] && polls < 200);
    if (status[STATUS_BUSY])
      fail("snapshot handshake still busy after 200 ring reads");
  endtask

  // The enable crosses into the core clock; four ring cycles cover the
  // synchroniser with margin
  task automatic set_lane_enable(logic [LANES-1:0] mask);
    logic        not_ready;
    logic [31:0] data;
    data = 32'h5A5A_5A5A;
    data[LANES-1:0] = mask;
    write_register(ADDRESS_LANE_ENABLE, data, not_ready);
    if (not_ready !== 1'b0)
      fail("write of LANE_ENABLE has not_ready set");
    read_live(ADDRESS_LANE_ENABLE, data);
    if (data[LANES-1:0] !== mask)
      fail($sformatf("LANE_ENABLE reads %b after writing %b", data[LANES-1:0], mask));
    lane_enable = mask;
    trace_event($sformatf("LANE_ENABLE %b", mask));
    wait_ring(4);
  endtask

  // --------------------------------------------------------------------------
  // Snapshot and counters
  // --------------------------------------------------------------------------

  longint counter_value [LANES][COUNTERS];
  logic [LANES-1:0] flags_value;

  // Starts a snapshot while no handshake is busy and waits for the copy.
  // The read right behind the command comes before any acknowledge can
  // cross back, so it must carry not_ready.
  task automatic take_snapshot();
    logic [48:0] result;
    logic [31:0] status;
    logic [31:0] data;
    logic        not_ready;
    int          polls;

    ring_queue.push_back(ring_word(5'd0, COMMAND_SNAPSHOT, 6'd0, next_random(ring_random)));
    ring_queue.push_back(ring_word(5'd0, COMMAND_READ, counter_address(0, COUNTER_PAGES), 32'd0));
    ring_queue.push_back(ring_word(5'd0, COMMAND_READ, ADDRESS_STATUS, 32'd0));
    ring_collect(result);
    if (!result[48] || result[32] !== 1'b0)
      fail($sformatf("snapshot reply %h: expected at once with not_ready clear", result[47:0]));
    ring_collect(result);
    if (!result[48] || result[32] !== 1'b1)
      fail($sformatf("counter read right after a snapshot: not_ready clear (%h)", result[47:0]));
    ring_collect(result);
    if (!result[48] || result[32] !== 1'b0 || result[STATUS_BUSY] !== 1'b1)
      fail($sformatf("STATUS right after a snapshot does not show the handshake busy (%h)",
                     result[47:0]));

    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_BUSY] && polls < 100);
    if (status[STATUS_BUSY])
      fail("snapshot handshake still busy after 100 ring reads");
    if (status[STATUS_HELD_VALID] !== 1'b1)
      fail($sformatf("STATUS %h after the snapshot: held copy not valid", status));
    read_register(counter_address(0, COUNTER_PAGES), data, not_ready);
    if (not_ready !== 1'b0)
      fail("counter read after the snapshot completed has not_ready set");
  endtask

  task automatic read_held(input logic [5:0] address, output logic [31:0] data);
    logic not_ready;
    read_register(address, data, not_ready);
    if (not_ready !== 1'b0)
      fail($sformatf("held register %h read with not_ready set", address));
  endtask

  task automatic read_counters();
    logic [31:0] data;
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < COUNTERS; i++) begin
        read_held(counter_address(k, i), data);
        counter_value[k][i] = data;
      end
    read_held(ADDRESS_ERROR_FLAGS, data);
    flags_value = data[LANES-1:0];
  endtask

  // Waits until every page sent has left on both streams
  task automatic wait_drained(int limit = 200000);
    longint start;
    start = core_cycle;
    while ((feed_queue.size() != 0 || feed_busy || epoch_completed != epoch_accepted)
           && core_cycle - start < limit)
      wait_core(1);
    if (core_cycle - start >= limit)
      fail($sformatf("pages not drained after %0d cycles: %0d of %0d complete",
                     limit, epoch_completed, epoch_accepted));
    wait_core(8);
  endtask

  // Compares the held counters with what the bench counted since the last
  // core reset. Per-lane literal, sequence and error counts need the lane of
  // every page; otherwise their sums are compared.
  task automatic check_counters(string where);
    longint literals  [LANES];
    longint sequences [LANES];
    longint errors    [LANES];
    longint busy_low  [LANES];
    longint busy_high [LANES];
    longint sum_expected [COUNTERS];
    longint sum_seen     [COUNTERS];
    int     page;
    int     lane;
    int     pulses;

    take_snapshot();
    read_counters();

    for (int k = 0; k < LANES; k++) begin
      literals[k]  = 0;
      sequences[k] = 0;
      errors[k]    = 0;
      busy_low[k]  = 0;
      busy_high[k] = 0;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      sum_expected[i] = 0;
      sum_seen[i]     = 0;
    end

    pulses = epoch_pulse_total();
    if (pulses != epoch_accepted)
      fail($sformatf("%s: %0d lane_done pulses for %0d pages", where, pulses, epoch_accepted));

    foreach (epoch_packets[i]) begin
      page = packet_page[epoch_packets[i]];
      lane = packet_lane[epoch_packets[i]];
      if (page_error(page))
        sum_expected[COUNTER_ERRORS]++;
      else begin
        sum_expected[COUNTER_LITERALS]  += page_literals(page);
        sum_expected[COUNTER_SEQUENCES] += page_sequences(page);
      end
      sum_expected[COUNTER_BUSY] += packet_lit_end[epoch_packets[i]] > packet_seq_end[epoch_packets[i]]
                                    ? packet_lit_end[epoch_packets[i]] - packet_first_cycle[epoch_packets[i]]
                                    : packet_seq_end[epoch_packets[i]] - packet_first_cycle[epoch_packets[i]];
      sum_expected[COUNTER_BUSY] += BUSY_SLACK;
      if (lane >= 0) begin
        if (page_error(page))
          errors[lane]++;
        else begin
          literals[lane]  += page_literals(page);
          sequences[lane] += page_sequences(page);
        end
        busy_low[lane]  += packet_done_cycle[epoch_packets[i]] - packet_last_cycle[epoch_packets[i]];
        busy_high[lane] += (packet_lit_end[epoch_packets[i]] > packet_seq_end[epoch_packets[i]]
                            ? packet_lit_end[epoch_packets[i]] : packet_seq_end[epoch_packets[i]])
                           - packet_first_cycle[epoch_packets[i]] + BUSY_SLACK;
      end
    end

    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < COUNTERS; i++)
        sum_seen[i] += counter_value[k][i];
      if (counter_value[k][COUNTER_PAGES] != epoch_pulses[k])
        fail($sformatf("%s: lane %0d pages counter %0d, lane_done pulses %0d",
                       where, k, counter_value[k][COUNTER_PAGES], epoch_pulses[k]));
      if (epoch_pulses[k] == 0 && counter_value[k][COUNTER_BUSY] != 0)
        fail($sformatf("%s: lane %0d never held a page but counts %0d busy cycles",
                       where, k, counter_value[k][COUNTER_BUSY]));
      if (!epoch_lanes_unknown) begin
        if (counter_value[k][COUNTER_LITERALS] != literals[k]
            || counter_value[k][COUNTER_SEQUENCES] != sequences[k]
            || counter_value[k][COUNTER_ERRORS] != errors[k])
          fail($sformatf("%s: lane %0d counters literals %0d sequences %0d errors %0d, expected %0d %0d %0d",
                         where, k, counter_value[k][COUNTER_LITERALS],
                         counter_value[k][COUNTER_SEQUENCES], counter_value[k][COUNTER_ERRORS],
                         literals[k], sequences[k], errors[k]));
        if (counter_value[k][COUNTER_BUSY] < busy_low[k]
            || counter_value[k][COUNTER_BUSY] > busy_high[k])
          fail($sformatf("%s: lane %0d busy counter %0d outside %0d to %0d",
                         where, k, counter_value[k][COUNTER_BUSY], busy_low[k], busy_high[k]));
        if (flags_value[k] !== flags_expected[k])
          fail($sformatf("%s: ERROR_FLAGS %b, expected %b", where, flags_value, flags_expected));
      end else if (!epoch_flags_cleared) begin
        if (flags_value[k] !== (counter_value[k][COUNTER_ERRORS] != 0))
          fail($sformatf("%s: ERROR_FLAGS %b does not match the error counters of lane %0d (%0d)", where, flags_value, k, counter_value[k][COUNTER_ERRORS]));
      end
    end

    for (int i = COUNTER_LITERALS; i <= COUNTER_ERRORS; i++)
      if (sum_seen[i] != sum_expected[i])
        fail($sformatf("%s: counter %0d summed over lanes is %0d, expected %0d",
                       where, i, sum_seen[i], sum_expected[i]));
    if (sum_seen[COUNTER_BUSY] > sum_expected[COUNTER_BUSY])
      fail($sformatf("%s: busy counters sum to %0d, more than the %0d cycles pages were in the block",
                     where, sum_seen[COUNTER_BUSY], sum_expected[COUNTER_BUSY]));
    note($sformatf("%s: counters checked, %0d pages, %0d literals, %0d sequences, %0d errors, %0d busy",
                   where, pulses, sum_seen[COUNTER_LITERALS], sum_seen[COUNTER_SEQUENCES],
                   sum_seen[COUNTER_ERRORS], sum_seen[COUNTER_BUSY]));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_flush();
    epoch_packets.delete();
    epoch_accepted  = 0;
    epoch_completed = 0;
    epoch_lanes_unknown = 1'b0;
    epoch_flags_cleared = 1'b0;
    flags_expected  = '0;
    for (int k = 0; k < LANES; k++) begin
      epoch_pulses[k] = 0;
      lane_queue[k].delete();
    end
    for (int s = 0; s < 2; s++) begin
      order_queue[s].delete();
      order_beat[s]      = 0;
      sink_reset_seen[s] = 1'b1;
      sink_stalled[s]    = 1'b0;
    end
    feed_queue.delete();
  endtask

  // Asserts the core reset just after an edge and checks that every
  // stream port of the core closes at once
  task automatic assert_core_reset();
    @(posedge core_clk);
    #0.05ns;
    core_rst_n = 1'b0;
    core_reset_flush();
    #0.01ns;
    if (s_axis_tready !== 1'b0 || m_lit_tvalid !== 1'b0 || m_seq_tvalid !== 1'b0)
      fail($sformatf("core reset asserted: s_axis_tready %b m_lit_tvalid %b m_seq_tvalid %b",
                     s_axis_tready, m_lit_tvalid, m_seq_tvalid));
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #0.05ns;
    core_rst_n = 1'b1;
  endtask

  task automatic assert_ring_reset();
    @(posedge ring_clk);
    #0.05ns;
    ring_rst_n = 1'b0;
    #0.01ns;
    if (ring_out_valid !== 1'b0)
      fail("ring reset asserted: ring_out_valid stays high");
    lane_enable = '1;
  endtask

  task automatic release_ring_reset();
    @(posedge ring_clk);
    #0.05ns;
    ring_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Page choice
  // ==========================================================================

  // Pages of one suite with both streams carrying data and no error
  function automatic bit page_full(int page);
    return !page_error(page) && page_literals(page) > 0 && page_sequences(page) > 0;
  endfunction

  // A rough decode length: the cycle figure where the suite gives it
  function automatic int page_work(int page);
    if (page_cycles(page) != 0)
      return page_cycles(page);
    return page_literals(page) + 4 * page_sequences(page);
  endfunction

  // The count largest full pages of a suite, largest first
  task automatic largest_pages(int suite, int count, output int pages [$]);
    int candidates [$];
    int best;
    int chosen;
    for (int p = 0; p < suite_pages[suite]; p++)
      if (page_full(suite_page(suite, p)))
        candidates.push_back(suite_page(suite, p));
    pages.delete();
    while (pages.size() < count && candidates.size() != 0) begin
      best = 0;
      for (int i = 1; i < candidates.size(); i++)
        if (page_work(candidates[i]) > page_work(candidates[best]))
          best = i;
      chosen = candidates[best];
      candidates.delete(best);
      pages.push_back(chosen);
    end
    if (pages.size() < count)
      fail($sformatf("suite %0d has %0d full pages, %0d needed", suite, pages.size(), count));
  endtask

  // The full page of least decode work among those of at least some beats
  function automatic int smallest_page(int suite, int beats);
    int best;
    best = -1;
    for (int p = 0; p < suite_pages[suite]; p++)
      if (page_full(suite_page(suite, p)) && page_beats(suite_page(suite, p)) >= beats
          && (best < 0 || page_work(suite_page(suite, p)) < page_work(best)))
        best = suite_page(suite, p);
    return best;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Every page of the basic suite back to back, outputs always ready
  task automatic run_basic();
    load_suite(SUITE_BASIC);
    for (int p = 0; p < suite_pages[SUITE_BASIC]; p++)
      void'(send_page(suite_page(SUITE_BASIC, p)));
    wait_drained();
    check_counters("basic");
  endtask

  // Sustained workload: throughput, then an idle window for power
  task automatic run_workload();
    longint symbols;
    longint work;
    longint busy_cycles;
    longint first_cycle;
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    realtime idle_end;
    int     first_packet;
    int     lanes_used;
    string  per_lane;
    int     page;

    load_suite(SUITE_WORKLOAD);
    first_packet = packet_count;
    symbols = 0;
    work    = 0;
    for (int p = 0; p < suite_pages[SUITE_WORKLOAD]; p++) begin
      page = suite_page(SUITE_WORKLOAD, p);
      void'(send_page(page));
      if (!page_error(page)) begin
        symbols += page_literals(page) + 3 * page_sequences(page);
        work    += page_work(page);
      end
    end
    wait_drained();

    first_cycle = packet_first_cycle[first_packet];
    busy_cycles = last_output_cycle - first_cycle + 1;
    busy_start  = core_edge_ns - (core_cycle - first_cycle) * core_period_ns;
    busy_end    = core_edge_ns - (core_cycle - last_output_cycle) * core_period_ns;
    lanes_used  = 0;
    per_lane    = "";
    for (int k = 0; k < LANES; k++) begin
      if (epoch_pulses[k] != 0)
        lanes_used++;
      per_lane = {per_lane, $sformatf(" %0d", epoch_pulses[k])};
    end
    note($sformatf("workload pages per lane%s, %0d lanes used", per_lane, lanes_used));
    note($sformatf("decode work %0d cycles, %0d percent of %0d lanes over the busy window",
                   work, (work * 100) / (LANES * busy_cycles), LANES));
    $display("FIGURE symbols_per_kcycle %0d", (symbols * 1000) / busy_cycles);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE cycles %0d", busy_cycles);
    $display("FIGURE busy_start_ns %0.3f", busy_start);
    $display("FIGURE busy_end_ns %0.3f", busy_end);

    check_counters("workload");

    // Idle window: clocks running, no page in flight, ring quiet
    wait_core(64);
    idle_start = $realtime;
    wait_core(2500);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  // One long page and two shorter ones, repeating, all literals: throughput
  // measured as in the workload run
  task automatic run_mixed();
    int     sizes [3];
    int     page;
    int     first_packet;
    longint symbols;
    longint busy_cycles;

    sizes[0] = 4096;
    sizes[1] = 1560;
    sizes[2] = 1560;
    first_packet = packet_count;
    symbols = 0;
    for (int i = 0; i < 12; i++) begin
      page = page_count;
      build_huffman_page(sizes[i % 3], 11, 4, 0, 4'b0000, 100 + i);
      void'(send_page(page));
      symbols += longint'(page_literals(page) + 3 * page_sequences(page));
    end
    wait_drained();

    busy_cycles = last_output_cycle - packet_first_cycle[first_packet] + 1;
    $display("FIGURE mixed_symbols_per_kcycle %0d", (symbols * 1000) / busy_cycles);
    $display("FIGURE lanes %0d", LANES);
    note($sformatf("mixed: %0d symbols in %0d cycles", symbols, busy_cycles));
    check_counters("mixed");
  endtask

  // Pages in error interleaved with good pages keep their place
  task automatic run_malformed();
    int           good;
    int           group [4];
    int           packets [4];
    int           page;
    int           expected;
    logic [255:0] descriptor;

    load_suite(SUITE_MALFORMED);
    load_suite(SUITE_BASIC);
    good = 0;
    for (int p = 0; p < suite_pages[SUITE_MALFORMED]; p++) begin
      void'(send_page(suite_page(SUITE_MALFORMED, p)));
      if (p % 3 != 2) begin
        void'(send_page(suite_page(SUITE_BASIC, good % suite_pages[SUITE_BASIC])));
        good++;
      end
    end
    void'(send_page(suite_page(SUITE_BASIC, good % suite_pages[SUITE_BASIC])));
    sink_mode[LITERAL] = SINK_RANDOM;
    sink_mode[RECORD]  = SINK_RANDOM;
    wait_drained();
    check_counters("malformed");

    // Literals without sequences, sequences without literals, a page over
    // the output buffer (buffer_words_257), then a full page, back to back
    build_suite();
    group[0]   = literals_only_page;
    group[1]   = sequences_only_page;
    group[2]   = suite_page(SUITE_MALFORMED, 3);
    group[3]   = suite_page(SUITE_BASIC, 4);
    descriptor = packet_beat(group[2], 0);
    if (page_sequences(group[0]) != 0 || page_literals(group[1]) != 0 || !page_full(group[3])
        || !page_error(group[2]) || padding_start(group[2]) < 0
        || (int'(descriptor[28:16]) + 31) / 32 + (int'(descriptor[44:32]) + 5) / 6 <= 256)
      fail("pages chosen for the empty sections do not have the shapes needed");
    foreach (group[i])
      packets[i] = send_page(group[i]);
    wait_drained();

    // One beat for each empty stream and each page in error, ends in order
    for (int i = 0; i < 4; i++) begin
      page = group[i];
      for (int stream = 0; stream < 2; stream++) begin
        if (page_error(page))
          expected = 1;
        else if (stream == LITERAL)
          expected = page_literals(page) == 0 ? 1 : page_literal_beats(page);
        else
          expected = page_sequences(page) == 0 ? 1 : page_record_beats(page);
        if (packet_beats_out[packets[i]][stream] != expected)
          fail($sformatf("%s: %0d %s beats, expected %0d", page_name(page),
                         packet_beats_out[packets[i]][stream], stream_name(stream), expected));
      end
      if (i > 0 && (packet_lit_end[packets[i]] <= packet_lit_end[packets[i - 1]]
                    || packet_seq_end[packets[i]] <= packet_seq_end[packets[i - 1]]))
        fail($sformatf("%s ended before the page sent ahead of it", page_name(page)));
    end
    check_counters("empty sections");

    // Every malformed page in every lane
    lanes_strict = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      set_lane_enable(lane_bit(k));
      for (int p = 0; p < suite_pages[SUITE_MALFORMED]; p++)
        void'(send_page(suite_page(SUITE_MALFORMED, p), k));
      wait_drained();
    end
    set_lane_enable('1);
    check_counters("malformed in every lane");
  endtask

  // One output stream stalled, the other always ready
  task automatic run_stall(int stream);
    int pages [$];
    load_suite(SUITE_BASIC);
    sink_mode[stream]          = SINK_RANDOM;
    sink_ready_percent[stream] = 50;
    sink_long_percent[stream]  = 2;
    sink_last_percent[stream]  = 40;
    sink_mode[1 - stream]      = SINK_READY;
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < suite_pages[SUITE_BASIC]; p++)
        void'(send_page(suite_page(SUITE_BASIC, round == 0 ? p : suite_pages[SUITE_BASIC] - 1 - p)));
    wait_drained();
    note($sformatf("%s stalls held across a change of head: %0d",
                   stream_name(stream), stall_head_changes[stream]));
    if (stall_head_changes[stream] == 0)
      fail($sformatf("no %s stall was held across a change of head", stream_name(stream)));
    check_counters(stream_name(stream));
  endtask

  // An executor that takes records only after all their literals
  task automatic run_executor();
    load_suite(SUITE_BASIC);
    sink_mode[LITERAL] = SINK_EXECUTOR;
    sink_mode[RECORD]  = SINK_EXECUTOR;
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < suite_pages[SUITE_BASIC]; p++)
        void'(send_page(suite_page(SUITE_BASIC, p)));
    wait_drained();
    check_counters("executor");
  endtask

  // One page per lane, steered in a given order and drained back to back.
  // Each enable is written between packets, so that the order does not
  // rest on when a change during loading takes effect.
  task automatic lane_group(int order [LANES], int outputs, int pages [$]);
    int packets [LANES];
    for (int i = 0; i < LANES; i++) begin
      set_lane_enable(lane_bit(order[i]));
      packets[i] = send_page(pages[i], order[i]);
      while (packet_last_cycle[packets[i]] == 0)
        wait_core(1);
    end

    // Held outputs make the drain pass from lane to lane with no gap
    if (outputs != SINK_READY) begin
      while (epoch_pulse_total() < epoch_accepted)
        wait_core(1);
      wait_core(16);
    end
    sink_mode[LITERAL] = outputs == SINK_HOLD ? SINK_READY : outputs;
    sink_mode[RECORD]  = outputs == SINK_HOLD ? SINK_READY : outputs;
    wait_drained();
  endtask

  task automatic run_lanes();
    int    pages [$];
    int    forward [LANES];
    int    backward [LANES];
    string forward_name;
    string backward_name;
    load_suite(SUITE_BASIC);
    largest_pages(SUITE_BASIC, LANES, pages);
    for (int k = 0; k < LANES; k++) begin
      forward[k]  = k;
      backward[k] = LANES - 1 - k;
      forward_name  = k == 0 ? $sformatf("%0d", k) : $sformatf("%s-%0d", forward_name, k);
      backward_name = k == 0 ? $sformatf("%0d", LANES - 1 - k)
                             : $sformatf("%s-%0d", backward_name, LANES - 1 - k);
    end
    lanes_strict = 1'b1;
    progress_exempt = 1'b1;

    for (int variant = 0; variant < 3; variant++) begin
      for (int direction = 0; direction < 2; direction++) begin
        sink_mode[LITERAL] = variant == 0 ? SINK_READY : SINK_HOLD;
        sink_mode[RECORD]  = variant == 0 ? SINK_READY : SINK_HOLD;
        if (direction == 0)
          lane_group(forward, variant == 0 ? SINK_READY : variant == 1 ? SINK_HOLD : SINK_RANDOM, pages);
        else
          lane_group(backward, variant == 0 ? SINK_READY : variant == 1 ? SINK_HOLD : SINK_RANDOM, pages);
        check_counters($sformatf("lanes variant %0d order %s", variant,
                                 direction == 0 ? forward_name : backward_name));
      end
    end
    set_lane_enable('1);
    progress_exempt = 1'b0;
  endtask

  // Every page of the basic and built suites in every lane, each alone in an
  // idle block, with the decode cycles of four-stream pages
  task automatic run_cycles();
    int     page;
    int     packet;
    longint cycles;
    int     bound;
    bit     wide_seen;
    bit     narrow_seen;
    int     pages [$];

    load_suite(SUITE_BASIC);
    build_suite();
    for (int p = 0; p < suite_pages[SUITE_BUILT]; p++)
      if (suite_page(SUITE_BUILT, p) != longest_match_page)
        pages.push_back(suite_page(SUITE_BUILT, p));
    for (int p = 0; p < suite_pages[SUITE_BASIC]; p++)
      pages.push_back(suite_page(SUITE_BASIC, p));
    lanes_strict = 1'b1;
    wide_seen    = 1'b0;
    narrow_seen  = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      set_lane_enable(lane_bit(k));
      foreach (pages[p]) begin
        page = pages[p];
        packet = send_page(page, k);
        wait_drained();
        if (page_mode(page) != 3 || page_error(page))
          continue;
        cycles = packet_done_cycle[packet] - packet_last_cycle[packet];
        bound  = page_cycles(page);
        note($sformatf("%s in lane %0d: L %0d N %0d, decode %0d cycles, figure %0d",
                       page_name(page), k, page_literals(page), page_sequences(page), cycles, bound));
        if (packet_done_cycle[packet] == 0 || cycles < bound || cycles > bound + 64)
          fail($sformatf("%s in lane %0d: decode took %0d cycles, expected %0d to %0d",
                         page_name(page), k, cycles, bound, bound + 64));
        if (page_literals(page) >= page_sequences(page))
          wide_seen = 1'b1;
        else
          narrow_seen = 1'b1;
      end
    end
    set_lane_enable('1);
    if (!wide_seen || !narrow_seen)
      fail("suites lack a four-stream page with L >= N or one with L < N");
    check_counters("cycles");

    // Match length code 47 is the highest that a page may use
    void'(send_page(longest_match_page, 0));
    wait_drained();
    check_counters("match length code 47");
  endtask

  // Error pages on lanes 1 and LANES - 1, one at a time
  task automatic set_error_flags();
    int bad;
    bad = 0;
    for (int p = 0; p < suite_pages[SUITE_MALFORMED] && bad < 2; p++)
      if (page_error(suite_page(SUITE_MALFORMED, p))) begin
        set_lane_enable(lane_bit(bad == 0 ? 1 : LANES - 1));
        void'(send_page(suite_page(SUITE_MALFORMED, p), bad == 0 ? 1 : LANES - 1));
        wait_drained();
        bad++;
      end
    if (bad < 2)
      fail("malformed suite has fewer than two pages in error");
    set_lane_enable('1);
  endtask

  // Clears right behind a clear and right behind a snapshot. The flags are
  // set at the run's core clock and the clears are sent at clock_ns. At a
  // core clock faster than the ring clock the core copies the flags before
  // the dropped command reaches the node, which hides a node that takes the
  // mask of a dropped command.
  task automatic clears_behind_commands(real clock_ns);
    logic [31:0]      data;
    logic [31:0]      status;
    logic             not_ready;
    logic [48:0]      result;
    logic [LANES-1:0] error_lanes;
    string            clock_text;

    error_lanes = lane_bit(1) | lane_bit(LANES - 1);
    set_error_flags();
    check_counters("errors again");
    if (flags_value !== error_lanes)
      fail($sformatf("ERROR_FLAGS %b after errors on lanes 1 and %0d", flags_value, LANES - 1));

    set_core_period(clock_ns);
    wait_core(2);
    clock_text = $sformatf("core clock %0d ps", core_high_ps + core_low_ps);
    note($sformatf("clears behind commands, %s", clock_text));

    // Clear of flag A directly followed by a clear of flag B: the second is
    // dropped with not_ready, and only A is cleared
    ring_queue.push_back(ring_word(5'd0, COMMAND_WRITE, ADDRESS_ERROR_FLAGS, 32'(lane_bit(1))));
    ring_queue.push_back(ring_word(5'd0, COMMAND_WRITE, ADDRESS_ERROR_FLAGS, 32'(lane_bit(LANES - 1))));
    ring_collect(result);
    if (!result[48] || result[32] !== 1'b0)
      fail($sformatf("clear of lane 1 with no handshake busy: reply %h", result[47:0]));
    ring_collect(result);
    if (!result[48] || result[32] !== 1'b1)
      fail($sformatf("clear of lane %0d in the next ring cycle has not_ready clear: reply %h",
                     LANES - 1, result[47:0]));
    flags_expected[1] = 1'b0;
    wait_handshake();
    check_counters({"clear right behind a clear, ", clock_text});
    if (flags_value !== lane_bit(LANES - 1))
      fail($sformatf("ERROR_FLAGS %b after back-to-back clears, expected %b, %s",
                     flags_value, lane_bit(LANES - 1), clock_text));

    // Snapshot directly followed by a clear: the clear is dropped
    ring_queue.push_back(ring_word(5'd0, COMMAND_SNAPSHOT, 6'd0, 32'd0));
    ring_queue.push_back(ring_word(5'd0, COMMAND_WRITE, ADDRESS_ERROR_FLAGS, 32'(lane_bit(LANES - 1))));
    ring_collect(result);
    if (!result[48] || result[32] !== 1'b0)
      fail($sformatf("snapshot with no handshake busy: reply %h", result[47:0]));
    ring_collect(result);
    if (!result[48] || result[32] !== 1'b1)
      fail($sformatf("clear right behind a snapshot has not_ready clear: reply %h", result[47:0]));
    wait_handshake();
    read_held(ADDRESS_ERROR_FLAGS, data);
    if (data[LANES-1:0] !== lane_bit(LANES - 1))
      fail($sformatf("ERROR_FLAGS %b after a clear dropped behind a snapshot, expected %b, %s",
                     data[LANES-1:0], lane_bit(LANES - 1), clock_text));
    check_counters({"clear right behind a snapshot, ", clock_text});

    // The dropped clear sent again once STATUS shows no handshake
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("STATUS %h: handshake busy before the clear is sent again", status));
    write_register(ADDRESS_ERROR_FLAGS, 32'(lane_bit(LANES - 1)), not_ready);
    if (not_ready !== 1'b0)
      fail("clear sent again with no handshake busy has not_ready set");
    flags_expected = '0;
    wait_handshake();
    check_counters({"clear sent again, ", clock_text});
    if (flags_value !== '0)
      fail($sformatf("ERROR_FLAGS %b after the clear was sent again", flags_value));

    set_core_period(period_ns);
    wait_core(2);
  endtask

  // Register ring: registers, hop rules, snapshot, flags and allocation
  task automatic run_ring();
    logic [31:0] data;
    logic [31:0] status;
    logic        not_ready;
    logic [48:0] result;
    logic [47:0] word;
    int          pages [$];
    int          packet;
    longint      busy_before [LANES];
    longint      low [LANES];
    longint      high [LANES];
    logic [5:0]  unused [8];
    int          hops [3];
    int          light_page;
    logic [LANES-1:0] upper_lanes;
    logic [LANES-1:0] error_lanes;

    load_suite(SUITE_BASIC);
    load_suite(SUITE_MALFORMED);
    lanes_strict = 1'b1;

    // Identity, enables, status, unused addresses
    read_live(ADDRESS_ID, data);
    if (data[31:16] !== 16'hEDEC || data[7:0] !== 8'(LANES))
      fail($sformatf("ID reads %h", data));
    read_live(ADDRESS_LANE_ENABLE, data);
    if (data[LANES-1:0] !== '1)
      fail($sformatf("LANE_ENABLE reads %h after reset", data));
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_CORE_RESET] !== 1'b0)
      fail($sformatf("STATUS reads %h after reset", status));
    // Filled one by one, because Verilator 5.046 gives zero for a function
    // call inside an assignment pattern
    unused[0] = 6'h04;
    unused[1] = 6'h0F;
    unused[2] = 6'h15;
    unused[3] = 6'h17;
    unused[4] = counter_address(LANES - 1, 5);
    unused[5] = counter_address(LANES, 0);
    unused[6] = 6'h30;
    unused[7] = 6'h3F;
    foreach (unused[i]) begin
      read_register(unused[i], data, not_ready);
      if (data !== 32'd0)
        fail($sformatf("unused address %h reads %h", unused[i], data));
    end

    // Held registers before the first snapshot
    if (status[STATUS_HELD_VALID] !== 1'b0)
      fail($sformatf("STATUS %h shows a held copy before any snapshot", status));
    read_register(counter_address(LANES - 1, COUNTER_BUSY), data, not_ready);
    if (data !== 32'd0 || not_ready !== 1'b0)
      fail($sformatf("counter before any snapshot reads %h with not_ready %b", data, not_ready));

    // Writes to read-only and unused addresses, and commands 4 to 7, change nothing
    write_register(ADDRESS_ID, 32'h1357_9BDF, not_ready);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF, not_ready);
    write_register(unused[4], 32'hFFFF_FFFF, not_ready);
    for (int c = 4; c < 8; c++) begin
      ring_transact(ring_word(5'd0, 3'(c), ADDRESS_LANE_ENABLE, 32'd0), result);
      ring_transact(ring_word(5'd0, 3'(c), ADDRESS_ERROR_FLAGS, 32'hFFFF_FFFF), result);
    end
    read_live(ADDRESS_ID, data);
    if (data[31:16] !== 16'hEDEC || data[7:0] !== 8'(LANES))
      fail($sformatf("ID reads %h after a write", data));
    read_live(ADDRESS_LANE_ENABLE, data);
    if (data[LANES-1:0] !== '1)
      fail($sformatf("LANE_ENABLE reads %h after commands 4 to 7", data));
    read_register(unused[4], data, not_ready);
    if (data !== 32'd0)
      fail($sformatf("unused address %h reads %h after a write", unused[4], data));
    read_status(status);
    if (status !== 32'd0)
      fail($sformatf("STATUS reads %h after writes and commands 4 to 7", status));

    // Hop rules with words for other nodes, replies and idle cycles
    for (int i = 0; i < 40; i++) begin
      word = passing_word();
      ring_transact(word, result);
      if (!result[48])
        fail($sformatf("ring word %h lost", word));
      if (i % 4 == 0)
        wait_ring(1 + i % 3);
    end

    // Hops 1, 2 and 31 with every command, as requests and as replies, back
    // to back. A request executed here by mistake would disable every lane,
    // clear flags or start a handshake.
    hops[0] = 1;
    hops[1] = 2;
    hops[2] = 31;
    foreach (hops[h])
      for (int c = 0; c < 8; c++) begin
        word = ring_word(5'(hops[h]), 3'(c), h == 1 ? ADDRESS_ERROR_FLAGS : ADDRESS_LANE_ENABLE,
                         h == 1 ? 32'hFFFF_FFFF : 32'd0);
        ring_queue.push_back(word);
        word[33] = 1'b1;
        ring_queue.push_back(word);
      end
    for (int i = 0; i < 48; i++) begin
      ring_collect(result);
      if (!result[48])
        fail($sformatf("directed hop word %0d lost", i));
    end
    foreach (hops[h])
      if (hop_passed[hops[h]] < 8)
        fail($sformatf("%0d requests with hop %0d checked, 8 sent", hop_passed[hops[h]], hops[h]));
    read_live(ADDRESS_LANE_ENABLE, data);
    if (data[LANES-1:0] !== '1)
      fail($sformatf("LANE_ENABLE reads %h after words for other nodes", data));
    read_status(status);
    if (status !== 32'd0)
      fail($sformatf("STATUS reads %h after words for other nodes", status));
    ring_background = 1'b1;

    // Allocation follows the enables, one page at a time
    largest_pages(SUITE_BASIC, LANES, pages);
    for (int k = 0; k < LANES; k++) begin
      set_lane_enable(lane_bit((k + 2) % LANES));
      packet = send_page(pages[k], (k + 2) % LANES);
      wait_drained();
    end

    // Lowest enabled free lane first, with lane 0 disabled, then with a
    // disabled lane between two enabled ones
    upper_lanes = '1;
    upper_lanes[0] = 1'b0;
    set_lane_enable(upper_lanes);
    for (int k = 1; k < LANES; k++)
      void'(send_page(pages[k - 1], k));
    wait_drained();
    set_lane_enable(lane_bit(0) | lane_bit(LANES - 1));
    void'(send_page(pages[0], 0));
    void'(send_page(pages[1], LANES - 1));
    wait_drained();

    // An enable change during a packet applies from the next one, with the
    // write landing at several points after the descriptor
    light_page = smallest_page(SUITE_BASIC, 40);
    if (light_page < 0) begin
      fail("basic suite has no full page of 40 beats or more");
      return;
    end
    for (int delay = 0; delay < 8; delay++) begin
      set_lane_enable(lane_bit(0));
      packet = send_page(light_page, 0);
      while (packet_first_cycle[packet] == 0)
        wait_core(1);
      wait_core(delay);
      write_register(ADDRESS_LANE_ENABLE, 32'(lane_bit(LANES - 1)), not_ready);
      lane_enable = lane_bit(LANES - 1);
      if (packet_last_cycle[packet] != 0)
        fail($sformatf("%s loaded before the enable changed", page_name(light_page)));
      wait_ring(4);
      void'(send_page(light_page, LANES - 1));
      wait_drained();
    end

    // No enabled lane: the descriptor waits
    set_lane_enable('0);
    packet = send_page(pages[1], LANES - 1);
    wait_core(400);
    if (packet_first_cycle[packet] != 0)
      fail("a descriptor was accepted with every lane disabled");
    set_lane_enable(lane_bit(LANES - 1));
    wait_drained();
    set_lane_enable('1);

    check_counters("ring allocation");

    // Error pages on known lanes, then flag clear
    error_lanes = lane_bit(1) | lane_bit(LANES - 1);
    set_error_flags();
    check_counters("ring errors");
    if (flags_value !== error_lanes)
      fail($sformatf("ERROR_FLAGS %b after errors on lanes 1 and %0d", flags_value, LANES - 1));

    // A snapshot or clear while the handshake is busy is dropped
    ring_queue.push_back(ring_word(5'd0, COMMAND_SNAPSHOT, 6'd0, 32'd0));
    ring_queue.push_back(ring_word(5'd0, COMMAND_SNAPSHOT, 6'd0, 32'd0));
    ring_queue.push_back(ring_word(5'd0, COMMAND_WRITE, ADDRESS_ERROR_FLAGS, 32'hFFFF_FFFF));
    ring_collect(result);
    if (result[32] !== 1'b0)
      fail("snapshot with no handshake busy has not_ready set");
    ring_collect(result);
    if (result[32] !== 1'b1)
      fail("snapshot while the handshake is busy has not_ready clear");
    ring_collect(result);
    if (result[32] !== 1'b1)
      fail("flag clear while the handshake is busy has not_ready clear");
    wait_handshake();
    check_counters("dropped clear");
    if (flags_value !== error_lanes)
      fail($sformatf("ERROR_FLAGS %b after a dropped clear, expected %b", flags_value, error_lanes));

    // Clear of one flag, then of the other
    write_register(ADDRESS_ERROR_FLAGS, 32'h2, not_ready);
    if (not_ready !== 1'b0)
      fail("flag clear with no handshake busy has not_ready set");
    flags_expected[1] = 1'b0;
    epoch_flags_cleared = 1'b1;
    wait_handshake();
    check_counters("clear of lane 1");
    write_register(ADDRESS_ERROR_FLAGS, 32'hFFFF_FFFF, not_ready);
    flags_expected = '0;
    wait_handshake();
    check_counters("clear of all flags");

    // Clears behind commands at the run's core clock, then at 5 ns, slower
    // than the ring clock
    clears_behind_commands(period_ns);
    clears_behind_commands(5.0);

    // Busy counters stand still while idle
    for (int k = 0; k < LANES; k++)
      busy_before[k] = counter_value[k][COUNTER_BUSY];
    wait_core(500);
    check_counters("idle");
    for (int k = 0; k < LANES; k++)
      if (counter_value[k][COUNTER_BUSY] != busy_before[k])
        fail($sformatf("lane %0d busy counter moved while idle", k));

    // Snapshot in mid-traffic: the pages counter lies between the pulses
    // seen at the command and those seen just after the copy
    lanes_strict = 1'b0;
    for (int i = 0; i < 8; i++)
      void'(send_page(suite_page(SUITE_BASIC, i % suite_pages[SUITE_BASIC])));
    wait_core(300);
    for (int k = 0; k < LANES; k++)
      low[k] = epoch_pulses[k];
    ring_queue.push_back(ring_word(5'd0, COMMAND_SNAPSHOT, 6'd0, 32'd0));
    ring_collect(result);
    wait_handshake();
    wait_core(4);
    for (int k = 0; k < LANES; k++)
      high[k] = epoch_pulses[k];
    for (int k = 0; k < LANES; k++) begin
      read_held(counter_address(k, COUNTER_PAGES), data);
      if (data < low[k] || data > high[k])
        fail($sformatf("mid-traffic pages counter of lane %0d is %0d, pulses %0d to %0d",
                       k, data, low[k], high[k]));
    end
    wait_drained();
    check_counters("ring end");
    ring_background = 1'b0;
  endtask

  // Core reset alone in mid-traffic, twice
  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic        not_ready;
    logic [48:0] result;
    int          limit;
    logic [LANES-1:0] enabled;

    load_suite(SUITE_BASIC);
    enabled = lane_bit(1) | lane_bit(LANES - 1);
    set_lane_enable(enabled);
    ring_background = 1'b1;

    for (int round = 0; round < 2; round++) begin
      sink_mode[LITERAL] = SINK_RANDOM;
      sink_mode[RECORD]  = SINK_RANDOM;
      for (int p = 0; p < suite_pages[SUITE_BASIC]; p++)
        void'(send_page(suite_page(SUITE_BASIC, p)));
      wait_core(200);
      while (epoch_completed == 0)
        wait_core(1);

      // Reset with a transfer pending, on the input in the first round and
      // on an output in the second
      if (round == 1) begin
        sink_mode[LITERAL] = SINK_READY;
        sink_mode[RECORD]  = SINK_READY;
      end
      limit = 0;
      do begin
        @(posedge core_clk);
        #0.04ns;
        limit++;
      end while (limit < 50000
                 && !(round == 0 && s_axis_tready === 1'b1 && (feed_valid || feed_busy))
                 && !(round == 1 && (m_lit_tvalid === 1'b1 || m_seq_tvalid === 1'b1)));
      if (limit >= 50000)
        fail("no transfer pending for the core reset");
      note($sformatf("core reset %0d: s_axis_tready %b m_lit_tvalid %b m_seq_tvalid %b",
                     round, s_axis_tready, m_lit_tvalid, m_seq_tvalid));
      #0.01ns;
      core_rst_n = 1'b0;
      core_reset_flush();
      #0.01ns;
      if (s_axis_tready !== 1'b0 || m_lit_tvalid !== 1'b0 || m_seq_tvalid !== 1'b0)
        fail($sformatf("core reset asserted: s_axis_tready %b m_lit_tvalid %b m_seq_tvalid %b",
                       s_axis_tready, m_lit_tvalid, m_seq_tvalid));

      // Held registers are not ready during the core reset, and the ring
      // node keeps its registers
      wait_ring(4);
      read_status(status);
      if (status[STATUS_CORE_RESET] !== 1'b1)
        fail($sformatf("STATUS %h during core reset", status));
      read_register(counter_address(1, COUNTER_PAGES), data, not_ready);
      if (not_ready !== 1'b1)
        fail("counter read during core reset has not_ready clear");
      read_live(ADDRESS_LANE_ENABLE, data);
      if (data[LANES-1:0] !== enabled)
        fail($sformatf("LANE_ENABLE %b after core reset, expected %b", data[LANES-1:0], enabled));
      ring_transact(ring_word(5'd0, COMMAND_SNAPSHOT, 6'd0, 32'd0), result);
      wait_ring(2);
      read_status(status);
      if (status[STATUS_BUSY] !== 1'b1)
        fail("snapshot during core reset did not wait for the reset to end");

      // Access in the first cycle after release, on the input and both outputs
      for (int i = 0; i < 4; i++)
        void'(send_page(suite_page(SUITE_BASIC, (round + i) % suite_pages[SUITE_BASIC])));
      sink_mode[LITERAL] = SINK_READY;
      sink_mode[RECORD]  = SINK_READY;
      release_core_reset();

      // The snapshot made after the release holds cleared counters
      wait_handshake();
      read_status(status);
      if (status[STATUS_CORE_RESET] !== 1'b0)
        fail($sformatf("STATUS %h after core reset ended", status));
      for (int k = 0; k < LANES; k++)
        for (int i = COUNTER_PAGES; i <= COUNTER_ERRORS; i++) begin
          read_held(counter_address(k, i), data);
          if (data != 0)
            fail($sformatf("lane %0d counter %0d reads %0d after core reset", k, i, data));
        end
      read_held(ADDRESS_ERROR_FLAGS, data);
      if (data[LANES-1:0] !== '0)
        fail($sformatf("ERROR_FLAGS %b after core reset", data[LANES-1:0]));

      wait_drained();
      for (int k = 0; k < LANES; k++)
        if (!enabled[k] && epoch_pulses[k] != 0)
          fail($sformatf("lane %0d decoded a page while disabled", k));
      check_counters($sformatf("after core reset %0d", round));
    end
    ring_background = 1'b0;
    set_lane_enable('1);
  endtask

  // Ring reset alone in mid-traffic, while decoding goes on
  task automatic run_ring_reset();
    logic [48:0] result;
    int          pages [$];
    int          limit;
    logic [LANES-1:0] enabled;

    load_suite(SUITE_BASIC);
    largest_pages(SUITE_BASIC, LANES, pages);
    enabled = '1;
    enabled[LANES-1] = 1'b0;
    set_lane_enable(enabled);
    sink_mode[LITERAL] = SINK_RANDOM;
    sink_mode[RECORD]  = SINK_RANDOM;
    for (int p = 0; p < suite_pages[SUITE_BASIC]; p++)
      void'(send_page(suite_page(SUITE_BASIC, p)));
    for (int i = 0; i < LANES; i++)
      void'(send_page(pages[i]));
    wait_core(300);
    if (epoch_pulses[LANES - 1] != 0)
      fail($sformatf("lane %0d decoded a page while disabled", LANES - 1));

    // Reset with a word on ring_out
    ring_background = 1'b1;
    limit = 0;
    do begin
      @(posedge ring_clk);
      #0.04ns;
      limit++;
    end while (ring_out_valid !== 1'b1 && limit < 1000);
    if (limit >= 1000)
      fail("no ring word pending for the ring reset");
    #0.01ns;
    ring_rst_n = 1'b0;
    #0.01ns;
    if (ring_out_valid !== 1'b0)
      fail("ring reset asserted: ring_out_valid stays high");
    ring_background = 1'b0;
    if (epoch_accepted == epoch_completed)
      fail("no page in flight at the ring reset");

    // Words during the reset and in the two cycles after it are ignored
    for (int i = 0; i < 4; i++)
      ring_queue.push_back(ring_word(5'd0, COMMAND_WRITE, ADDRESS_LANE_ENABLE, 32'h1));
    while (ring_queue.size() != 0)
      @(posedge ring_clk);
    wait_ring(1);
    release_ring_reset();
    for (int i = 0; i < 2; i++)
      ring_queue.push_back(ring_word(5'd0, COMMAND_WRITE, ADDRESS_LANE_ENABLE, 32'h1));
    ring_queue.push_back(ring_word(5'd0, COMMAND_READ, ADDRESS_LANE_ENABLE, 32'h0));
    ring_queue.push_back(ring_word(5'd0, COMMAND_READ, ADDRESS_ID, 32'h0));
    while (ring_results.size() < 8)
      @(posedge ring_clk);
    for (int i = 0; i < 6; i++) begin
      result = ring_results.pop_front();
      if (result[48])
        fail($sformatf("ring word %0d around the ring reset was not ignored: %h", i, result[47:0]));
    end
    result = ring_results.pop_front();
    if (!result[48] || result[LANES-1:0] !== '1)
      fail($sformatf("read in the third cycle after ring reset: valid %b word %h, expected LANE_ENABLE all ones",
                     result[48], result[47:0]));
    result = ring_results.pop_front();
    if (!result[48] || result[31:16] !== 16'hEDEC)
      fail($sformatf("read in the fourth cycle after ring reset: valid %b word %h", result[48], result[47:0]));
    lane_enable = '1;

    wait_drained();

    // The restored enables reach allocation: the heaviest pages back to
    // back go to every lane in turn, each lane still decoding when the next
    // arrives
    sink_mode[LITERAL] = SINK_READY;
    sink_mode[RECORD]  = SINK_READY;
    lanes_strict = 1'b1;
    for (int i = 0; i < LANES; i++)
      void'(send_page(pages[i], i));
    wait_drained();
    check_counters("after ring reset");
  endtask

  // Lanes load their next page while their output waits
  task automatic run_overlap();
    int pages [$];
    int packets [2 * LANES + 1];
    int pulses;

    load_suite(SUITE_BASIC);
    largest_pages(SUITE_BASIC, LANES, pages);
    foreach (pages[i])
      if (page_literal_beats(pages[i]) < 12 && page_record_beats(pages[i]) < 12)
        fail($sformatf("%s is too light to fill the output buffering", page_name(pages[i])));

    // Both outputs stalled: each lane takes two pages and no more
    progress_exempt = 1'b1;
    sink_mode[LITERAL] = SINK_HOLD;
    sink_mode[RECORD]  = SINK_HOLD;
    for (int i = 0; i <= 2 * LANES; i++)
      packets[i] = send_page(pages[i % LANES]);
    while (epoch_accepted < 2 * LANES && core_cycle < run_limit_cycles)
      wait_core(1);
    wait_core(2000);
    pulses = epoch_pulse_total();
    note($sformatf("outputs stalled: %0d pages accepted, %0d decoded", epoch_accepted, pulses));
    if (packet_first_cycle[packets[2 * LANES]] != 0)
      fail($sformatf("page %0d was accepted while every lane held two pages", 2 * LANES + 1));
    if (pulses != LANES)
      fail($sformatf("%0d pages decoded while the outputs were stalled, expected %0d", pulses, LANES));
    for (int k = 0; k < LANES; k++)
      if (epoch_pulses[k] != 1)
        fail($sformatf("lane %0d decoded %0d pages while the outputs were stalled", k, epoch_pulses[k]));
    progress_exempt = 1'b0;

    // Sustained overlap with slow outputs
    sink_mode[LITERAL] = SINK_RANDOM;
    sink_mode[RECORD]  = SINK_RANDOM;
    sink_ready_percent[LITERAL] = 35;
    sink_ready_percent[RECORD]  = 35;
    for (int i = 0; i < 16; i++)
      void'(send_page(pages[(i * (LANES - 1)) % LANES]));
    wait_drained();
    note($sformatf("peak pages in flight %0d, cycles with more pages than lanes %0d",
                   inflight_peak, overlap_cycles));
    check_counters("overlap");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    logic [31:0] identity;

    $timeformat(-9, 3, " ns", 0);

    error_count     = 0;
    core_cycle      = 0;
    ring_cycle      = 0;
    core_judge      = 1'b0;
    ring_judge      = 1'b0;
    core_edges_since_release = 0;
    core_edges_in_reset      = 0;
    ring_edges_since_release = 0;
    case_used       = 0;
    page_count      = 0;
    packet_count    = 0;
    epoch_accepted  = 0;
    epoch_completed = 0;
    epoch_lanes_unknown = 1'b0;
    epoch_flags_cleared = 1'b0;
    flags_expected  = '0;
    lanes_strict    = 1'b0;
    feed_busy       = 1'b0;
    feed_valid      = 1'b0;
    feed_hold       = 1'b0;
    feed_padded     = 1'b0;
    padding_bytes   = 0;
    padding_packets = 0;
    input_packets   = 0;
    feed_gap_percent = 0;
    progress_exempt = 1'b0;
    last_progress_cycle = 0;
    last_output_cycle   = 0;
    inflight_peak   = 0;
    overlap_cycles  = 0;
    lane_done_previous = '0;
    lane_enable     = '1;
    ring_sent       = 1'b0;
    ring_sent_tracked = 1'b0;
    ring_background = 1'b0;
    ring_words_checked = 0;
    foreach (hop_passed[h])
      hop_passed[h] = 0;
    need_packet     = -1;
    need_beat       = -1;
    need_sum        = 0;
    for (int s = 0; s < SUITES; s++) begin
      suite_loaded[s] = 1'b0;
      suite_pages[s]  = 0;
      suite_first[s]  = 0;
    end
    for (int k = 0; k < LANES; k++)
      epoch_pulses[k] = 0;
    for (int s = 0; s < 2; s++) begin
      order_beat[s]         = 0;
      sink_mode[s]          = SINK_READY;
      sink_ready_percent[s] = 60;
      sink_long_percent[s]  = 1;
      sink_last_percent[s]  = 10;
      sink_gap_left[s]      = 0;
      sink_stalled[s]       = 1'b0;
      sink_reset_seen[s]    = 1'b1;
      stall_at_last[s]      = -1;
      stall_head_changes[s] = 0;
      beats_seen[s]         = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    trace = $test$plusargs("trace");
    trace_beats = $test$plusargs("trace_beats");
    if (!$value$plusargs("limit=%d", run_limit_cycles))
      run_limit_cycles = 400000;
    set_core_period(period_ns);
    feed_random    = random_seed(seed, 1);
    sink_random[0] = random_seed(seed, 2);
    sink_random[1] = random_seed(seed, 3);
    ring_random    = random_seed(seed, 4);
    $display("NOTE test %s, seed %0d, core period %0d ps, ring period 4000 ps",
             test_name, seed, core_high_ps + core_low_ps);

    // Quiet ports before the clocks start
    core_clk      = 1'b0;
    ring_clk      = 1'b0;
    core_rst_n    = 1'b1;
    ring_rst_n    = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
    m_lit_tready  = 1'b0;
    m_seq_tready  = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    fork
      run_core_clock();
      run_ring_clock();
    join_none

    // Both resets asserted with a falling edge, then released in their own domain
    #0.2ns;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    // The ring branch runs on its own and is awaited by a flag, because a
    // fork with join in this block breaks the C++ build of the sign-off bench
    fork
      begin
        wait_ring(2);
        #0.05ns;
        ring_judge = 1'b1;
        wait_ring(2);
        release_ring_reset();
        ring_start_done = 1'b1;
      end
    join_none
    wait_core(2);
    #0.05ns;
    core_judge = 1'b1;
    wait_core(10);
    release_core_reset();
    wait (ring_start_done);
    wait_core(4);
    wait_ring(4);

    // Lane count of the design against the bench's
    read_live(ADDRESS_ID, identity);
    if (identity[31:16] !== 16'hEDEC || identity[7:0] !== 8'(LANES)) begin
      fail($sformatf("ID reads %h, the bench is built for %0d lanes", identity, LANES));
      $display("BENCH FAIL");
      $finish;
    end

    case (test_name)
      "basic":      run_basic();
      "workload":   run_workload();
      "malformed":  run_malformed();
      "stall_lit":  run_stall(LITERAL);
      "stall_seq":  run_stall(RECORD);
      "executor":   run_executor();
      "lanes":      run_lanes();
      "cycles":     run_cycles();
      "ring":       run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "overlap":    run_overlap();
      "mixed":      run_mixed();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core(16);
    note($sformatf("%0d padding bytes randomized in %0d of %0d packets",
                   padding_bytes, padding_packets, input_packets));
    if (input_packets != 0 && padding_bytes == 0)
      fail("no packet of this run carried padding after its sequence bitstream");
    $display("NOTE %0d literal beats, %0d record beats, %0d ring words checked, %0d core cycles",
             beats_seen[LITERAL], beats_seen[RECORD], ring_words_checked, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
