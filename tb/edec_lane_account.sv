// ----------------------------------------------------------------------------
// edec_lane_account.sv    Lane cycle account of the mixed run
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module edec_lane_account #(
  parameter int LANES = 3
) (
  input logic core_clk
);

  localparam int CYCLE_LIMIT = 1 << 17;
  localparam int PAGE_LIMIT  = 64;

  // Lane control states, in the order of their codes
  localparam logic [2:0] EMPTY   = 3'd0;
  localparam logic [2:0] LOADING = 3'd1;
  localparam logic [2:0] LOADED  = 3'd2;
  localparam logic [2:0] SETUP   = 3'd3;
  localparam logic [2:0] DECODE  = 3'd4;

  // Cycle kinds as sampled, before the free cycles are split by position
  localparam int FREE       = 0;
  localparam int LOAD       = 1;
  localparam int WORK       = 2;
  localparam int DRAIN_WAIT = 3;
  localparam int UNKNOWN    = 4;

  string category_name [6] = '{"load", "stream_wait", "decode", "drain_wait", "idle_before",
                               "idle_after"};

  bit          enabled;
  string       test_name;
  logic [2:0]  kind        [LANES][CYCLE_LIMIT];
  bit          stream_busy [CYCLE_LIMIT];
  bit          overflow;

  // Page of each lane, in order of allocation
  int          lane_page   [LANES];
  bit          claimed_previous [LANES];
  int          pages_claimed;
  int          page_lane   [PAGE_LIMIT];
  int          page_load   [PAGE_LIMIT];
  int          page_decode [PAGE_LIMIT];
  int          page_wait   [PAGE_LIMIT];
  longint      page_end    [PAGE_LIMIT];
  int          page_literals [PAGE_LIMIT];
  int          page_sequences [PAGE_LIMIT];
  int          page_stream [PAGE_LIMIT];

  // ==========================================================================
  // Lane state
  // ==========================================================================

  logic [LANES-1:0]      lane_claimed;
  logic [LANES-1:0][2:0] lane_state;
  logic [LANES-1:0][1:0] lane_held;
  logic [LANES-1:0][1:0] lane_setup_count;
  logic [LANES-1:0]      lane_place_found;
  logic [LANES-1:0]      lane_page_end;
  logic [LANES-1:0]      lane_decode_start;
  logic [LANES-1:0][12:0] lane_literals;
  logic [LANES-1:0][12:0] lane_sequences;

  assign lane_claimed = edec_tb.dut.distributor.claimed;

  for (genvar k = 0; k < LANES; k++) begin : lane
    assign lane_state[k]        = edec_tb.dut.lane[k].decoder.control.state;
    assign lane_held[k]         = edec_tb.dut.lane[k].decoder.control.held_q;
    assign lane_setup_count[k]  = edec_tb.dut.lane[k].decoder.control.setup_count_q;
    assign lane_place_found[k]  = edec_tb.dut.lane[k].decoder.control.place_found;
    assign lane_page_end[k]     = edec_tb.dut.lane[k].decoder.control.page_ends;
    assign lane_decode_start[k] = edec_tb.dut.lane[k].decoder.control.decode_start_q;
    assign lane_literals[k]     = edec_tb.dut.lane[k].decoder.control.lit_count;
    assign lane_sequences[k]    = edec_tb.dut.lane[k].decoder.control.seq_count;
  end

  function automatic int cycle_kind(int k);
    if (lane_state[k] == LOADING || (lane_state[k] == EMPTY && lane_claimed[k]))
      return LOAD;
    if (lane_state[k] == EMPTY)
      return FREE;
    if ((lane_state[k] == LOADED && lane_held[k] == 2'd2)
        || (lane_state[k] == SETUP && lane_setup_count[k] == 2'd0 && !lane_place_found[k]))
      return DRAIN_WAIT;
    if (lane_state[k] == LOADED || lane_state[k] == SETUP || lane_state[k] == DECODE)
      return WORK;
    return UNKNOWN;
  endfunction

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // Registers are sampled on the falling edge, when core_cycle names the
  // cycle that the rising edge has just begun.
  always @(negedge core_clk) begin
    longint cycle;
    int     sampled;
    if (enabled && edec_tb.core_rst_n === 1'b1) begin
      cycle = edec_tb.core_cycle;
      if (cycle >= CYCLE_LIMIT) begin
        overflow = 1'b1;
      end else begin
        stream_busy[cycle] = edec_tb.dut.distributor.state != 3'd0 || lane_claimed != '0;
        for (int k = 0; k < LANES; k++) begin
          sampled = cycle_kind(k);
          kind[k][cycle] = 3'(sampled);

          if (lane_claimed[k] && !claimed_previous[k]) begin
            if (pages_claimed < PAGE_LIMIT) begin
              lane_page[k] = pages_claimed;
              page_lane[pages_claimed] = k;
            end
            pages_claimed++;
          end
          claimed_previous[k] = lane_claimed[k];

          if (lane_page[k] >= 0 && lane_page[k] < PAGE_LIMIT) begin
            case (sampled)
              LOAD:       page_load[lane_page[k]]++;
              WORK:       page_decode[lane_page[k]]++;
              DRAIN_WAIT: page_wait[lane_page[k]]++;
              default:    ;
            endcase
            if (lane_decode_start[k]) begin
              page_literals[lane_page[k]]  = int'(lane_literals[k]);
              page_sequences[lane_page[k]] = int'(lane_sequences[k]);
            end
            if (lane_page_end[k])
              page_end[lane_page[k]] = cycle;
          end
        end

        // The distributor takes one packet at a time, the last one allocated
        if (edec_tb.dut.distributor.state != 3'd0 && pages_claimed > 0
            && pages_claimed <= PAGE_LIMIT)
          page_stream[pages_claimed - 1]++;
      end
    end
  end

  // ==========================================================================
  // Account at the end of the run
  // ==========================================================================

  task automatic report();
    longint first;
    longint last;
    longint window;
    longint count     [LANES][6];
    longint total     [6];
    longint busy_wait [LANES];
    longint sum;
    longint active_first;
    longint active_last;
    longint output_end;

    first  = edec_tb.packet_first_cycle[0];
    last   = edec_tb.last_output_cycle;
    window = last - first + 1;

    if (overflow || last >= CYCLE_LIMIT || first <= 0 || window <= 0) begin
      edec_tb.fail($sformatf("lane account: window %0d to %0d outside the %0d cycles recorded",
                             first, last, CYCLE_LIMIT));
      return;
    end
    if (pages_claimed != edec_tb.packet_count || pages_claimed > PAGE_LIMIT)
      edec_tb.fail($sformatf("lane account: %0d pages allocated, %0d sent", pages_claimed,
                             edec_tb.packet_count));

    $display("ACCOUNT window first %0d last %0d cycles %0d lanes %0d", first, last, window, LANES);

    for (int c = 0; c < 6; c++)
      total[c] = 0;

    for (int k = 0; k < LANES; k++) begin
      for (int c = 0; c < 6; c++)
        count[k][c] = 0;
      busy_wait[k] = 0;

      // Span from the lane's first page to the end of its last decode
      active_first = -1;
      active_last  = -1;
      for (longint n = first; n <= last; n++)
        if (kind[k][n] != 3'(FREE) && kind[k][n] != 3'(UNKNOWN)) begin
          if (active_first < 0)
            active_first = n;
          active_last = n;
        end

      for (longint n = first; n <= last; n++)
        case (int'(kind[k][n]))
          LOAD:       count[k][0]++;
          WORK:       count[k][2]++;
          DRAIN_WAIT: count[k][3]++;
          FREE: begin
            if (active_first < 0 || n < active_first) begin
              count[k][4]++;
            end else if (n > active_last) begin
              count[k][5]++;
            end else begin
              count[k][1]++;
              if (stream_busy[n])
                busy_wait[k]++;
            end
          end
          default: ;
        endcase

      sum = 0;
      for (int c = 0; c < 6; c++) begin
        $display("ACCOUNT lane %0d %s %0d", k, category_name[c], count[k][c]);
        sum      += count[k][c];
        total[c] += count[k][c];
      end
      $display("ACCOUNT lane %0d window %0d", k, sum);
      $display("NOTE lane %0d waited %0d of its %0d stream-wait cycles while the stream loaded another lane",
               k, busy_wait[k], count[k][1]);
      if (sum != window)
        edec_tb.fail($sformatf("lane account: lane %0d categories add up to %0d cycles, window is %0d",
                               k, sum, window));
    end

    for (int c = 0; c < 6; c++)
      $display("ACCOUNT total %s %0d", category_name[c], total[c]);

    for (int p = 0; p < pages_claimed && p < PAGE_LIMIT; p++) begin
      output_end = edec_tb.packet_lit_end[p] > edec_tb.packet_seq_end[p]
                   ? edec_tb.packet_lit_end[p] : edec_tb.packet_seq_end[p];
      $write("ACCOUNT page %0d lane %0d literals %0d sequences %0d stream %0d load %0d", p,
             page_lane[p], page_literals[p], page_sequences[p], page_stream[p], page_load[p]);
      $display(" decode %0d drain_wait %0d decode_end %0d output_end %0d", page_decode[p],
               page_wait[p], page_end[p] - first, output_end - first);
    end
  endtask

  initial begin
    enabled = 1'b0;
    overflow = 1'b0;
    pages_claimed = 0;
    for (int k = 0; k < LANES; k++) begin
      lane_page[k] = -1;
      claimed_previous[k] = 1'b0;
      for (int n = 0; n < CYCLE_LIMIT; n++)
        kind[k][n] = 3'(UNKNOWN);
    end
    for (int p = 0; p < PAGE_LIMIT; p++) begin
      page_lane[p]     = -1;
      page_load[p]     = 0;
      page_decode[p]   = 0;
      page_wait[p]     = 0;
      page_end[p]      = 0;
      page_literals[p] = 0;
      page_sequences[p] = 0;
      page_stream[p]   = 0;
    end

    if ($value$plusargs("test=%s", test_name) && test_name == "mixed") begin
      enabled = 1'b1;

      // Every page sent has left on both streams. The window's last cycle is
      // sampled on the next falling edge, so the account waits one more.
      wait (edec_tb.packet_count != 0 && edec_tb.epoch_accepted == edec_tb.packet_count
            && edec_tb.epoch_completed == edec_tb.epoch_accepted);
      repeat (2)
        @(negedge core_clk);
      enabled = 1'b0;
      report();
    end
  end

endmodule

bind edec_tb edec_lane_account #(.LANES(LANES)) lane_account (.core_clk(core_clk));
