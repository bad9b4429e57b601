--- a/rtl/edec.sv
+++ b/rtl/edec.sv
@@ -230,11 +230,13 @@
   // Lane done flags
   // --------------------------------------------------------------------------
 
+  // Each flag changes once a page, so that a receiver on a slower clock sees
+  // every page end.
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       lane_done <= '0;
     end else begin
-      lane_done <= done_pulse;
+      lane_done <= lane_done ^ done_pulse;
     end
   end
 
--- a/tb/edec_tb.sv
+++ b/tb/edec_tb.sv
@@ -26,7 +26,7 @@
   localparam int SINK_HOLD     = 2;
   localparam int SINK_EXECUTOR = 3;
 
-  // Cycles without any transfer or lane_done pulse, with work outstanding
+  // Cycles without any transfer or lane_done change, with work outstanding
   localparam int PROGRESS_LIMIT = 20000;
 
   // Literal bytes that the executor model buffers ahead of its records
@@ -118,6 +118,10 @@
 
   // Own xorshift generator, so that a seed gives the same traffic in every
   // simulator and in gate-level runs that reseed $urandom.
+  // The states (feed_random, sink_random, ring_random) are marked public,
+  // because the line-coverage build of Verilator 5.046 otherwise turned them
+  // into locals of each process that start at zero on every call, so the
+  // random sinks never took a beat.
   function automatic int unsigned next_random(inout int unsigned state);
     state ^= state << 13;
     state ^= state >> 17;
@@ -916,7 +920,7 @@
   int      epoch_packets [$];
   int      epoch_accepted;
   int      epoch_completed;
-  int      epoch_pulses [LANES];
+  int      epoch_ends [LANES];
   bit      epoch_lanes_unknown;
   bit      epoch_flags_cleared;
   logic [LANES-1:0] flags_expected;
@@ -927,8 +931,10 @@
 
   logic [LANES-1:0] lane_enable;
 
-  // Lanes with a known page, for pairing lane_done pulses with packets
-  int      lane_queue [LANES][$];
+  // Packets with a known lane in order, for pairing lane_done changes with
+  // packets. One flat queue, because Verilator 5.046 loses entries of an
+  // array of queues once one of them holds two.
+  int      lane_packets [$];
   bit      lanes_strict;
 
   function automatic int new_packet(int page, int lane);
@@ -953,11 +959,11 @@
     return packet_lit_end[packet] != 0 && packet_seq_end[packet] != 0;
   endfunction
 
-  function automatic int epoch_pulse_total();
+  function automatic int epoch_end_total();
     int total;
     total = 0;
     for (int k = 0; k < LANES; k++)
-      total += epoch_pulses[k];
+      total += epoch_ends[k];
     return total;
   endfunction
 
@@ -973,7 +979,7 @@
   bit          feed_hold;
   bit          feed_padded;
   int          feed_gap_percent;
-  int unsigned feed_random;
+  int unsigned feed_random /* verilator public */;
   longint      last_progress_cycle;
   bit          progress_exempt;
 
@@ -1045,7 +1051,7 @@
     order_queue[LITERAL].push_back(packet);
     order_queue[RECORD].push_back(packet);
     if (packet_lane[packet] >= 0)
-      lane_queue[packet_lane[packet]].push_back(packet);
+      lane_packets.push_back(packet);
     else
       epoch_lanes_unknown = 1'b1;
   endtask
@@ -1123,7 +1129,7 @@
   bit           sink_stalled       [2];
   bit           sink_reset_seen    [2];
   logic [289:0] sink_saved         [2];
-  int unsigned  sink_random        [2];
+  int unsigned  sink_random        [2] /* verilator public */;
   int           stall_at_last      [2];
   int           stall_head_changes [2];
   longint       beats_seen         [2];
@@ -1401,49 +1407,259 @@
   endtask
 
   // ==========================================================================
-  // Lane done pulses
+  // Lane done flags
   // ==========================================================================
 
+  // A flag changes once at every page end of its lane. A core reset clears
+  // it at the first core edge of the reset, which is not a page end.
   logic [LANES-1:0] lane_done_previous;
+  longint           lane_end_cycle [LANES];
+  int               lane_interval_min [LANES];
+  int               lane_ends_total [LANES];
+  int               reset_clears [LANES];
 
-  task automatic watch_lane_done();
-    int packet;
-    int pulses;
+  localparam int NO_INTERVAL = 32'h7FFF_FFFF;
+
+  // Lanes 0 and 1 end a rejected one-beat page seven cycles after its
+  // descriptor, and are free for a descriptor in that cycle
+  localparam int REJECT_SPACING = 7;
+
+  // Descriptor spacings swept
+  localparam int SWEEP_FIRST = 4;
+  localparam int SWEEP_LAST  = 9;
+
+  // Shortest spacing of two page ends of one lane: a page that a descriptor
+  // rule rejects, loaded at once into a lane that has just ended
+  function automatic int end_spacing(int lane);
+    return lane == 2 ? 8 : 7;
+  endfunction
 
