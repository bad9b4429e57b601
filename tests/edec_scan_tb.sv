// ----------------------------------------------------------------------------
// edec_scan_tb.sv    Shift of a pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module edec_scan_tb;

  localparam int  LANES       = 3;
  localparam int  CHAINS      = 23;
  localparam int  FLUSH_EXTRA = 64;
  localparam int  ONE_SPACING = 3;
  localparam real HALF_NS     = 5.0;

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
  // Shift clocks
  // ==========================================================================

  // Both shift clocks run at 10 ns and in phase
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(HALF_NS * 1ns);
      core_clk = ~core_clk;
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Chains and pattern
  // ==========================================================================

  // Each table row holds the broken flag in bit 20, the inversion in bit 16
  // and the flop count in bits 15:0, as traced from the netlist.
  logic [23:0] table_rows [CHAINS];
  int          length     [CHAINS];
  bit          inverting  [CHAINS];
  bit          broken     [CHAINS];
  int          longest;
  int          flush_cycles;
  int          total_cycles;

  // The pattern of chain i: 0011 repeated for the flush, in a phase of its
  // own, then zeros with one single one. The one comes at a time of its own
  // in each chain, so a chain joined to another's port shows it late.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < flush_cycles)
      return logic'(((cycle + chain) >> 1) & 1);
    return logic'(cycle == one_cycle(chain));
  endfunction

  function automatic int one_cycle(int chain);
    return flush_cycles + longest + ONE_SPACING * chain;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  mismatches [CHAINS];
  int  first_bad  [CHAINS];
  int  measured   [CHAINS];
  int  cycle;

  // Each sample follows the shift edge of its cycle, so scan_out then holds
  // the bit that entered length - 1 cycles before.
  task automatic sample();
    logic expected;
    logic seen;
    for (int i = 0; i < CHAINS; i++) begin
      seen = scan_out[i];
      if (measured[i] < 0 && cycle >= one_cycle(i) && (seen ^ inverting[i]) === 1'b1)
        measured[i] = cycle - one_cycle(i) + 1;
      if (cycle >= length[i] - 1) begin
        expected = pattern(i, cycle - length[i] + 1) ^ inverting[i];
        if (seen !== expected) begin
          if (mismatches[i] == 0)
            first_bad[i] = cycle;
          mismatches[i]++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string table_path;
  int    failed;
  int    flops;
  int    inverted;

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SCAN FAIL: no chain table given (+chains=FILE)");
      $error("no chain table");
      $finish;
    end
    for (int i = 0; i < CHAINS; i++)
      table_rows[i] = 'x;
    $readmemh(table_path, table_rows);

    longest = 0;
    flops   = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(table_rows[i])) begin
        $display("SCAN FAIL: chain table %s has no row for chain %0d", table_path, i);
        $error("short chain table");
        $finish;
      end
      length[i]     = int'(table_rows[i][15:0]);
      inverting[i]  = table_rows[i][16];
      broken[i]     = table_rows[i][20];
      mismatches[i] = 0;
      first_bad[i]  = -1;
      measured[i]   = -1;
      flops += length[i];
      if (length[i] > longest)
        longest = length[i];
    end
    flush_cycles = longest + FLUSH_EXTRA;
    total_cycles = one_cycle(CHAINS - 1) + longest + FLUSH_EXTRA;

    // Mode shift: scan enabled, synchronisers bypassed, resets off
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    core_rst_n    = 1'b1;
    ring_rst_n    = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
    m_lit_tready  = 1'b0;
    m_seq_tready  = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    for (cycle = 0; cycle < total_cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = pattern(i, cycle);
      @(posedge core_clk);
      #(HALF_NS * 0.5ns);
      sample();
      @(negedge core_clk);
    end

    // Verdict
    failed   = 0;
    inverted = 0;
    for (int i = 0; i < CHAINS; i++) begin
      inverted += int'(inverting[i]);
      if (broken[i] || mismatches[i] != 0 || measured[i] != length[i]) begin
        failed++;
        $display("SCAN chain %0d: %0d flops%s, %s, %0d mismatched cycles from cycle %0d, one seen after %0d",
                 i, length[i], broken[i] ? " (broken in the netlist)" : "",
                 inverting[i] ? "inverting" : "not inverting", mismatches[i], first_bad[i], measured[i]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains of %0d flops in all shift the pattern after their length, %0d of them inverting, in %0d cycles",
               CHAINS, flops, inverted, total_cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains do not shift the pattern after their length", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
