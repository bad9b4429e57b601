// ----------------------------------------------------------------------------
// edec_drain.sv    Ordered drain bus and output stream FIFOs
// ----------------------------------------------------------------------------

module edec_drain #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    order_push,
  input  logic [1:0]              order_lane,
  output logic                    order_ready,

  input  logic [LANES-1:0]        drain_ready,
  output logic [LANES-1:0]        tok_valid,
  output logic [LANES-1:0]        tok_stream,
  output logic [LANES-1:0][1:0]   tok_head,

  input  logic [LANES-1:0]        out_valid,
  input  logic [LANES-1:0]        out_stream,
  input  logic [LANES-1:0]        out_void,
  input  logic [LANES-1:0]        out_last,
  input  logic [LANES-1:0]        out_error,
  input  logic [LANES-1:0][31:0]  out_keep,
  input  logic [LANES-1:0][255:0] out_data,

  output logic [255:0]            m_lit_tdata,
  output logic [31:0]             m_lit_tkeep,
  output logic                    m_lit_tlast,
  output logic                    m_lit_tuser,
  output logic                    m_lit_tvalid,
  input  logic                    m_lit_tready,

  output logic [127:0]            m_seq_tdata,
  output logic [2:0]              m_seq_tkeep,
  output logic                    m_seq_tlast,
  output logic                    m_seq_tuser,
  output logic                    m_seq_tvalid,
  input  logic                    m_seq_tready
);

  localparam int DEPTH       = 3 * LANES;
  localparam int PTR_BITS    = $clog2(DEPTH);
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);
  localparam int WORDS       = 4;
  localparam int STORED      = WORDS - 1;
  localparam int SETTLE      = 2;

  localparam logic STREAM_LIT = 1'b0;
  localparam logic STREAM_SEQ = 1'b1;

  // --------------------------------------------------------------------------
  // Datapath clock gate
  // --------------------------------------------------------------------------

  logic              data_clk;
  logic              data_enable;
  logic [LANES-1:0]  bus_valid;
  logic [1:0]        lit_stored;
  logic [1:0]        seq_stored;
  logic              seq_pending;

  assign data_enable = rst | (|out_valid) | (|bus_valid) | (lit_stored != 2'd0) | (seq_stored != 2'd0) | seq_pending;

  edec_clock_gate data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // --------------------------------------------------------------------------
  // Drain bus, one OR stage per lane column
  // --------------------------------------------------------------------------

  logic [LANES-1:0]        bus_stream;
  logic [LANES-1:0]        bus_void;
  logic [LANES-1:0]        bus_last;
  logic [LANES-1:0]        bus_error;
  logic [LANES-1:0][31:0]  bus_keep;
  logic [LANES-1:0][255:0] bus_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= '0;
    end else begin
      bus_valid[0] <= out_valid[0];
      for (int k = 1; k < LANES; k++) begin
        bus_valid[k] <= out_valid[k] | bus_valid[k-1];
      end
    end
  end

  // Stages are reset because the OR would carry a stale word into the next page
  always_ff @(posedge data_clk) begin
    if (rst) begin
      bus_stream <= '0;
      bus_void   <= '0;
      bus_last   <= '0;
      bus_error  <= '0;
      bus_keep   <= '0;
      bus_data   <= '0;
    end else begin
      bus_stream[0] <= out_stream[0];
      bus_void[0]   <= out_void[0];
      bus_last[0]   <= out_last[0];
      bus_error[0]  <= out_error[0];
      bus_keep[0]   <= out_keep[0];
      bus_data[0]   <= out_data[0];
      for (int k = 1; k < LANES; k++) begin
        bus_stream[k] <= out_stream[k] | bus_stream[k-1];
        bus_void[k]   <= out_void[k] | bus_void[k-1];
        bus_last[k]   <= out_last[k] | bus_last[k-1];
        bus_error[k]  <= out_error[k] | bus_error[k-1];
        bus_keep[k]   <= out_keep[k] | bus_keep[k-1];
        bus_data[k]   <= out_data[k] | bus_data[k-1];
      end
    end
  end

  logic         arrive;
  logic         arrive_stream;
  logic         arrive_void;
  logic         arrive_last;
  logic         arrive_error;
  logic [31:0]  arrive_keep;
  logic [255:0] arrive_data;
  logic         lit_write;
  logic         seq_write;
  logic         lit_void;
  logic         seq_void;

  assign arrive        = bus_valid[LANES-1];
  assign arrive_stream = bus_stream[LANES-1];
  assign arrive_void   = bus_void[LANES-1];
  assign arrive_last   = bus_last[LANES-1];
  assign arrive_error  = bus_error[LANES-1];
  assign arrive_keep   = bus_keep[LANES-1];
  assign arrive_data   = bus_data[LANES-1];

  assign lit_write = arrive & !arrive_void & (arrive_stream == STREAM_LIT);
  assign seq_write = arrive & !arrive_void & (arrive_stream == STREAM_SEQ);
  assign lit_void  = arrive & arrive_void & (arrive_stream == STREAM_LIT);
  assign seq_void  = arrive & arrive_void & (arrive_stream == STREAM_SEQ);

  // --------------------------------------------------------------------------
  // Order FIFO
  // --------------------------------------------------------------------------

  logic                  push;
  logic [1:0]            push_lane;
  logic [DEPTH-1:0][1:0] order_lanes;
  logic [PTR_BITS-1:0]   order_write_ptr;
  logic [PTR_BITS-1:0]   order_read_ptr;
  logic [COUNT_BITS-1:0] order_count;
  logic [COUNT_BITS-1:0] order_count_next;
  logic                  head_valid;
  logic [1:0]            head_lane;
  logic                  page_done;

  assign head_valid       = order_count != '0;
  assign head_lane        = order_lanes[order_read_ptr];
  assign order_count_next = order_count + COUNT_BITS'(push) - COUNT_BITS'(page_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      push            <= 1'b0;
      push_lane       <= 2'd0;
      order_write_ptr <= '0;
      order_read_ptr  <= '0;
      order_count     <= '0;
      order_ready     <= 1'b1;
    end else begin
      push        <= order_push;
      push_lane   <= order_lane;
      order_count <= order_count_next;
      order_ready <= order_count_next < COUNT_BITS'(DEPTH);
      if (push) begin
        order_write_ptr <= (order_write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : order_write_ptr + 1'b1;
      end
      if (page_done) begin
        order_read_ptr <= (order_read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : order_read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_lanes <= '0;
    end else if (push) begin
      order_lanes[order_write_ptr] <= push_lane;
    end
  end

  // --------------------------------------------------------------------------
  // Credits and token issue
  // --------------------------------------------------------------------------

  logic [LANES-1:0] ready_seen;
  logic [2:0]       lit_credit;
  logic [2:0]       seq_credit;
  logic [3:0]       outstanding;
  logic             lit_last_seen;
  logic             seq_last_seen;
  logic             prefer_seq;
  logic [1:0]       settle;
  logic             head_ready;
  logic             want_lit;
  logic             want_seq;
  logic             issue;
  logic             issue_stream;
  logic             issue_lit;
  logic             issue_seq;
  logic             lit_pop;
  logic             seq_pop;

  assign head_ready   = head_valid & ready_seen[head_lane] & (settle == 2'd0);
  assign want_lit     = head_ready & (lit_credit != 3'd0) & !lit_last_seen;
  assign want_seq     = head_ready & (seq_credit != 3'd0) & !seq_last_seen;
  assign issue        = want_lit | want_seq;
  assign issue_stream = (want_lit & want_seq) ? prefer_seq : want_seq;
  assign issue_lit    = issue & (issue_stream == STREAM_LIT);
  assign issue_seq    = issue & (issue_stream == STREAM_SEQ);
  assign page_done    = head_valid & lit_last_seen & seq_last_seen & (outstanding == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen    <= '0;
      lit_credit    <= 3'(WORDS);
      seq_credit    <= 3'(WORDS);
      outstanding   <= 4'd0;
      lit_last_seen <= 1'b0;
      seq_last_seen <= 1'b0;
      prefer_seq    <= 1'b0;
      settle        <= 2'd0;
    end else begin
      ready_seen  <= drain_ready;
      lit_credit  <= lit_credit - 3'(issue_lit) + 3'(lit_void) + 3'(lit_pop);
      seq_credit  <= seq_credit - 3'(issue_seq) + 3'(seq_void) + 3'(seq_pop);
      outstanding <= outstanding + 4'(issue) - 4'(arrive);

      if (issue) begin
        prefer_seq <= !issue_stream;
      end

      // A new head waits so that the lane's drain_ready seen here is for its new page
      if (page_done) begin
        lit_last_seen <= 1'b0;
        seq_last_seen <= 1'b0;
        settle        <= 2'(SETTLE);
      end else begin
        if (lit_write && arrive_last) begin
          lit_last_seen <= 1'b1;
        end
        if (seq_write && arrive_last) begin
          seq_last_seen <= 1'b1;
        end
        if (settle != 2'd0) begin
          settle <= settle - 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Token path, one register stage per lane column
  // --------------------------------------------------------------------------

  logic [LANES-1:0]      token_valid;
  logic [LANES-1:0]      token_stream;
  logic [LANES-1:0][1:0] token_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid  <= '0;
      token_stream <= '0;
      token_head   <= '0;
    end else begin
      token_valid[LANES-1]  <= issue;
      token_stream[LANES-1] <= issue_stream;
      token_head[LANES-1]   <= head_lane;
      for (int k = 0; k < LANES - 1; k++) begin
        token_valid[k]  <= token_valid[k+1];
        token_stream[k] <= token_stream[k+1];
        token_head[k]   <= token_head[k+1];
      end
    end
  end

  assign tok_valid  = token_valid;
  assign tok_stream = token_stream;
  assign tok_head   = token_head;

  // --------------------------------------------------------------------------
  // Literal FIFO
  // --------------------------------------------------------------------------

  // Three stored words and the port register hold the four words of credit. A word is
  // always written to the store, and the port register takes it from there or straight
  // from the bus when the store is empty. The ready input then reaches only the port
  // register's enable and the pointers.
  logic [STORED-1:0][289:0] lit_store;
  logic [289:0]             lit_arrive_word;
  logic [289:0]             lit_store_head;
  logic [1:0]               lit_write_ptr;
  logic [1:0]               lit_read_ptr;
  logic                     lit_from_store;
  logic                     lit_load;
  logic                     lit_out_valid;
  logic [255:0]             lit_out_data;
  logic [31:0]              lit_out_keep;
  logic                     lit_out_last;
  logic                     lit_out_error;

  assign lit_arrive_word = {arrive_error & arrive_last, arrive_last, arrive_keep, arrive_data};

  always_comb begin
    case (lit_read_ptr)
      2'd1:    lit_store_head = lit_store[1];
      2'd2:    lit_store_head = lit_store[2];
      default: lit_store_head = lit_store[0];
    endcase
  end

  assign lit_pop        = lit_out_valid & m_lit_tready;
  assign lit_from_store = lit_stored != 2'd0;
  assign lit_load       = (!lit_out_valid | m_lit_tready) & (lit_from_store | lit_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      lit_write_ptr <= 2'd0;
      lit_read_ptr  <= 2'd0;
      lit_stored    <= 2'd0;
      lit_out_valid <= 1'b0;
    end else begin
      if (lit_write) begin
        lit_write_ptr <= (lit_write_ptr == 2'(STORED - 1)) ? 2'd0 : lit_write_ptr + 2'd1;
      end
      if (lit_load) begin
        lit_read_ptr <= (lit_read_ptr == 2'(STORED - 1)) ? 2'd0 : lit_read_ptr + 2'd1;
      end
      lit_stored    <= lit_stored + 2'(lit_write) - 2'(lit_load);
      lit_out_valid <= lit_load | (lit_out_valid & !m_lit_tready);
    end
  end

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < STORED; i++) begin
      if (lit_write && lit_write_ptr == 2'(i)) begin
        lit_store[i] <= lit_arrive_word;
      end
    end
    if (lit_load) begin
      {lit_out_error, lit_out_last, lit_out_keep, lit_out_data} <= lit_from_store ? lit_store_head : lit_arrive_word;
    end

    // Known sideband after reset, with tvalid low
    if (rst) begin
      lit_out_error <= 1'b0;
      lit_out_last  <= 1'b0;
    end
  end

  assign m_lit_tdata  = lit_out_data;
  assign m_lit_tkeep  = lit_out_keep;
  assign m_lit_tlast  = lit_out_last;
  assign m_lit_tuser  = lit_out_error;
  assign m_lit_tvalid = lit_out_valid;

  // --------------------------------------------------------------------------
  // Record FIFO, a word leaves as its low half and then its high half
  // --------------------------------------------------------------------------

  logic [STORED-1:0][247:0] seq_store;
  logic [247:0]             seq_arrive_word;
  logic [247:0]             seq_store_head;
  logic [247:0]             seq_word;
  logic [1:0]               seq_write_ptr;
  logic [1:0]               seq_read_ptr;
  logic                     seq_from_store;
  logic [119:0]             seq_word_low;
  logic [119:0]             seq_word_high;
  logic [5:0]               seq_word_keep;
  logic                     seq_word_last;
  logic                     seq_word_error;
  logic                     seq_word_has_high;
  logic                     seq_take;
  logic                     seq_free;
  logic                     seq_load_word;
  logic                     seq_load_high;
  logic [119:0]             seq_held_data;
  logic [2:0]               seq_held_keep;
  logic                     seq_held_last;
  logic                     seq_held_error;
  logic                     seq_out_valid;
  logic [119:0]             seq_out_data;
  logic [2:0]               seq_out_keep;
  logic                     seq_out_last;
  logic                     seq_out_error;

  assign seq_arrive_word = {arrive_error & arrive_last, arrive_last, arrive_keep[5:0], arrive_data[247:128], arrive_data[119:0]};

  always_comb begin
    case (seq_read_ptr)
      2'd1:    seq_store_head = seq_store[1];
      2'd2:    seq_store_head = seq_store[2];
      default: seq_store_head = seq_store[0];
    endcase
  end

  assign seq_from_store    = seq_stored != 2'd0;
  assign seq_word          = seq_from_store ? seq_store_head : seq_arrive_word;
  assign seq_word_low      = seq_word[119:0];
  assign seq_word_high     = seq_word[239:120];
  assign seq_word_keep     = seq_word[245:240];
  assign seq_word_last     = seq_word[246];
  assign seq_word_error    = seq_word[247];
  assign seq_word_has_high = seq_word_keep[5:3] != 3'd0;

  // The high half waits in a holding register, so the port register always holds the beat
  assign seq_take      = seq_out_valid & m_seq_tready;
  assign seq_free      = !seq_out_valid | m_seq_tready;
  assign seq_load_high = seq_free & seq_pending;
  assign seq_load_word = seq_free & !seq_pending & (seq_from_store | seq_write);
  assign seq_pop       = seq_take & !seq_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_write_ptr <= 2'd0;
      seq_read_ptr  <= 2'd0;
      seq_stored    <= 2'd0;
      seq_out_valid <= 1'b0;
      seq_pending   <= 1'b0;
    end else begin
      if (seq_write) begin
        seq_write_ptr <= (seq_write_ptr == 2'(STORED - 1)) ? 2'd0 : seq_write_ptr + 2'd1;
      end
      if (seq_load_word) begin
        seq_read_ptr <= (seq_read_ptr == 2'(STORED - 1)) ? 2'd0 : seq_read_ptr + 2'd1;
      end
      seq_stored    <= seq_stored + 2'(seq_write) - 2'(seq_load_word);
      seq_out_valid <= seq_load_word | seq_load_high | (seq_out_valid & !m_seq_tready);
      if (seq_load_word) begin
        seq_pending <= seq_word_has_high;
      end else if (seq_load_high) begin
        seq_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < STORED; i++) begin
      if (seq_write && seq_write_ptr == 2'(i)) begin
        seq_store[i] <= seq_arrive_word;
      end
    end
    if (seq_load_word) begin
      seq_out_data   <= seq_word_low;
      seq_out_keep   <= seq_word_keep[2:0];
      seq_out_last   <= seq_word_last & !seq_word_has_high;
      seq_out_error  <= seq_word_error & !seq_word_has_high;
      seq_held_data  <= seq_word_high;
      seq_held_keep  <= seq_word_keep[5:3];
      seq_held_last  <= seq_word_last;
      seq_held_error <= seq_word_error;
    end else if (seq_load_high) begin
      seq_out_data  <= seq_held_data;
      seq_out_keep  <= seq_held_keep;
      seq_out_last  <= seq_held_last;
      seq_out_error <= seq_held_error;
    end

    // Known sideband after reset, with tvalid low
    if (rst) begin
      seq_out_last  <= 1'b0;
      seq_out_error <= 1'b0;
    end
  end

  assign m_seq_tdata  = {8'd0, seq_out_data};
  assign m_seq_tkeep  = seq_out_keep;
  assign m_seq_tlast  = seq_out_last;
  assign m_seq_tuser  = seq_out_error;
  assign m_seq_tvalid = seq_out_valid;

  // --------------------------------------------------------------------------
  // Protocol assertions
  // --------------------------------------------------------------------------

  logic [LANES-1:0] collide;

  always_comb begin
    collide[0] = 1'b0;
    for (int k = 1; k < LANES; k++) begin
      collide[k] = out_valid[k] & bus_valid[k-1];
    end
  end

  drain_bus_collision : assert property (@(posedge clk) disable iff (rst) collide == '0);
  drain_beat_after_last : assert property (@(posedge clk) disable iff (rst)
    !(arrive && !arrive_void && (arrive_stream == STREAM_LIT ? lit_last_seen : seq_last_seen)));
  drain_beat_without_token : assert property (@(posedge clk) disable iff (rst) !(arrive && outstanding == 4'd0));
  drain_lit_overflow : assert property (@(posedge clk) disable iff (rst) !(lit_write && !lit_load && lit_stored == 2'(STORED)));
  drain_seq_overflow : assert property (@(posedge clk) disable iff (rst) !(seq_write && !seq_load_word && seq_stored == 2'(STORED)));
  drain_order_overflow : assert property (@(posedge clk) disable iff (rst) !(push && order_count == COUNT_BITS'(DEPTH)));

endmodule