-    if (!core_judge)
+  task automatic page_end(int lane);
+    int     packet;
+    int     ends;
+    longint interval;
+
+    trace_event($sformatf("lane_done[%0d] changed to %b", lane, lane_done[lane]));
+    lane_ends_total[lane]++;
+    receiver_push(lane, lane_done[lane]);
+    if (lane_end_cycle[lane] >= 0) begin
+      interval = core_cycle - lane_end_cycle[lane];
+      if (interval < end_spacing(lane))
+        fail($sformatf("lane_done[%0d] changed %0d cycles after its last change, %0d is the least",
+                       lane, interval, end_spacing(lane)));
+      if (interval < lane_interval_min[lane])
+        lane_interval_min[lane] = int'(interval);
+    end
+    lane_end_cycle[lane] = core_cycle;
+
+    // A page that ended at the edge before the core reset asserted belongs
+    // to the discarded epoch
+    if (!core_rst_n)
       return;
+
+    epoch_ends[lane]++;
+    last_progress_cycle = core_cycle;
+    ends = epoch_end_total();
+    if (ends > epoch_accepted)
+      fail($sformatf("lane_done[%0d] page end %0d with only %0d pages loaded",
+                     lane, ends, epoch_accepted));
+    packet = -1;
+    for (int i = 0; i < lane_packets.size(); i++)
+      if (packet_lane[lane_packets[i]] == lane) begin
+        packet = lane_packets[i];
+        lane_packets.delete(i);
+        break;
+      end
+    if (packet >= 0) begin
+      packet_done_cycle[packet] = core_cycle;
+      if (page_error(packet_page[packet]))
+        flags_expected[lane] = 1'b1;
+    end else if (lanes_strict) begin
+      fail($sformatf("lane_done[%0d] changed, but no page was sent to lane %0d", lane, lane));
+    end
+  endtask
+
+  task automatic watch_lane_done();
+    if (!core_judge) begin
+      lane_done_previous = lane_done;
+      return;
+    end
     if ($isunknown(lane_done)) begin
       fail("lane_done unknown");
+      lane_done_previous = lane_done;
       return;
     end
     if (!core_rst_n && core_edges_in_reset >= 1 && lane_done != 0)
       fail($sformatf("lane_done %b during core reset", lane_done));
 
