// ----------------------------------------------------------------------------
// edec_choice_tb.sv    Cycle of the lane choice behind another packet
// ----------------------------------------------------------------------------
// Drives the distributor alone with random packets and compares the cycle of
// each lane choice with the statement of the Carbondale-EDEC Interface
// Description, section 7: behind another packet, the choice comes once that
// packet has been passed to its lane, which is
//   - five cycles after its own choice for a descriptor alone;
//   - for a packet that breaks no descriptor or framing rule, the later of
//     TB + 2 * PB + 4 cycles after its own choice and three or four cycles
//     after a last table beat is accepted, four to six after a last payload
//     beat;
//   - for a packet that breaks a rule, two cycles after the beat with tlast
//     leaves the input registers; from the cycle after the rule is found the
//     remaining beats leave one a cycle.
// A choice also comes no earlier than the cycle after its own descriptor is
// accepted. Lanes are free again two cycles after their descriptor, so a
// free lane and room in the order never hold a choice back here.
//
// +statement=old checks the earlier statement (two to three cycles after a
// last payload beat), which the design does not meet, and so must fail.
// ----------------------------------------------------------------------------

module edec_choice_tb;

  localparam int LANES   = 3;
  localparam int PACKETS = 4000;

  localparam logic [2:0] STATE_DROP = 3'd3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [255:0]            s_tdata  = '0;
  logic                    s_tvalid = 1'b0;
  logic                    s_tlast  = 1'b0;
  logic                    s_tready;
  logic [LANES-1:0]        lane_free;
  logic                    order_push;
  logic [1:0]              order_lane;
  logic [LANES-1:0]        wr_valid;
  logic [LANES-1:0][1:0]   wr_lane;
  logic [LANES-1:0][1:0]   wr_kind;
  logic [LANES-1:0][7:0]   wr_index;
  logic [LANES-1:0][255:0] wr_data;
  logic [LANES-1:0]        wr_error;

  edec_distributor #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .s_tdata     (s_tdata),
    .s_tvalid    (s_tvalid),
    .s_tlast     (s_tlast),
    .s_tready    (s_tready),
    .lane_enable ({LANES{1'b1}}),
    .lane_free   (lane_free),
    .order_ready (1'b1),
    .order_push  (order_push),
    .order_lane  (order_lane),
    .wr_valid    (wr_valid),
    .wr_lane     (wr_lane),
    .wr_kind     (wr_kind),
    .wr_index    (wr_index),
    .wr_data     (wr_data),
    .wr_error    (wr_error)
  );

  // --------------------------------------------------------------------------
  // Lanes: busy for two cycles after their descriptor arrives
  // --------------------------------------------------------------------------

  int busy [LANES];

  initial begin
    for (int k = 0; k < LANES; k++) busy[k] = 0;
  end

  always @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (wr_valid[k] && wr_kind[k] == 2'd0 && wr_lane[k] == 2'(k)) busy[k] <= 2;
      else if (busy[k] > 0) busy[k] <= busy[k] - 1;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) lane_free[k] = (busy[k] == 0);
  end

  // --------------------------------------------------------------------------
  // Packets
  // --------------------------------------------------------------------------

  // Kind 0 breaks no rule, 1 breaks a descriptor rule (table_beats 300),
  // 2 has tlast early, 3 has tlast late.
  int table_beats   [PACKETS];
  int payload_beats [PACKETS];
  int kind          [PACKETS];
  int beats         [PACKETS];

  // Cycles, counted at core edges: choice, acceptance of the descriptor and
  // of the beat with tlast, and the cycle in which that beat leaves the
  // input registers
  int cycle = 0;
  int choice_cycle   [PACKETS];
  int descriptor_acc [PACKETS];
  int last_acc       [PACKETS];
  int last_pop       [PACKETS];
  int packet_in   = 0;
  int beat_in     = 0;
  int choices     = 0;
  int pops        = 0;
  int drop_stalls = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (s_tvalid && s_tready) begin
        if (beat_in == 0) descriptor_acc[packet_in] = cycle;
        if (s_tlast) last_acc[packet_in] = cycle;
      end
      // order_push is the choice, registered
      if (order_push && choices < PACKETS) begin
        choice_cycle[choices] = cycle - 1;
        choices++;
      end
      if (dut.pop && dut.head_last && pops < PACKETS) begin
        last_pop[pops] = cycle;
        pops++;
      end
      if (dut.state == STATE_DROP && dut.head_valid && !dut.pop) drop_stalls++;
    end
  end

  function automatic logic [255:0] descriptor(int tb, int pb, int k);
    logic [255:0] d;
    d          = '0;
    d[152:144] = (k == 1) ? 9'd300 : 9'(tb);
    d[167:160] = 8'(pb);
    return d;
  endfunction

  initial begin
    int tb;
    int pb;
    int k;
    int stall_percent;
    bit accepted;

    for (int i = 0; i < PACKETS; i++) begin
      k = ($urandom % 10 < 7) ? 0 : 1 + $urandom % 3;
      case ($urandom % 6)
        0:       begin tb = 0;            pb = 0;                end
        1:       begin tb = $urandom % 4; pb = 0;                end
        2:       begin tb = 0;            pb = 1 + $urandom % 4; end
        3:       begin tb = 32;           pb = 32;               end
        default: begin tb = $urandom % 6; pb = $urandom % 6;     end
      endcase
      if (tb == 0 && pb == 0 && k >= 2) k = 0;
      table_beats[i]   = tb;
      payload_beats[i] = pb;
      kind[i]          = k;
      case (k)
        2:       beats[i] = 1 + $urandom % (tb + pb);
        3:       beats[i] = 2 + tb + pb + $urandom % 3;
        default: beats[i] = 1 + tb + pb;
      endcase
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int i = 0; i < PACKETS; i++) begin
      // Half of the packets come in an unbroken stream, half with gaps
      stall_percent = (i % 200 < 100) ? 0 : 30;
      packet_in     = i;
      for (int b = 0; b < beats[i]; b++) begin
        beat_in = b;
        while ($urandom % 100 < stall_percent) begin
          s_tvalid = 1'b0;
          @(negedge clk);
        end
        s_tvalid = 1'b1;
        s_tdata  = (b == 0) ? descriptor(table_beats[i], payload_beats[i], kind[i]) : 256'(b);
        s_tlast  = (b == beats[i] - 1);
        forever begin
          @(posedge clk);
          accepted = s_tready;
          @(negedge clk);
          if (accepted) break;
        end
      end
      s_tvalid = 1'b0;
      s_tlast  = 1'b0;
    end
    repeat (400) @(negedge clk);
    check();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Comparison with the statement
  // --------------------------------------------------------------------------

  task automatic check();
    bit old_statement;
    string statement;
    int misses = 0;
    int limited = 0;
    int schedule, low, high, pass_low, pass_high, next_low, next_high;
    int count [string];

    old_statement = $value$plusargs("statement=%s", statement) && statement == "old";

    if (choices != PACKETS || pops != PACKETS) begin
      $error("%0d choices and %0d last beats seen for %0d packets", choices, pops, PACKETS);
      return;
    end
    if (drop_stalls != 0) $error("a dropped packet's beat waited %0d times", drop_stalls);

    for (int i = 0; i + 1 < PACKETS; i++) begin
      if (beats[i] == 1) begin
        pass_low  = choice_cycle[i] + 5;
        pass_high = pass_low;
      end else if (kind[i] == 0) begin
        schedule  = choice_cycle[i] + table_beats[i] + 2 * payload_beats[i] + 4;
        low       = (payload_beats[i] == 0) ? 3 : (old_statement ? 2 : 4);
        high      = (payload_beats[i] == 0) ? 4 : (old_statement ? 3 : 6);
        pass_low  = (schedule > last_acc[i] + low)  ? schedule : last_acc[i] + low;
        pass_high = (schedule > last_acc[i] + high) ? schedule : last_acc[i] + high;
      end else begin
        pass_low  = last_pop[i] + 2;
        pass_high = pass_low;
        if (last_pop[i] < last_acc[i] + 1) begin
          misses++;
          $display("packet %0d: beat with tlast left at %0d, accepted at %0d", i, last_pop[i], last_acc[i]);
        end
      end
      next_low  = (pass_low  > descriptor_acc[i + 1] + 1) ? pass_low  : descriptor_acc[i + 1] + 1;
      next_high = (pass_high > descriptor_acc[i + 1] + 1) ? pass_high : descriptor_acc[i + 1] + 1;
      if (choice_cycle[i + 1] < next_low || choice_cycle[i + 1] > next_high) begin
        misses++;
        if (misses <= 20) begin
          $display("packet %0d (kind %0d, TB %0d, PB %0d, %0d beats): choice %0d, tlast accepted %0d, left %0d; next descriptor accepted %0d, next choice %0d, statement %0d to %0d",
                   i, kind[i], table_beats[i], payload_beats[i], beats[i], choice_cycle[i], last_acc[i],
                   last_pop[i], descriptor_acc[i + 1], choice_cycle[i + 1], next_low, next_high);
        end
      end
      if (pass_high >= descriptor_acc[i + 1] + 1) begin
        limited++;
        if (beats[i] > 1 && kind[i] == 0
            && choice_cycle[i + 1] > choice_cycle[i] + table_beats[i] + 2 * payload_beats[i] + 4) begin
          string key = $sformatf("after a last %s beat: %0d cycles", payload_beats[i] > 0 ? "payload" : "table",
                                 choice_cycle[i + 1] - last_acc[i]);
          if (count.exists(key)) count[key]++;
          else count[key] = 1;
        end
      end
    end

    foreach (count[key]) $display("next choice %s: %0d packets", key, count[key]);
    $display("%0d packets, %0d choices whose cycle the pass, not the next descriptor, could set, %0d misses of the %s statement",
             PACKETS, limited, misses, old_statement ? "old" : "current");
    if (misses != 0) $error("%0d lane choices miss the statement", misses);
  endtask

endmodule
