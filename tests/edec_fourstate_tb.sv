// ----------------------------------------------------------------------------
// edec_fourstate_tb.sv    Unknown control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module edec_fourstate_tb;

  localparam int  LANES        = 3;
  localparam int  CHAINS       = 23;
  localparam int  BEAT_LIMIT   = 64;

  // Cycles in reset before the outputs are judged and in all, and the run
  // after release
  localparam int  ACTED_CYCLES = 4;
  localparam int  RESET_CYCLES = 16;
  localparam int  DRAIN_CYCLES = 3000;
  localparam int  QUIET_CYCLES = 200;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real RING_HALF_NS = 2.0;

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
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS * 1ns) core_clk = ~core_clk;
  end

  // Ring clock started at an odd offset from the core clock
  initial begin
    ring_clk = 1'b0;
    #0.737ns;
    forever #(RING_HALF_NS * 1ns) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Judged outputs
  // ==========================================================================

  bit      judge;
  longint  core_samples;
  longint  ring_samples;
  int      unknown_count;
  int      scan_unknown_count;
  int      lit_pages;
  int      seq_pages;
  int      ring_replies;

  int      unknown_samples [string];
  realtime first_unknown   [string];
  realtime last_unknown    [string];

  task automatic unknown(string name, string value);
    unknown_count++;
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      first_unknown[name]   = $realtime;
      $display("FOURSTATE first unknown %s = %s at %0.3f ns", name, value, $realtime);
    end
    unknown_samples[name]++;
    last_unknown[name] = $realtime;
  endtask

  // Outputs are sampled in the middle of each cycle, where a zero-delay
  // netlist has settled.
  always @(negedge core_clk) begin
    if (judge) begin
      core_samples++;
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(m_lit_tvalid))  unknown("m_lit_tvalid",  $sformatf("%b", m_lit_tvalid));
      if ($isunknown(m_lit_tlast))   unknown("m_lit_tlast",   $sformatf("%b", m_lit_tlast));
      if ($isunknown(m_lit_tuser))   unknown("m_lit_tuser",   $sformatf("%b", m_lit_tuser));
      if ($isunknown(m_seq_tvalid))  unknown("m_seq_tvalid",  $sformatf("%b", m_seq_tvalid));
      if ($isunknown(m_seq_tlast))   unknown("m_seq_tlast",   $sformatf("%b", m_seq_tlast));
      if ($isunknown(m_seq_tuser))   unknown("m_seq_tuser",   $sformatf("%b", m_seq_tuser));
      if ($isunknown(lane_done))     unknown("lane_done",     $sformatf("%b", lane_done));
      // scan_out shows the last flip-flop of its chain, which holds datapath
      // state without reset in mode func, so it is counted and not judged
      if (!scan_en) begin
        for (int i = 0; i < CHAINS; i++)
          if ($isunknown(scan_out[i]))
            scan_unknown_count++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (judge) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
    end
  end

  // Pages and ring replies seen
  always @(posedge core_clk) begin
    if (judge && core_rst_n) begin
      if (m_lit_tvalid === 1'b1 && m_lit_tready && m_lit_tlast === 1'b1)
        lit_pages++;
      if (m_seq_tvalid === 1'b1 && m_seq_tready && m_seq_tlast === 1'b1)
        seq_pages++;
    end
  end

  always @(posedge ring_clk) begin
    if (judge && ring_out_valid === 1'b1)
      ring_replies++;
  end

  // ==========================================================================
  // Input beats
  // ==========================================================================

  logic [259:0] beats [BEAT_LIMIT];
  int           beat_count;
  int           packet_count;

  task automatic load_beats(string path);
    $readmemh(path, beats);
    beat_count   = 0;
    packet_count = 0;
    while (beat_count < BEAT_LIMIT && !$isunknown(beats[beat_count])) begin
      if (beats[beat_count][256])
        packet_count++;
      beat_count++;
    end
  endtask

  task automatic send_beats();
    for (int i = 0; i < beat_count; i++) begin
      @(negedge core_clk);
      s_axis_tdata  = beats[i][255:0];
      s_axis_tlast  = beats[i][256];
      s_axis_tvalid = 1'b1;
      do
        @(posedge core_clk);
      while (s_axis_tready !== 1'b1);
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
  endtask

  // Read of the ID register by the first node
  task automatic send_ring_read();
    @(negedge ring_clk);
    ring_in_data  = {5'd0, 3'd1, 6'h00, 1'b0, 1'b0, 32'd0};
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string case_path;
  int    waited;

  initial begin
    if (!$value$plusargs("case=%s", case_path))
      case_path = "tests/cases/fourstate.hex";
    load_beats(case_path);
    if (beat_count == 0 || packet_count == 0) begin
      $display("FOURSTATE FAIL: no input beats in %s", case_path);
      $error("no input beats");
      $finish;
    end

    // Inputs known, state and resets unknown at the start
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
    m_lit_tready  = 1'b1;
    m_seq_tready  = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    // Both resets asserted, judged once they have acted in both domains
    #1.3ns;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      repeat (ACTED_CYCLES) @(posedge core_clk);
      repeat (ACTED_CYCLES) @(posedge ring_clk);
    join
    judge = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);

    // Release, each reset with a falling edge of its own clock
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (8) @(posedge ring_clk);

    // Traffic, then a quiet stretch
    fork
      send_beats();
      send_ring_read();
    join
    waited = 0;
    while ((lit_pages < packet_count || seq_pages < packet_count) && waited < DRAIN_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (QUIET_CYCLES) @(posedge core_clk);

    foreach (unknown_samples[name])
      $display("FOURSTATE %s unknown in %0d samples, from %0.3f to %0.3f ns",
               name, unknown_samples[name], first_unknown[name], last_unknown[name]);
    $display("FOURSTATE note: scan_out unknown in %0d samples (not judged)", scan_unknown_count);
    if (unknown_count == 0 && lit_pages == packet_count && seq_pages == packet_count
        && ring_replies == 1) begin
      $display("FOURSTATE PASS: 0 unknown control outputs in %0d core and %0d ring cycles after reset, %0d of %0d pages and %0d ring word returned",
               core_samples, ring_samples, lit_pages, packet_count, ring_replies);
    end else begin
      $display("FOURSTATE FAIL: %0d unknown control output samples in %0d core and %0d ring cycles after reset, %0d and %0d of %0d pages on the literal and record streams, %0d ring words returned",
               unknown_count, core_samples, ring_samples, lit_pages, seq_pages, packet_count, ring_replies);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