+    for (int k = 0; k < LANES; k++)
+      if (lane_done[k] !== lane_done_previous[k]) begin
+        if (core_edges_in_reset == 0)
+          page_end(k);
+        else if (core_edges_in_reset == 1)
+          reset_clears[k]++;
+        else
+          fail($sformatf("lane_done[%0d] changed at core edge %0d of the reset",
+                         k, core_edges_in_reset));
+      end
+    lane_done_previous = lane_done;
+  endtask
+
+  function automatic string interval_text();
+    string text;
+    text = "";
+    for (int k = 0; k < LANES; k++)
+      text = {text, lane_interval_min[k] == NO_INTERVAL ? " none" : $sformatf(" %0d", lane_interval_min[k])};
+    return text;
+  endfunction
+
+  function automatic int interval_min();
+    int least;
+    least = NO_INTERVAL;
+    for (int k = 0; k < LANES; k++)
+      if (lane_interval_min[k] < least)
+        least = lane_interval_min[k];
+    return least;
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Receiver on the ring clock: two synchronising flops and one more stage
+  // (stage 0 to 2), then a reference register (stage 3). A change between
+  // stage 2 and 3 is a page end unless the receiver's own two-flop copy of
+  // core_rst_n shows reset. The count is cleared by the ring reset.
+  // --------------------------------------------------------------------------
+
+  logic [LANES-1:0] receiver_stage [4];
+  logic [1:0]       receiver_core_reset;
+  int               receiver_count [LANES];
+  int               receiver_counted [LANES];
+
+  // Prediction from the page ends seen on the core side. Each page end is
+  // followed over four ring edges and is then expected to be counted,
+  // masked by the core reset copy, or dropped by the ring reset.
+  int               pending_lane [$];
+  int               pending_edges [$];
+  int               receiver_expected [LANES];
+  int               receiver_masked [LANES];
+  int               receiver_dropped [LANES];
+  realtime          ring_edge_ns;
+  logic [LANES-1:0] ring_edge_sample;
+
+  // The change came at the last core edge. A ring edge after it, or one at
+  // the same instant that already sampled the new value, has taken it.
+  function automatic void receiver_push(int lane, logic value);
+    pending_lane.push_back(lane);
+    if (ring_edge_ns > core_edge_ns
+        || ring_edge_ns == core_edge_ns && ring_edge_sample[lane] === value)
+      pending_edges.push_back(1);
+    else
+      pending_edges.push_back(0);
+  endfunction
+
+  always @(posedge ring_clk) begin
+    logic [LANES-1:0] sample;
+    int               remaining;
+
+    sample           = lane_done;
+    ring_edge_ns     = $realtime;
+    ring_edge_sample = sample;
+
+    // Count from the stages as they stood before this edge
+    for (int k = 0; k < LANES; k++)
+      if (!ring_rst_n) begin
+        receiver_count[k] = 0;
+      end else if (receiver_stage[2][k] !== receiver_stage[3][k]
+                   && receiver_core_reset[1] === 1'b1) begin
+        receiver_count[k]++;
+        receiver_counted[k]++;
+      end
+
+    // Page ends whose change reaches the reference register at this edge
+    remaining = 0;
+    foreach (pending_lane[i]) begin
+      pending_edges[i]++;
+      if (pending_edges[i] < 4)
+        remaining++;
+      else if (!ring_rst_n)
+        receiver_dropped[pending_lane[i]]++;
+      else if (receiver_core_reset[1] === 1'b1)
+        receiver_expected[pending_lane[i]]++;
+      else
+        receiver_masked[pending_lane[i]]++;
+    end
+    while (pending_lane.size() > remaining) begin
+      pending_lane.delete(0);
+      pending_edges.delete(0);
+    end
+
     for (int k = 0; k < LANES; k++) begin
-      if (lane_done[k] && lane_done_previous[k])
-        fail($sformatf("lane_done[%0d] high for more than one cycle", k));
-      if (lane_done[k] && !lane_done_previous[k] && core_rst_n) begin
-        trace_event($sformatf("lane_done[%0d]", k));
-        epoch_pulses[k]++;
-        last_progress_cycle = core_cycle;
-        pulses = epoch_pulse_total();
-        if (pulses > epoch_accepted)
-          fail($sformatf("lane_done[%0d] pulse %0d with only %0d pages loaded",
-                         k, pulses, epoch_accepted));
-        if (lane_queue[k].size() != 0) begin
-          // Read and delete instead of pop_front, which returns a stale entry
-          // in Verilator 5.046 when the array of queues has three elements
-          packet = lane_queue[k][0];
-          lane_queue[k].delete(0);
-          packet_done_cycle[packet] = core_cycle;
-          if (page_error(packet_page[packet]))
-            flags_expected[k] = 1'b1;
-        end else if (lanes_strict) begin
-          fail($sformatf("lane_done[%0d] pulsed, but no page was sent to lane %0d", k, k));
-        end
+      if (!ring_rst_n)
+        receiver_expected[k] = 0;
+      if (receiver_count[k] != receiver_expected[k]) begin
+        fail($sformatf("receiver of lane_done[%0d] counts %0d page ends, %0d expected",
+                       k, receiver_count[k], receiver_expected[k]));
+        receiver_expected[k] = receiver_count[k];
       end
     end
-    lane_done_previous = lane_done;
+
+    receiver_stage[3]   = receiver_stage[2];
+    receiver_stage[2]   = receiver_stage[1];
+    receiver_stage[1]   = receiver_stage[0];
+    receiver_stage[0]   = sample;
+    receiver_core_reset = {receiver_core_reset[0], core_rst_n};
+  end
+
+  // Lane with a page end due at the receiver's next ring edge, or -1
+  function automatic int receiver_end_due();
+    foreach (pending_edges[i])
+      if (pending_edges[i] == 3)
+        return pending_lane[i];
+    return -1;
+  endfunction
+
+  // Lane with a page end taken by exactly one ring edge so far, or -1
+  function automatic int receiver_end_sampled();
+    foreach (pending_edges[i])
+      if (pending_edges[i] == 1)
+        return pending_lane[i];
+    return -1;
+  endfunction
+
+  // Waits until every page end has reached the receiver, then compares its
+  // count with the page ends seen on the core side since the last check
+  int receiver_checked_ends [LANES];
+  int receiver_checked_counted [LANES];
+  int receiver_checked_masked [LANES];
+  int receiver_checked_dropped [LANES];
+
+  task automatic check_receiver(string where);
+    int ends;
+    int counted;
+    int masked;
+    int dropped;
+
+    wait_ring(1);
+    while (pending_lane.size() != 0)
+      wait_ring(1);
+    for (int k = 0; k < LANES; k++) begin
+      ends    = lane_ends_total[k] - receiver_checked_ends[k];
+      counted = receiver_counted[k] - receiver_checked_counted[k];
+      masked  = receiver_masked[k] - receiver_checked_masked[k];
+      dropped = receiver_dropped[k] - receiver_checked_dropped[k];
+      if (counted != ends - masked - dropped)
+        fail($sformatf("%s: receiver of lane_done[%0d] counted %0d page ends, core side %0d, %0d masked, %0d in ring reset",
+                       where, k, counted, ends, masked, dropped));
+      if (receiver_count[k] != receiver_expected[k])
+        fail($sformatf("%s: receiver of lane_done[%0d] holds %0d, %0d expected",
+                       where, k, receiver_count[k], receiver_expected[k]));
+      if (masked != 0 || dropped != 0)
+        note($sformatf("%s: lane %0d %0d page ends, %0d counted, %0d masked by the core reset, %0d in the ring reset",
+                       where, k, ends, counted, masked, dropped));
+      receiver_checked_ends[k]    = lane_ends_total[k];
+      receiver_checked_counted[k] = receiver_counted[k];
+      receiver_checked_masked[k]  = receiver_masked[k];
+      receiver_checked_dropped[k] = receiver_dropped[k];
+    end
   endtask
 
   // ==========================================================================
@@ -1491,7 +1707,7 @@
   bit          ring_sent_tracked;
   logic [47:0] ring_sent_word;
   bit          ring_background;
-  int unsigned ring_random;
+  int unsigned ring_random /* verilator public */;
   longint      ring_words_checked;
   int          hop_passed [32];
 
@@ -1744,7 +1960,7 @@
     longint sum_seen     [COUNTERS];
     int     page;
     int     lane;
-    int     pulses;
+    int     ends;
 
     take_snapshot();
     read_counters();
@@ -1761,9 +1977,9 @@
       sum_seen[i]     = 0;
     end
 
-    pulses = epoch_pulse_total();
-    if (pulses != epoch_accepted)
-      fail($sformatf("%s: %0d lane_done pulses for %0d pages", where, pulses, epoch_accepted));
+    ends = epoch_end_total();
+    if (ends != epoch_accepted)
+      fail($sformatf("%s: %0d lane_done changes for %0d pages", where, ends, epoch_accepted));
 
     foreach (epoch_packets[i]) begin
       page = packet_page[epoch_packets[i]];
@@ -1795,10 +2011,10 @@
     for (int k = 0; k < LANES; k++) begin
       for (int i = 0; i < COUNTERS; i++)
         sum_seen[i] += counter_value[k][i];
-      if (counter_value[k][COUNTER_PAGES] != epoch_pulses[k])
-        fail($sformatf("%s: lane %0d pages counter %0d, lane_done pulses %0d",
-                       where, k, counter_value[k][COUNTER_PAGES], epoch_pulses[k]));
-      if (epoch_pulses[k] == 0 && counter_value[k][COUNTER_BUSY] != 0)
+      if (counter_value[k][COUNTER_PAGES] != epoch_ends[k])
+        fail($sformatf("%s: lane %0d pages counter %0d, lane_done changes %0d",
+                       where, k, counter_value[k][COUNTER_PAGES], epoch_ends[k]));
+      if (epoch_ends[k] == 0 && counter_value[k][COUNTER_BUSY] != 0)
         fail($sformatf("%s: lane %0d never held a page but counts %0d busy cycles",
                        where, k, counter_value[k][COUNTER_BUSY]));
       if (!epoch_lanes_unknown) begin
@@ -1829,8 +2045,9 @@
       fail($sformatf("%s: busy counters sum to %0d, more than the %0d cycles pages were in the block",
                      where, sum_seen[COUNTER_BUSY], sum_expected[COUNTER_BUSY]));
     note($sformatf("%s: counters checked, %0d pages, %0d literals, %0d sequences, %0d errors, %0d busy",
-                   where, pulses, sum_seen[COUNTER_LITERALS], sum_seen[COUNTER_SEQUENCES],
+                   where, ends, sum_seen[COUNTER_LITERALS], sum_seen[COUNTER_SEQUENCES],
                    sum_seen[COUNTER_ERRORS], sum_seen[COUNTER_BUSY]));
+    check_receiver(where);
   endtask
 
   // ==========================================================================
@@ -1844,10 +2061,9 @@
     epoch_lanes_unknown = 1'b0;
     epoch_flags_cleared = 1'b0;
     flags_expected  = '0;
-    for (int k = 0; k < LANES; k++) begin
-      epoch_pulses[k] = 0;
-      lane_queue[k].delete();
-    end
+    for (int k = 0; k < LANES; k++)
+      epoch_ends[k] = 0;
+    lane_packets.delete();
     for (int s = 0; s < 2; s++) begin
       order_queue[s].delete();
       order_beat[s]      = 0;
@@ -1990,9 +2206,9 @@
     lanes_used  = 0;
     per_lane    = "";
     for (int k = 0; k < LANES; k++) begin
-      if (epoch_pulses[k] != 0)
+      if (epoch_ends[k] != 0)
         lanes_used++;
-      per_lane = {per_lane, $sformatf(" %0d", epoch_pulses[k])};
+      per_lane = {per_lane, $sformatf(" %0d", epoch_ends[k])};
     end
     note($sformatf("workload pages per lane%s, %0d lanes used", per_lane, lanes_used));
     note($sformatf("decode work %0d cycles, %0d percent of %0d lanes over the busy window",
@@ -2051,6 +2267,14 @@
     int           page;
     int           expected;
     logic [255:0] descriptor;
+    int           rejected;
+    int           first;
+    int           second;
+    int           lane;
+    string        spacing;
+    string        second_in;
+    string        intervals;
+    logic [LANES-1:0] enables;
 
     load_suite(SUITE_MALFORMED);
     load_suite(SUITE_BASIC);
@@ -2104,16 +2328,64 @@
     end
     check_counters("empty sections");
 
-    // Every malformed page in every lane
+    // Every malformed page in every lane. The first one, rejected by its
+    // descriptor, waits behind a full page and is loaded as soon as the lane
+    // ends it, which gives the shortest interval between two page ends.
     lanes_strict = 1'b1;
     for (int k = 0; k < LANES; k++) begin
       set_lane_enable(lane_bit(k));
+      void'(send_page(group[3], k));
       for (int p = 0; p < suite_pages[SUITE_MALFORMED]; p++)
         void'(send_page(suite_page(SUITE_MALFORMED, p), k));
       wait_drained();
     end
     set_lane_enable('1);
     check_counters("malformed in every lane");
+
+    // Two rejected one-beat pages for one lane, the second offered a swept
+    // number of cycles after the first. The lanes above stay enabled and
+    // idle, so the input stays open while the lane ends the first page. A
+    // descriptor accepted before that end goes to the next lane up.
+    rejected = suite_page(SUITE_MALFORMED, 0);
+    if (page_beats(rejected) != 1 || !page_error(rejected))
+      fail($sformatf("%s is not a one-beat page with a broken descriptor", page_name(rejected)));
+    for (int k = 0; k < LANES; k++) begin
+      enables = '1;
+      enables = enables << k;
+      set_lane_enable(enables);
+      spacing   = "";
+      second_in = "";
+      intervals = "";
+      for (int gap = SWEEP_FIRST; gap <= SWEEP_LAST; gap++) begin
+        first = send_page(rejected, k);
+        while (packet_first_cycle[first] == 0)
+          wait_core(1);
+        feed_hold = 1'b1;
+        lane   = k == LANES - 1 || gap >= REJECT_SPACING ? k : k + 1;
+        second = send_page(rejected, lane);
+        do begin
+          @(posedge core_clk);
+          #0.1ns;
+        end while (core_cycle < packet_first_cycle[first] + gap - 1);
+        feed_hold = 1'b0;
+        wait_drained();
+        if (k < LANES - 1 && packet_first_cycle[second] != packet_first_cycle[first] + gap)
+          fail($sformatf("lane %0d: descriptor offered %0d cycles after the first was accepted after %0d",
+                         k, gap, packet_first_cycle[second] - packet_first_cycle[first]));
+        spacing   = {spacing, $sformatf(" %0d", packet_first_cycle[second] - packet_first_cycle[first])};
+        second_in = {second_in, $sformatf(" %0d", lane)};
+        intervals = {intervals, lane != k ? " -"
+                                          : $sformatf(" %0d", packet_done_cycle[second] - packet_done_cycle[first])};
+        if (k == LANES - 1)
+          break;
+      end
+      note($sformatf("lane %0d, rejected pages accepted%s cycles apart: second page in lane%s, lane_done[%0d] interval%s",
+                     k, spacing, second_in, k, intervals));
+    end
+    set_lane_enable('1);
+    check_counters("rejected pages back to back");
+    note($sformatf("shortest interval between page ends per lane:%s cycles", interval_text()));
+    $display("FIGURE lane_done_min_interval_cycles %0d", interval_min());
   endtask
 
   // One output stream stalled, the other always ready
@@ -2162,7 +2434,7 @@
 
     // Held outputs make the drain pass from lane to lane with no gap
     if (outputs != SINK_READY) begin
-      while (epoch_pulse_total() < epoch_accepted)
+      while (epoch_end_total() < epoch_accepted)
         wait_core(1);
       wait_core(16);
     end
@@ -2572,24 +2844,24 @@
       if (counter_value[k][COUNTER_BUSY] != busy_before[k])
         fail($sformatf("lane %0d busy counter moved while idle", k));
 
-    // Snapshot in mid-traffic: the pages counter lies between the pulses
+    // Snapshot in mid-traffic: the pages counter lies between the page ends
     // seen at the command and those seen just after the copy
     lanes_strict = 1'b0;
     for (int i = 0; i < 8; i++)
       void'(send_page(suite_page(SUITE_BASIC, i % suite_pages[SUITE_BASIC])));
     wait_core(300);
     for (int k = 0; k < LANES; k++)
-      low[k] = epoch_pulses[k];
+      low[k] = epoch_ends[k];
     ring_queue.push_back(ring_word(5'd0, COMMAND_SNAPSHOT, 6'd0, 32'd0));
     ring_collect(result);
     wait_handshake();
     wait_core(4);
     for (int k = 0; k < LANES; k++)
-      high[k] = epoch_pulses[k];
+      high[k] = epoch_ends[k];
     for (int k = 0; k < LANES; k++) begin
       read_held(counter_address(k, COUNTER_PAGES), data);
       if (data < low[k] || data > high[k])
-        fail($sformatf("mid-traffic pages counter of lane %0d is %0d, pulses %0d to %0d",
+        fail($sformatf("mid-traffic pages counter of lane %0d is %0d, page ends %0d to %0d",
                        k, data, low[k], high[k]));
     end
     wait_drained();
@@ -2604,14 +2876,23 @@
     logic        not_ready;
     logic [48:0] result;
     int          limit;
+    int          first_packet;
+    int          clears [LANES];
+    longint      release_cycle;
+    int          masked_lane;
+    longint      end_to_reset;
+    int          masked_before;
+    int          counted_before;
     logic [LANES-1:0] enabled;
+    logic [LANES-1:0] flags_at_reset;
 
     load_suite(SUITE_BASIC);
+    load_suite(SUITE_MALFORMED);
     enabled = lane_bit(1) | lane_bit(LANES - 1);
     set_lane_enable(enabled);
     ring_background = 1'b1;
 
-    for (int round = 0; round < 2; round++) begin
+    for (int round = 0; round < 3; round++) begin
       sink_mode[LITERAL] = SINK_RANDOM;
       sink_mode[RECORD]  = SINK_RANDOM;
       for (int p = 0; p < suite_pages[SUITE_BASIC]; p++)
@@ -2621,7 +2902,10 @@
         wait_core(1);
 
       // Reset with a transfer pending, on the input in the first round and
-      // on an output in the second
+      // on an output in the second, and with a lane_done flag at 1. In the
+      // third round the reset follows a page end that the receiver has
+      // sampled once, so its next edge takes the reset into its own copy
+      // before that change reaches the comparison.
       if (round == 1) begin
         sink_mode[LITERAL] = SINK_READY;
         sink_mode[RECORD]  = SINK_READY;
@@ -2631,13 +2915,24 @@
         @(posedge core_clk);
         #0.04ns;
         limit++;
+        masked_lane = receiver_end_sampled();
       end while (limit < 50000
-                 && !(round == 0 && s_axis_tready === 1'b1 && (feed_valid || feed_busy))
-                 && !(round == 1 && (m_lit_tvalid === 1'b1 || m_seq_tvalid === 1'b1)));
+                 && !(lane_done !== '0
+                      && (round == 0 && s_axis_tready === 1'b1 && (feed_valid || feed_busy)
+                          || round == 1 && (m_lit_tvalid === 1'b1 || m_seq_tvalid === 1'b1)
+                          || round == 2 && masked_lane >= 0 && lane_done[masked_lane] === 1'b1)));
       if (limit >= 50000)
-        fail("no transfer pending for the core reset");
-      note($sformatf("core reset %0d: s_axis_tready %b m_lit_tvalid %b m_seq_tvalid %b",
-                     round, s_axis_tready, m_lit_tvalid, m_seq_tvalid));
+        fail(round == 2 ? "no page end just sampled by the receiver for the core reset"
+                        : "no transfer pending with a lane_done flag at 1 for the core reset");
+      note($sformatf("core reset %0d: s_axis_tready %b m_lit_tvalid %b m_seq_tvalid %b lane_done %b",
+                     round, s_axis_tready, m_lit_tvalid, m_seq_tvalid, lane_done));
+      flags_at_reset = lane_done;
+      clears = reset_clears;
+      if (round == 2 && masked_lane >= 0) begin
+        end_to_reset   = core_cycle - lane_end_cycle[masked_lane];
+        masked_before  = receiver_masked[masked_lane];
+        counted_before = receiver_counted[masked_lane];
+      end
       #0.01ns;
       core_rst_n = 1'b0;
       core_reset_flush();
@@ -2664,12 +2959,37 @@
       if (status[STATUS_BUSY] !== 1'b1)
         fail("snapshot during core reset did not wait for the reset to end");
 
-      // Access in the first cycle after release, on the input and both outputs
+      // Flags at 1 fell at the first edge of the reset, and the receiver
+      // took none of these changes for a page end
+      for (int k = 0; k < LANES; k++)
+        if (reset_clears[k] != clears[k] + int'(flags_at_reset[k]))
+          fail($sformatf("lane_done[%0d] was %b at the core reset and changed %0d times in it",
+                         k, flags_at_reset[k], reset_clears[k] - clears[k]));
+      check_receiver($sformatf("core reset %0d", round));
+
+      // The page end just before the reset reached the comparison while the
+      // receiver's copy showed reset, and neither it nor the clear was counted
+      if (round == 2 && masked_lane >= 0) begin
+        note($sformatf("core reset %0d: lane_done[%0d] page end %0d core cycles before the reset, %0d masked, %0d counted",
+                       round, masked_lane, end_to_reset, receiver_masked[masked_lane] - masked_before,
+                       receiver_counted[masked_lane] - counted_before));
+        if (receiver_masked[masked_lane] - masked_before != 1)
+          fail($sformatf("core reset %0d: page end of lane %0d before the reset not masked", round, masked_lane));
+        if (receiver_counted[masked_lane] != counted_before)
+          fail($sformatf("core reset %0d: receiver of lane_done[%0d] counted %0d changes around the reset",
+                         round, masked_lane, receiver_counted[masked_lane] - counted_before));
+      end
+
+      // Access in the first cycle after release, on the input and both
+      // outputs. The first page is rejected by its descriptor, so that its
+      // lane ends it as early as the block allows.
+      first_packet = send_page(suite_page(SUITE_MALFORMED, 0), 1);
       for (int i = 0; i < 4; i++)
         void'(send_page(suite_page(SUITE_BASIC, (round + i) % suite_pages[SUITE_BASIC])));
       sink_mode[LITERAL] = SINK_READY;
       sink_mode[RECORD]  = SINK_READY;
       release_core_reset();
+      release_cycle = core_cycle;
 
       // The snapshot made after the release holds cleared counters
       wait_handshake();
@@ -2688,8 +3008,13 @@
 
       wait_drained();
       for (int k = 0; k < LANES; k++)
-        if (!enabled[k] && epoch_pulses[k] != 0)
+        if (!enabled[k] && epoch_ends[k] != 0)
           fail($sformatf("lane %0d decoded a page while disabled", k));
+      note($sformatf("core reset %0d: descriptor %0d and page end %0d core cycles after the release",
+                     round, packet_first_cycle[first_packet] - release_cycle,
+                     packet_done_cycle[first_packet] - release_cycle));
+      if (packet_done_cycle[first_packet] == 0)
+        fail($sformatf("no page end for the page sent across core reset %0d", round));
       check_counters($sformatf("after core reset %0d", round));
     end
     ring_background = 1'b0;
@@ -2701,6 +3026,14 @@
     logic [48:0] result;
     int          pages [$];
     int          limit;
+    int          due_lane;
+    int          dropped;
+    int          dropped_most;
+    int          dropped_before [LANES];
+    int          lost [LANES];
+    int          counted;
+    string       counts_before;
+    string       counts_held;
     logic [LANES-1:0] enabled;
 
     load_suite(SUITE_BASIC);
@@ -2715,19 +3048,27 @@
     for (int i = 0; i < LANES; i++)
       void'(send_page(pages[i]));
     wait_core(300);
-    if (epoch_pulses[LANES - 1] != 0)
+    if (epoch_ends[LANES - 1] != 0)
       fail($sformatf("lane %0d decoded a page while disabled", LANES - 1));
 
-    // Reset with a word on ring_out
+    // Reset with a word on ring_out, once the receiver has counted a page end
     ring_background = 1'b1;
     limit = 0;
     do begin
       @(posedge ring_clk);
       #0.04ns;
       limit++;
-    end while (ring_out_valid !== 1'b1 && limit < 1000);
-    if (limit >= 1000)
-      fail("no ring word pending for the ring reset");
+      counted = 0;
+      for (int k = 0; k < LANES; k++)
+        counted += receiver_count[k];
+    end while ((ring_out_valid !== 1'b1 || counted == 0) && limit < 5000);
+    if (limit >= 5000)
+      fail("no ring word pending after a counted page end for the ring reset");
+    counts_before = "";
+    for (int k = 0; k < LANES; k++) begin
+      counts_before = {counts_before, $sformatf(" %0d", receiver_count[k])};
+      dropped_before[k] = receiver_dropped[k];
+    end
     #0.01ns;
     ring_rst_n = 1'b0;
     #0.01ns;
@@ -2743,7 +3084,40 @@
     while (ring_queue.size() != 0)
       @(posedge ring_clk);
     wait_ring(1);
-    release_ring_reset();
+
+    // Hold the reset over two page ends of one lane, and release it when a
+    // further page end is due at the receiver on the first edge after it
+    limit = 0;
+    do begin
+      @(posedge ring_clk);
+      #0.04ns;
+      limit++;
+      due_lane     = receiver_end_due();
+      dropped_most = 0;
+      for (int k = 0; k < LANES; k++)
+        if (receiver_dropped[k] - dropped_before[k] > dropped_most)
+          dropped_most = receiver_dropped[k] - dropped_before[k];
+    end while ((due_lane < 0 || dropped_most < 2) && limit < 20000);
+    if (due_lane < 0 || dropped_most < 2)
+      fail("no two page ends of one lane during the ring reset, followed by one due at its release");
+    dropped = 0;
+    for (int k = 0; k < LANES; k++)
+      dropped += receiver_dropped[k] - dropped_before[k];
+    #0.01ns;
+    ring_rst_n = 1'b1;
+
+    // Page ends that reached the comparison before the release stay lost
+    counts_held = "";
+    for (int k = 0; k < LANES; k++) begin
+      counts_held = {counts_held, $sformatf(" %0d", receiver_count[k])};
+      if (receiver_count[k] != 0)
+        fail($sformatf("receiver of lane_done[%0d] holds %0d page ends through the ring reset",
+                       k, receiver_count[k]));
+      lost[k] = lane_ends_total[k];
+      foreach (pending_lane[i])
+        if (pending_lane[i] == k)
+          lost[k]--;
+    end
     for (int i = 0; i < 2; i++)
       ring_queue.push_back(ring_word(5'd0, COMMAND_WRITE, ADDRESS_LANE_ENABLE, 32'h1));
     ring_queue.push_back(ring_word(5'd0, COMMAND_READ, ADDRESS_LANE_ENABLE, 32'h0));
@@ -2763,8 +3137,19 @@
     if (!result[48] || result[31:16] !== 16'hEDEC)
       fail($sformatf("read in the fourth cycle after ring reset: valid %b word %h", result[48], result[47:0]));
     lane_enable = '1;
+    note($sformatf("ring reset: receiver counts%s before it,%s at its release, %0d page ends dropped, at most %0d of one lane, lane %0d counted one on the first edge after it",
+                   counts_before, counts_held, dropped, dropped_most, due_lane));
+    if (due_lane >= 0 && receiver_expected[due_lane] == 0)
+      fail($sformatf("receiver of lane_done[%0d] counted no page end after the ring reset", due_lane));
 
+    // Counting resumes with every page end after the release
     wait_drained();
+    while (pending_lane.size() != 0)
+      wait_ring(1);
+    for (int k = 0; k < LANES; k++)
+      if (receiver_count[k] != lane_ends_total[k] - lost[k])
+        fail($sformatf("receiver of lane_done[%0d] counts %0d after the ring reset, %0d page ends since",
+                       k, receiver_count[k], lane_ends_total[k] - lost[k]));
 
     // The restored enables reach allocation: the heaviest pages back to
     // back go to every lane in turn, each lane still decoding when the next
@@ -2782,7 +3167,7 @@
   task automatic run_overlap();
     int pages [$];
     int packets [2 * LANES + 1];
-    int pulses;
+    int ends;
 
     load_suite(SUITE_BASIC);
     largest_pages(SUITE_BASIC, LANES, pages);
@@ -2799,15 +3184,15 @@
     while (epoch_accepted < 2 * LANES && core_cycle < run_limit_cycles)
       wait_core(1);
     wait_core(2000);
-    pulses = epoch_pulse_total();
-    note($sformatf("outputs stalled: %0d pages accepted, %0d decoded", epoch_accepted, pulses));
+    ends = epoch_end_total();
+    note($sformatf("outputs stalled: %0d pages accepted, %0d decoded", epoch_accepted, ends));
     if (packet_first_cycle[packets[2 * LANES]] != 0)
       fail($sformatf("page %0d was accepted while every lane held two pages", 2 * LANES + 1));
-    if (pulses != LANES)
-      fail($sformatf("%0d pages decoded while the outputs were stalled, expected %0d", pulses, LANES));
+    if (ends != LANES)
+      fail($sformatf("%0d pages decoded while the outputs were stalled, expected %0d", ends, LANES));
     for (int k = 0; k < LANES; k++)
-      if (epoch_pulses[k] != 1)
-        fail($sformatf("lane %0d decoded %0d pages while the outputs were stalled", k, epoch_pulses[k]));
+      if (epoch_ends[k] != 1)
+        fail($sformatf("lane %0d decoded %0d pages while the outputs were stalled", k, epoch_ends[k]));
     progress_exempt = 1'b0;
 
     // Sustained overlap with slow outputs
@@ -2863,6 +3248,23 @@
     inflight_peak   = 0;
     overlap_cycles  = 0;
     lane_done_previous = '0;
+    ring_edge_ns       = -1.0;
+    ring_edge_sample   = '0;
+    for (int k = 0; k < LANES; k++) begin
+      lane_end_cycle[k]    = -1;
+      lane_interval_min[k] = NO_INTERVAL;
+      lane_ends_total[k]   = 0;
+      reset_clears[k]      = 0;
+      receiver_count[k]    = 0;
+      receiver_counted[k]  = 0;
+      receiver_expected[k] = 0;
+      receiver_masked[k]   = 0;
+      receiver_dropped[k]  = 0;
+      receiver_checked_ends[k]    = 0;
+      receiver_checked_counted[k] = 0;
+      receiver_checked_masked[k]  = 0;
+      receiver_checked_dropped[k] = 0;
+    end
     lane_enable     = '1;
     ring_sent       = 1'b0;
     ring_sent_tracked = 1'b0;
@@ -2879,7 +3281,7 @@
       suite_first[s]  = 0;
     end
     for (int k = 0; k < LANES; k++)
-      epoch_pulses[k] = 0;
+      epoch_ends[k] = 0;
     for (int s = 0; s < 2; s++) begin
       order_beat[s]         = 0;
       sink_mode[s]          = SINK_READY;
@@ -2984,6 +3386,12 @@
     endcase
 
     wait_core(16);
+    check_receiver("end of run");
+    note($sformatf("shortest interval between page ends per lane:%s cycles", interval_text()));
+    for (int k = 0; k < LANES; k++)
+      note($sformatf("lane %0d: %0d page ends, %0d counted by the receiver, %0d masked, %0d in ring reset, %0d flags cleared by core reset",
+                     k, lane_ends_total[k], receiver_counted[k], receiver_masked[k],
+                     receiver_dropped[k], reset_clears[k]));
     note($sformatf("%0d padding bytes randomized in %0d of %0d packets",
                    padding_bytes, padding_packets, input_packets));
     if (input_packets != 0 && padding_bytes == 0)
