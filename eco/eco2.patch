--- a/rtl/edec_distributor.sv
+++ b/rtl/edec_distributor.sv
@@ -267,6 +267,7 @@
                      | (desc_payload_beats > 8'd128)
                      | ((desc_mode == 2'd0) & (desc_size[0] != desc_lit_count))
                      | ((desc_mode == 2'd2) & ((desc_size[1] | desc_size[2] | desc_size[3]) != 13'd0))
+                     | ((desc_mode == 2'd3) & (desc_lit_count < 13'd6))
                      | ((desc_seq_count != 13'd0) & (desc_seq_size == 13'd0))
                      | (desc_last & ((desc_table_beats != 9'd0) | (desc_payload_beats != 8'd0)))
                      | (!desc_last & (desc_table_beats == 9'd0) & (desc_payload_beats == 8'd0));
--- a/rtl/edec_ring_node.sv
+++ b/rtl/edec_ring_node.sv
@@ -168,7 +168,10 @@
   logic [2:0] quiet;
 
   assign handshake_busy = request | acknowledge_seen | (quiet != 3'd0);
-  assign copy_pending   = request & !acknowledge_seen;
+
+  // The request falls at the edge that marks the copy valid, so a held read
+  // stays not ready until the copy can be read.
+  assign copy_pending   = request;
 
   // A ring reset drops the handshake while the core may still answer it. No new one starts
   // until an acknowledge of the dropped one would have crossed and fallen again.
--- a/tb/edec_tb.sv
+++ b/tb/edec_tb.sv
@@ -36,6 +36,17 @@
   // in which a lane holds a page are not visible at the ports.
   localparam int BUSY_SLACK = 32;
 
+  // Cycles from the last input beat of a page that a descriptor rule
+  // rejects to its error beats in an idle block: up to two cycles for the
+  // end of packet to reach the lane, six for the lane to end the page, and
+  // two token round trips of up to 2 x LANES + 3 cycles
+  localparam int ERROR_PAGE_LIMIT = 8 + 2 * (2 * LANES + 3);
+
+  // Cycles from a page's last beats to those of an error page behind it in
+  // the same lane: the lane's wait of 2 x LANES + 6 cycles before it answers
+  // tokens of a new page, and two token round trips
+  localparam int FOLLOW_LIMIT = (2 * LANES + 6) + 2 * (2 * LANES + 3);
+
   // ==========================================================================
   // Ring words, keep masks and random numbers
   // ==========================================================================
@@ -850,6 +861,46 @@
                cut != 0, page);
   endtask
 
+  // A four-stream page of fewer than six literals, which a descriptor rule
+  // puts in error. Small streams hold S = (L + 3) / 4 codes of one bit each,
+  // L in all, so that some hold their marker alone. Full streams hold 200
+  // codes of three bits each, far more than L.
+  task automatic build_short_four_stream_page(input int literals, input bit full,
+                                              input int unsigned seed, output int page);
+    int unsigned  random;
+    logic [255:0] descriptor;
+    int           huf_log;
+    int           per_stream;
+    int           count;
+
+    build_start();
+    random  = random_seed(seed, 7);
+    huf_log = full ? 3 : 1;
+    build_tables.push_back('0);
+    for (int h = 0; h < (1 << huf_log); h++)
+      build_tables[0][12 * h +: 12] = {4'(huf_log), 8'(next_random(random))};
+    for (int i = 0; i < literals; i++)
+      build_literals.push_back(8'(next_random(random)));
+
+    descriptor = '0;
+    descriptor[1:0]   = 2'd3;
+    descriptor[51:48] = 4'(huf_log);
+    per_stream = (literals + 3) / 4;
+    for (int k = 0; k < 4; k++) begin
+      count = literals - k * per_stream;
+      if (count > per_stream)
+        count = per_stream;
+      if (count < 0)
+        count = 0;
+      if (full)
+        count = 200;
+      for (int i = 0; i < count; i++)
+        push_bits(next_random(random), huf_log);
+      descriptor[64 + 16 * k +: 13] = 13'(close_stream());
+    end
+    store_page(descriptor, 3, 0, 1'b1, page);
+  endtask
+
   // Small pages that fill one output word or cross a word's end, pages that
   // use every literal length and match length code with extra bits, and
   // four-stream pages with one stream far heavier than the others
@@ -2050,6 +2101,59 @@
     check_receiver(where);
   endtask
 
+  // Counters as they stood before a group of packets, with every flag clear
+  longint counter_before [LANES][COUNTERS];
+
+  task automatic clear_flags_and_save_counters();
+    logic not_ready;
+    wait_handshake();
+    write_register(ADDRESS_ERROR_FLAGS, 32'hFFFF_FFFF, not_ready);
+    if (not_ready !== 1'b0)
+      fail("flag clear with no handshake busy has not_ready set");
+    flags_expected      = '0;
+    epoch_flags_cleared = 1'b1;
+    wait_handshake();
+    read_counters();
+    if (flags_value !== '0)
+      fail($sformatf("ERROR_FLAGS %b after a clear of all flags", flags_value));
+    counter_before = counter_value;
+  endtask
+
+  // Each lane's counters of pages, literals, sequences and errors moved by
+  // exactly the packets given, and the flags show the lanes of their errors
+  task automatic check_counter_changes(string where, int packets [$]);
+    longint           change [LANES][COUNTERS];
+    logic [LANES-1:0] flags;
+    int               page;
+    int               lane;
+
+    take_snapshot();
+    read_counters();
+    for (int k = 0; k < LANES; k++)
+      for (int i = 0; i < COUNTERS; i++)
+        change[k][i] = 0;
+    flags = '0;
+    foreach (packets[p]) begin
+      page = packet_page[packets[p]];
+      lane = packet_lane[packets[p]];
+      change[lane][COUNTER_PAGES]++;
+      if (page_error(page)) begin
+        change[lane][COUNTER_ERRORS]++;
+        flags[lane] = 1'b1;
+      end else begin
+        change[lane][COUNTER_LITERALS]  += page_literals(page);
+        change[lane][COUNTER_SEQUENCES] += page_sequences(page);
+      end
+    end
+    for (int k = 0; k < LANES; k++)
+      for (int i = COUNTER_PAGES; i <= COUNTER_ERRORS; i++)
+        if (counter_value[k][i] - counter_before[k][i] != change[k][i])
+          fail($sformatf("%s: lane %0d counter %0d moved by %0d, expected %0d",
+                         where, k, i, counter_value[k][i] - counter_before[k][i], change[k][i]));
+    if (flags_value !== flags)
+      fail($sformatf("%s: ERROR_FLAGS %b, expected %b", where, flags_value, flags));
+  endtask
+
   // ==========================================================================
   // Resets
   // ==========================================================================
@@ -2259,6 +2363,46 @@
     check_counters("mixed");
   endtask
 
+  // Four-stream pages of L = 0 to 5 with small and with full streams, each
+  // alone in an idle block on each lane in turn. Each must end in error
+  // without decoding and leave as one error beat on each stream.
+  task automatic short_four_stream_alone();
+    int     page;
+    int     packets [$];
+    int     lane;
+    longint latency;
+    longint latency_most;
+
+    sink_mode[LITERAL] = SINK_READY;
+    sink_mode[RECORD]  = SINK_READY;
+    latency_most = 0;
+    for (int literals = 0; literals < 6; literals++)
+      for (int full = 0; full < 2; full++) begin
+        build_short_four_stream_page(literals, full != 0, 40 + 2 * literals + full, page);
+        lane = (2 * literals + full) % LANES;
+        set_lane_enable(lane_bit(lane));
+        clear_flags_and_save_counters();
+        packets.delete();
+        packets.push_back(send_page(page, lane));
+        wait_drained();
+        check_counter_changes($sformatf("four streams, L %0d, %s streams, alone in lane %0d",
+                                        literals, full ? "full" : "small", lane), packets);
+        for (int stream = 0; stream < 2; stream++) begin
+          latency = (stream == LITERAL ? packet_lit_end[packets[0]] : packet_seq_end[packets[0]])
+                    - packet_last_cycle[packets[0]];
+          if (latency > latency_most)
+            latency_most = latency;
+          if (packet_beats_out[packets[0]][stream] != 1 || latency > ERROR_PAGE_LIMIT)
+            fail($sformatf("four streams, L %0d, %s streams, alone in lane %0d: %0d %s beats, the last %0d cycles after the last input beat, expected 1 within %0d",
+                           literals, full ? "full" : "small", lane, packet_beats_out[packets[0]][stream],
+                           stream_name(stream), latency, ERROR_PAGE_LIMIT));
+        end
+      end
+    set_lane_enable('1);
+    note($sformatf("four-stream pages under six literals alone: error beats at most %0d cycles after the last input beat",
+                   latency_most));
+  endtask
+
   // Pages in error interleaved with good pages keep their place
   task automatic run_malformed();
     int           good;
@@ -2386,6 +2530,10 @@
     check_counters("rejected pages back to back");
     note($sformatf("shortest interval between page ends per lane:%s cycles", interval_text()));
     $display("FIGURE lane_done_min_interval_cycles %0d", interval_min());
+
+    // Four-stream pages under six literals, alone
+    short_four_stream_alone();
+    check_counters("four-stream pages under six literals");
   endtask
 
   // One output stream stalled, the other always ready
@@ -2621,6 +2769,237 @@
     wait_core(2);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Held reads at every ring edge behind a handshake
+  // --------------------------------------------------------------------------
+
+  localparam int HELD_COMMANDS = 4;
+  localparam int HELD_PATTERNS = 5;
+
+  // Trials run, and the earliest and latest ring edge after the command at
+  // which the copy was first readable
+  int held_ready_first;
+  int held_ready_last;
+  int held_trials;
+
+  // Stretches one low phase of the core clock, so that the ring edge at
+  // which the next word pushed enters comes phase_ps after a core edge.
+  // Returns at the ring edge before that one. The ring clock starts at a
+  // fixed offset, so without this every run meets the same phases.
+  task automatic place_ring_edge(input int phase_ps, output realtime edge_ns);
+    int period_ps;
+    int shift_ps;
+
+    period_ps = core_high_ps + core_low_ps;
+    @(posedge ring_clk);
+    edge_ns = $realtime + (3 + (3 * period_ps) / 4000) * 4.0;
+    @(posedge core_clk);
+    shift_ps = (int'((edge_ns - $realtime) * 1000.0) % period_ps - phase_ps + period_ps) % period_ps;
+    core_low_ps += shift_ps;
+    @(posedge core_clk);
+    core_low_ps -= shift_ps;
+    while ($realtime < edge_ns - 4.001)
+      @(posedge ring_clk);
+  endtask
+
+  // Value of the held copy at an address, from the counters last read while
+  // the block is idle and the flags that the command leaves
+  function automatic logic [31:0] held_copy(logic [5:0] address, logic [LANES-1:0] flags);
+    int index;
+    if (address == ADDRESS_ERROR_FLAGS)
+      return 32'(flags);
+    index = int'(address) - int'(ADDRESS_COUNTER);
+    return 32'(counter_value[index / 8][index % 8]);
+  endfunction
+
+  // One snapshot or clear at a placed ring edge, then a read at each of the
+  // next edges. Pattern 0 reads COUNTER 0x14, pattern 1 ERROR_FLAGS, pattern
+  // 2 and 3 alternate held registers and STATUS, and pattern 4 reads STATUS.
+  // A held read replies not_ready with zero until the copy is made and the
+  // copy from then on. STATUS shows the copy valid from the same point, and
+  // the handshake stays busy until then.
+  task automatic held_read_trial(input logic [47:0] command, input int pattern,
+                                 input int phase_ps, input logic [LANES-1:0] flags,
+                                 input int reads, input string where);
+    logic [5:0]  rotation [4];
+    logic [5:0]  address [$];
+    logic [5:0]  poll_address;
+    logic [48:0] result;
+    logic [31:0] data;
+    logic        not_ready;
+    realtime     edge_ns;
+    int          phase_seen;
+    int          ready_at;
+    bit          idle_seen;
+    bit          held;
+
+    rotation[0] = counter_address(0, COUNTER_BUSY);
+    rotation[1] = ADDRESS_ERROR_FLAGS;
+    rotation[2] = counter_address(LANES - 1, COUNTER_ERRORS);
+    rotation[3] = counter_address(1, COUNTER_PAGES);
+    for (int i = 1; i <= reads; i++)
+      case (pattern)
+        0:       address.push_back(rotation[0]);
+        1:       address.push_back(rotation[1]);
+        2:       address.push_back(i % 2 == 1 ? rotation[(i / 2) % 4] : ADDRESS_STATUS);
+        3:       address.push_back(i % 2 == 0 ? rotation[(i / 2) % 4] : ADDRESS_STATUS);
+        default: address.push_back(ADDRESS_STATUS);
+      endcase
+    poll_address = pattern == 1 ? rotation[1] : pattern == 4 ? ADDRESS_STATUS : rotation[0];
+    if (pattern == 0 && held_copy(rotation[0], flags) == 0)
+      fail($sformatf("%s: COUNTER %h is zero, so a reply of zero cannot be told from the copy",
+                     where, rotation[0]));
+
+    place_ring_edge(phase_ps, edge_ns);
+    ring_queue.push_back(command);
+    foreach (address[i])
+      ring_queue.push_back(ring_word(5'd0, COMMAND_READ, address[i], next_random(ring_random)));
+    @(posedge ring_clk);
+    phase_seen = int'(($realtime - core_edge_ns) * 1000.0);
+    if ($realtime - edge_ns > 0.0005 || edge_ns - $realtime > 0.0005 || phase_seen != phase_ps)
+      fail($sformatf("%s: command entered at %0t, %0d ps after a core edge, placed at %0t and %0d ps",
+                     where, $realtime, phase_seen, edge_ns, phase_ps));
+    ring_collect(result);
+    if (!result[48] || result[32] !== 1'b0)
+      fail($sformatf("%s: reply %h to the command with no handshake busy", where, result[47:0]));
+
+    // Replies at ring edges 1 to reads after the command, then single polls
+    ready_at  = 0;
+    idle_seen = 1'b0;
+    for (int i = 1; i <= reads + 100 && (i <= reads || ready_at == 0); i++) begin
+      if (i <= reads) begin
+        ring_collect(result);
+      end else begin
+        address.push_back(poll_address);
+        ring_transact(ring_word(5'd0, COMMAND_READ, poll_address, 32'd0), result);
+      end
+      held = address[i - 1] != ADDRESS_STATUS;
+      data = result[31:0];
+      not_ready = result[32];
+      if (!result[48]) begin
+        fail($sformatf("%s: no reply to the read at ring edge +%0d", where, i));
+      end else if (held) begin
+        if (not_ready === 1'b1) begin
+          if (ready_at != 0)
+            fail($sformatf("%s: held read of %h at ring edge +%0d has not_ready set, the copy was readable from +%0d",
+                           where, address[i - 1], i, ready_at));
+        end else if (data !== held_copy(address[i - 1], flags)) begin
+          fail($sformatf("%s: held read of %h at ring edge +%0d replies %h with not_ready clear, the copy is %h",
+                         where, address[i - 1], i, data, held_copy(address[i - 1], flags)));
+        end else if (ready_at == 0) begin
+          ready_at = i;
+        end
+      end else if (not_ready !== 1'b0 || data[STATUS_CORE_RESET] !== 1'b0) begin
+        fail($sformatf("%s: STATUS at ring edge +%0d replies %h with not_ready %b",
+                       where, i, data, not_ready));
+      end else begin
+        if (data[STATUS_HELD_VALID] === 1'b1 && ready_at == 0)
+          ready_at = i;
+        if (data[STATUS_HELD_VALID] !== 1'b1 && ready_at != 0)
+          fail($sformatf("%s: STATUS %h at ring edge +%0d shows no valid copy, the copy was readable from +%0d",
+                         where, data, i, ready_at));
+        if (data[STATUS_BUSY] !== 1'b1 && data[STATUS_HELD_VALID] !== 1'b1)
+          fail($sformatf("%s: STATUS %h at ring edge +%0d shows the handshake ended without a valid copy",
+                         where, data, i));
+        if (data[STATUS_BUSY] === 1'b1 && idle_seen)
+          fail($sformatf("%s: STATUS %h at ring edge +%0d shows the handshake busy again", where, data, i));
+        idle_seen = data[STATUS_BUSY] !== 1'b1;
+      end
+      if (i == 1 && ready_at != 0)
+        fail($sformatf("%s: the copy was readable right behind the command", where));
+    end
+    if (ready_at == 0)
+      fail($sformatf("%s: the copy was not readable within %0d ring cycles", where, reads + 100));
+
+    // Once the handshake has ended, STATUS and every held register agree
+    wait_handshake();
+    read_status(data);
+    if (data[STATUS_HELD_VALID] !== 1'b1)
+      fail($sformatf("%s: STATUS %h after the handshake: held copy not valid", where, data));
+    foreach (rotation[r]) begin
+      read_held(rotation[r], data);
+      if (data !== held_copy(rotation[r], flags))
+        fail($sformatf("%s: held register %h reads %h after the handshake, the copy is %h",
+                       where, rotation[r], data, held_copy(rotation[r], flags)));
+    end
+
+    held_trials++;
+    if (held_ready_first == 0 || ready_at < held_ready_first)
+      held_ready_first = ready_at;
+    if (ready_at > held_ready_last)
+      held_ready_last = ready_at;
+  endtask
+
+  // Snapshots and clears of zero, of the lane 1 flag and of all flags, each
+  // with every read pattern, with the command at evenly spaced phases of the
+  // core clock and at 1 ps either side of a core edge. The flags are set
+  // again on lanes 1 and LANES - 1 at the run's core clock for each phase.
+  task automatic held_reads_behind_commands(real clock_ns, int phases);
+    logic [47:0]      command;
+    logic [LANES-1:0] mask;
+    logic [LANES-1:0] flags;
+    int               period_ps;
+    int               offset_ps;
+    int               phase_ps;
+    int               reads;
+    string            clock_text;
+    string            command_text;
+
+    set_core_period(clock_ns);
+    wait_core(2);
+    period_ps  = core_high_ps + core_low_ps;
+    clock_text = $sformatf("core clock %0d ps", period_ps);
+    reads      = 8 + (3 * period_ps + 3999) / 4000;
+    offset_ps  = 1 + int'(next_random(ring_random) % (period_ps / phases - 1));
+    held_trials      = 0;
+    held_ready_first = 0;
+    held_ready_last  = 0;
+
+    for (int p = 0; p < phases + 2; p++) begin
+      if (p < phases)
+        phase_ps = p * period_ps / phases + offset_ps;
+      else
+        phase_ps = p == phases ? 1 : period_ps - 1;
+      set_core_period(period_ns);
+      wait_core(2);
+      set_error_flags();
+      check_counters($sformatf("held reads, %s, phase %0d ps", clock_text, phase_ps));
+      flags = flags_value;
+      set_core_period(clock_ns);
+      wait_core(2);
+      for (int c = 0; c < HELD_COMMANDS; c++) begin
+        case (c)
+          0:       mask = '0;
+          1:       mask = '0;
+          2:       mask = lane_bit(1);
+          default: mask = '1;
+        endcase
+        if (c == 0) begin
+          command      = ring_word(5'd0, COMMAND_SNAPSHOT, 6'd0, next_random(ring_random));
+          command_text = "snapshot";
+        end else begin
+          command      = ring_word(5'd0, COMMAND_WRITE, ADDRESS_ERROR_FLAGS,
+                                   c == 3 ? 32'hFFFF_FFFF : 32'(mask));
+          command_text = $sformatf("clear of %b", mask);
+        end
+        flags = flags & ~mask;
+        for (int pattern = 0; pattern < HELD_PATTERNS; pattern++) begin
+          wait_handshake();
+          held_read_trial(command, pattern, phase_ps, flags, reads,
+                          $sformatf("%s, read pattern %0d, phase %0d ps, %s",
+                                    command_text, pattern, phase_ps, clock_text));
+        end
+        flags_expected = flags_expected & ~mask;
+      end
+    end
+    note($sformatf("held reads, %s: %0d commands at %0d phases, copy first readable at ring edge +%0d to +%0d",
+                   clock_text, held_trials, phases + 2, held_ready_first, held_ready_last));
+
+    set_core_period(period_ns);
+    wait_core(2);
+    check_counters({"held reads, ", clock_text});
+  endtask
+
   // Register ring: registers, hop rules, snapshot, flags and allocation
   task automatic run_ring();
     logic [31:0] data;
@@ -2835,6 +3214,11 @@
     clears_behind_commands(period_ns);
     clears_behind_commands(5.0);
 
+    // Held reads at every ring edge behind snapshots and clears, at the
+    // run's core clock and at 5 ns
+    held_reads_behind_commands(period_ns, 8);
+    held_reads_behind_commands(5.0, 4);
+
     // Busy counters stand still while idle
     for (int k = 0; k < LANES; k++)
       busy_before[k] = counter_value[k][COUNTER_BUSY];
@@ -3163,6 +3547,70 @@
     check_counters("after ring reset");
   endtask
 
+  // Four-stream pages of L = 0 to 5, with small and with full streams, each
+  // loaded into a lane that holds a decoded page. That page waits in the
+  // order behind a long page of the other enabled lane. The held page must
+  // leave unchanged and the error page must follow it closely.
+  task automatic short_four_stream_behind_held();
+    int     long_page;
+    int     held_pages [2];
+    int     page;
+    int     packets [$];
+    int     first;
+    int     second;
+    longint gap;
+    longint gap_most;
+    string  where;
+
+    long_page = page_count;
+    build_huffman_page(1000, 11, 0, 0, 4'b0000, 60);
+    held_pages[0] = page_count;
+    build_huffman_page(28, 10, 1, 0, 4'b0000, 61);
+    held_pages[1] = page_count;
+    build_huffman_page(28, 10, 2, 9, 4'b0000, 62);
+    sink_mode[LITERAL] = SINK_READY;
+    sink_mode[RECORD]  = SINK_READY;
+    lanes_strict = 1'b1;
+    gap_most = 0;
+
+    for (int literals = 0; literals < 6; literals++)
+      for (int full = 0; full < 2; full++) begin
+        first  = (literals + full) % 2;
+        second = first + 1;
+        where  = $sformatf("four streams, L %0d, %s streams, behind a held page in lane %0d",
+                           literals, full ? "full" : "small", second);
+        build_short_four_stream_page(literals, full != 0, 80 + 2 * literals + full, page);
+        set_lane_enable(lane_bit(first) | lane_bit(second));
+        clear_flags_and_save_counters();
+        packets.delete();
+        packets.push_back(send_page(long_page, first));
+        packets.push_back(send_page(held_pages[literals % 2], second));
+        packets.push_back(send_page(page, second));
+        wait_drained();
+
+        // The error page was loaded while the held page still waited
+        if (packet_lit_end[packets[0]] <= packet_last_cycle[packets[2]]
+            || packet_seq_end[packets[0]] <= packet_last_cycle[packets[2]])
+          fail($sformatf("%s: the long page left before the error page was loaded", where));
+
+        for (int stream = 0; stream < 2; stream++) begin
+          gap = stream == LITERAL ? packet_lit_end[packets[2]] - packet_lit_end[packets[1]]
+                                  : packet_seq_end[packets[2]] - packet_seq_end[packets[1]];
+          if (gap > gap_most)
+            gap_most = gap;
+          if (packet_beats_out[packets[2]][stream] != 1 || gap > FOLLOW_LIMIT)
+            fail($sformatf("%s: %0d %s beats, the last %0d cycles after the held page's, expected 1 within %0d",
+                           where, packet_beats_out[packets[2]][stream], stream_name(stream), gap,
+                           FOLLOW_LIMIT));
+        end
+        check_counter_changes(where, packets);
+      end
+    set_lane_enable('1);
+    lanes_strict = 1'b0;
+    note($sformatf("four-stream pages under six literals behind a held page: error beats at most %0d cycles after the held page's",
+                   gap_most));
+  endtask
+
   // Lanes load their next page while their output waits
   task automatic run_overlap();
     int pages [$];
@@ -3206,6 +3654,10 @@
     note($sformatf("peak pages in flight %0d, cycles with more pages than lanes %0d",
                    inflight_peak, overlap_cycles));
     check_counters("overlap");
+
+    // Four-stream pages under six literals behind a held page
+    short_four_stream_behind_held();
+    check_counters("four-stream pages under six literals behind a held page");
   endtask
 
   // ==========================================================================
