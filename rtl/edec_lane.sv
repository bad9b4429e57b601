// ----------------------------------------------------------------------------
// edec_lane.sv    One decoding lane with its three memories
// ----------------------------------------------------------------------------

module edec_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Write bus
  input  logic         wr_valid,
  input  logic [1:0]   wr_lane,
  input  logic [1:0]   wr_kind,
  input  logic [7:0]   wr_index,
  input  logic [255:0] wr_data,
  input  logic         wr_error,

  // Page status
  output logic         free,
  output logic         done_pulse,
  output logic         done_error,
  output logic [12:0]  done_lit_count,
  output logic [12:0]  done_seq_count,
  output logic         busy,

  // Drain
  output logic         drain_ready,
  input  logic         tok_valid,
  input  logic         tok_stream,
  input  logic [1:0]   tok_head,
  output logic         out_valid,
  output logic         out_stream,
  output logic         out_void,
  output logic         out_last,
  output logic         out_error,
  output logic [31:0]  out_keep,
  output logic [255:0] out_data
);

  localparam logic [1:0] KIND_TABLE   = 2'd1;
  localparam logic [1:0] KIND_PAYLOAD = 2'd2;
  localparam int         FSE_READER   = 4;

  // Late tokens of a finished page reach the lane within one round trip of the drain
  localparam int GUARD_CYCLES = 2 * LANES + 6;

  logic gated_clk;
  logic write_here;
  logic token_here;
  logic clock_enable;

  assign write_here = wr_valid && (wr_lane == 2'(LANE));
  assign token_here = tok_valid && (tok_head == 2'(LANE));

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic              decoding;
  logic              decode_start;
  logic              decode_finished;
  logic              decode_error;
  logic              page_end;
  logic              page_end_error;
  logic              page_active;
  logic              output_sent;
  logic [7:0]        decode_base;
  logic [8:0]        held_words;
  logic [7:0]        held_low;
  logic [7:0]        literal_words;
  logic [8:0]        record_word_count;
  logic [1:0]        lit_mode;
  logic [7:0]        rle_byte;
  logic [12:0]       lit_count;
  logic [12:0]       seq_count;
  logic [3:0]        huf_log;
  logic [3:0]        ll_log;
  logic [3:0]        ml_log;
  logic [3:0]        of_log;
  logic [4:0]        stream_active;
  logic [4:0][11:0]  stream_last_byte;
  logic [4:0][12:0]  stream_size;
  logic [3:0][12:0]  literal_first;
  logic [3:0][12:0]  literal_count;
  logic [3:0]        literal_used;

  edec_lane_control #(
    .LANE         (LANE),
    .GUARD_CYCLES (GUARD_CYCLES)
  ) control (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .rst              (rst),
    .wr_valid         (wr_valid),
    .wr_lane          (wr_lane),
    .wr_kind          (wr_kind),
    .wr_descriptor    (wr_data[140:0]),
    .wr_error         (wr_error),
    .decode_finished  (decode_finished),
    .decode_error     (decode_error),
    .output_sent      (output_sent),
    .held_words       (held_words),
    .held_low         (held_low),
    .literal_words    (literal_words),
    .decode_base      (decode_base),
    .free             (free),
    .busy             (busy),
    .done_pulse       (done_pulse),
    .done_error       (done_error),
    .done_lit_count   (done_lit_count),
    .done_seq_count   (done_seq_count),
    .decoding         (decoding),
    .decode_start     (decode_start),
    .page_end         (page_end),
    .page_end_error   (page_end_error),
    .page_active      (page_active),
    .lit_mode         (lit_mode),
    .rle_byte         (rle_byte),
    .lit_count        (lit_count),
    .seq_count        (seq_count),
    .huf_log          (huf_log),
    .ll_log           (ll_log),
    .ml_log           (ml_log),
    .of_log           (of_log),
    .stream_active    (stream_active),
    .stream_last_byte (stream_last_byte),
    .stream_size      (stream_size),
    .literal_first    (literal_first),
    .literal_count    (literal_count),
    .literal_used     (literal_used)
  );

  // ---------------------------------------------------------------------------
  // Clock gate at the root of the lane
  // ---------------------------------------------------------------------------

  logic out_valid_q;

  assign clock_enable = busy || write_here || token_here || out_valid_q || rst;

  edec_clock_gate gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  logic         input_ce;
  logic         input_we;
  logic [7:0]   input_addr;
  logic [127:0] input_wdata;
  logic [127:0] input_rdata;
  logic         table_ce;
  logic         table_we;
  logic [7:0]   table_addr;
  logic [255:0] table_rdata;
  logic         output_ce;
  logic         output_we;
  logic [7:0]   output_addr;
  logic [255:0] output_wdata;
  logic [255:0] output_rdata;

  edec_sram_256x128 input_buffer (
    .clk   (gated_clk),
    .ce    (input_ce),
    .we    (input_we),
    .addr  (input_addr),
    .wdata (input_wdata),
    .rdata (input_rdata)
  );

  edec_sram_256x256 table_bank (
    .clk   (gated_clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (wr_data),
    .rdata (table_rdata)
  );

  edec_sram_256x256 output_buffer (
    .clk   (gated_clk),
    .ce    (output_ce),
    .we    (output_we),
    .addr  (output_addr),
    .wdata (output_wdata),
    .rdata (output_rdata)
  );

  // ---------------------------------------------------------------------------
  // Page load
  // ---------------------------------------------------------------------------

  logic         payload_upper_q;
  logic [7:0]   payload_word_q;
  logic         payload_beat;
  logic [127:0] staged;

  assign payload_beat = write_here && (wr_kind == KIND_PAYLOAD);

  // The upper half of a payload beat is written in the next cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      payload_upper_q <= 1'b0;
    end else begin
      payload_upper_q <= payload_beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (payload_beat) begin
      payload_word_q <= {wr_index[6:0], 1'b1};
    end
  end

  // ---------------------------------------------------------------------------
  // Bit readers
  // ---------------------------------------------------------------------------

  logic [4:0]        reader_request;
  logic [4:0]        reader_request_marker;
  logic [4:0][7:0]   reader_request_word;
  logic [4:0]        reader_grant;
  logic [4:0]        reader_marker_return;
  logic [4:0]        reader_refill_return;
  logic [4:0][7:0]   reader_word_bits;
  logic [4:0][7:0]   reader_available_bits;
  logic [4:0][7:0]   reader_shift_base;
  logic [4:0][63:0]  reader_window;
  logic [4:0][6:0]   reader_valid;
  logic [4:0]        reader_drained;
  logic [4:0]        reader_running;
  logic [4:0]        reader_used_up;
  logic [4:0]        reader_error;
  logic [3:0][3:0]   literal_consume;
  logic [3:0]        literal_consume_next;
  logic [5:0]        sequence_consume;
  logic [5:0]        sequence_consume_amount;
  logic              sequence_consume_take;
  logic              marker_zero;
  logic [2:0]        marker_bit;
  logic [63:0]       refill_data;

  for (genvar k = 0; k < 4; k++) begin : g_literal_reader
    edec_bit_reader #(
      .CONSUME_WIDTH  (4),
      .REFILL_LEVEL   (48),
      .REFILL_CONSUME (1'b0)
    ) reader (
      .clk            (gated_clk),
      .rst            (rst),
      .start          (decode_start),
      .decoding       (decoding),
      .active         (stream_active[k]),
      .last_byte      (stream_last_byte[k]),
      .size           (stream_size[k]),
      .request        (reader_request[k]),
      .request_marker (reader_request_marker[k]),
      .request_word   (reader_request_word[k]),
      .grant          (reader_grant[k]),
      .marker_return  (reader_marker_return[k]),
      .marker_zero    (marker_zero),
      .marker_bit     (marker_bit),
      .refill_return  (reader_refill_return[k]),
      .refill_data    (refill_data),
      .word_bits      (reader_word_bits[k]),
      .available_bits     (reader_available_bits[k]),
      .shift_base     (reader_shift_base[k]),
      .consume        (literal_consume[k]),
      .window         (reader_window[k]),
      .valid          (reader_valid[k]),
      .drained        (reader_drained[k]),
      .running        (reader_running[k]),
      .used_up        (reader_used_up[k]),
      .error          (reader_error[k])
    );
  end

  // The sequence window asks for a refill whenever none is in flight
  edec_bit_reader #(
    .CONSUME_WIDTH  (6),
    .REFILL_LEVEL   (64),
    .REFILL_CONSUME (1'b1)
  ) sequence_reader (
    .clk            (gated_clk),
    .rst            (rst),
    .start          (decode_start),
    .decoding       (decoding),
    .active         (stream_active[FSE_READER]),
    .last_byte      (stream_last_byte[FSE_READER]),
    .size           (stream_size[FSE_READER]),
    .request        (reader_request[FSE_READER]),
    .request_marker (reader_request_marker[FSE_READER]),
    .request_word   (reader_request_word[FSE_READER]),
    .grant          (reader_grant[FSE_READER]),
    .marker_return  (reader_marker_return[FSE_READER]),
    .marker_zero    (marker_zero),
    .marker_bit     (marker_bit),
    .refill_return  (reader_refill_return[FSE_READER]),
    .refill_data    (refill_data),
    .word_bits      (reader_word_bits[FSE_READER]),
    .available_bits     (reader_available_bits[FSE_READER]),
    .shift_base     (reader_shift_base[FSE_READER]),
    .consume        (sequence_consume),
    .window         (reader_window[FSE_READER]),
    .valid          (reader_valid[FSE_READER]),
    .drained        (reader_drained[FSE_READER]),
    .running        (reader_running[FSE_READER]),
    .used_up        (reader_used_up[FSE_READER]),
    .error          (reader_error[FSE_READER])
  );

  // ---------------------------------------------------------------------------
  // Input buffer arbitration: raw copy, then the sequence reader, then literal
  // readers in turn
  // ---------------------------------------------------------------------------

  logic         copy_request;
  logic [7:0]   copy_word;
  logic [1:0]   literal_turn_q;
  logic         literal_pick_valid;
  logic [1:0]   literal_pick;
  logic [3:0]   literal_request;
  logic [2:0]   grant_reader;
  logic         grant_any;
  logic         return_q;
  logic         return_marker_q;
  logic [2:0]   return_reader_q;
  logic [3:0]   return_low_byte_q;
  logic [3:0]   return_byte_q;

  // A literal reader gets no data in a cycle in which it consumes, so that the
  // refill shift needs registers only
  assign literal_request = reader_request[3:0] & ~literal_consume_next;

  always_comb begin
    literal_pick_valid = 1'b0;
    literal_pick       = literal_turn_q;
    for (int i = 3; i >= 0; i--) begin
      if (literal_request[2'(literal_turn_q + 2'(i))]) begin
        literal_pick_valid = 1'b1;
        literal_pick       = 2'(literal_turn_q + 2'(i));
      end
    end
  end

  always_comb begin
    grant_any    = 1'b0;
    grant_reader = {1'b0, literal_pick};
    if (decoding && !copy_request) begin
      if (reader_request[FSE_READER]) begin
        grant_any    = 1'b1;
        grant_reader = 3'(FSE_READER);
      end else if (literal_pick_valid) begin
        grant_any = 1'b1;
      end
    end
    for (int i = 0; i < 5; i++) begin
      reader_grant[i] = grant_any && (grant_reader == 3'(i));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || !decoding) begin
      literal_turn_q <= 2'd0;
      return_q       <= 1'b0;
    end else begin
      return_q <= grant_any;
      if (grant_any && (grant_reader != 3'(FSE_READER))) begin
        literal_turn_q <= grant_reader[1:0] + 2'd1;
      end
    end
  end

  // Request of the granted reader
  logic       grant_marker;
  logic [7:0] grant_word;
  logic [7:0] grant_word_bits;
  logic [7:0] grant_available_bits;
  logic [3:0] grant_byte;

  always_comb begin
    grant_marker     = reader_request_marker[FSE_READER];
    grant_word       = reader_request_word[FSE_READER];
    grant_word_bits  = reader_word_bits[FSE_READER];
    grant_available_bits = reader_available_bits[FSE_READER];
    grant_byte       = stream_last_byte[FSE_READER][3:0];
    for (int i = 0; i < 4; i++) begin
      if (grant_reader == 3'(i)) begin
        grant_marker     = reader_request_marker[i];
        grant_word       = reader_request_word[i];
        grant_word_bits  = reader_word_bits[i];
        grant_available_bits = reader_available_bits[i];
        grant_byte       = stream_last_byte[i][3:0];
      end
    end
  end

  // Bounds of the returning bits within the word
  always_ff @(posedge gated_clk) begin
    if (grant_any) begin
      return_reader_q   <= grant_reader;
      return_marker_q   <= grant_marker;
      return_low_byte_q <= 4'((grant_word_bits - grant_available_bits) >> 3);
      return_byte_q     <= grant_byte;
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      reader_marker_return[i] = return_q && return_marker_q && (return_reader_q == 3'(i));
      reader_refill_return[i] = return_q && !return_marker_q && (return_reader_q == 3'(i));
    end
  end

  // Highest set bit of the stream's last byte
  logic [7:0] marker_byte;

  assign marker_byte = input_rdata[8*return_byte_q +: 8];
  assign marker_zero = marker_byte == 8'd0;

  always_comb begin
    marker_bit = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (marker_byte[i]) begin
        marker_bit = 3'(i);
      end
    end
  end

  // The refill places the highest unread bit of the word just below the
  // reader's valid bits. Bits above it land on the same stream bits already in
  // the window or leave the top, so only bytes below the stream's start are masked.
  logic [127:0] refill_keep;
  logic [127:0] refill_bits;
  logic [7:0]   refill_shift;

  always_comb begin
    for (int j = 0; j < 128; j++) begin
      refill_keep[j] = 4'(j / 8) >= return_low_byte_q;
    end
  end

  assign sequence_consume = sequence_consume_take ? sequence_consume_amount : 6'd0;

  always_comb begin
    refill_shift = sequence_consume_take ? (reader_shift_base[FSE_READER] - 8'(sequence_consume_amount)) : reader_shift_base[FSE_READER];
    for (int i = 0; i < 4; i++) begin
      if (return_reader_q == 3'(i)) begin
        refill_shift = reader_shift_base[i];
      end
    end
  end

  assign refill_bits = input_rdata & refill_keep;
  assign refill_data = 64'({refill_bits, 64'd0} >> refill_shift);

  // Input buffer port
  always_comb begin
    input_ce    = 1'b0;
    input_we    = 1'b0;
    input_addr  = grant_word;
    input_wdata = wr_data[127:0];
    if (payload_upper_q) begin
      input_ce    = 1'b1;
      input_we    = 1'b1;
      input_addr  = payload_word_q;
      input_wdata = staged;
    end else if (payload_beat) begin
      input_ce   = 1'b1;
      input_we   = 1'b1;
      input_addr = {wr_index[6:0], 1'b0};
    end else if (copy_request) begin
      input_ce   = 1'b1;
      input_addr = copy_word;
    end else if (grant_any) begin
      input_ce = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Decoders and the table port
  // ---------------------------------------------------------------------------

  logic              huffman_issue;
  logic [7:0]        huffman_word;
  logic              huffman_done;
  logic              huffman_error;
  logic              emit;
  logic [1:0]        emit_stream;
  logic [7:0]        emit_symbol;
  logic              fse_port_use;
  logic [7:0]        fse_port_word;
  logic              fse_done;
  logic              fse_error;
  logic              record_ready;
  logic              record_valid;
  logic [39:0]       record;
  logic [3:0][63:0]  literal_window;
  logic [3:0][6:0]   literal_valid;

  assign literal_window = reader_window[3:0];
  assign literal_valid  = reader_valid[3:0];

  edec_huffman_decoder huffman (
    .clk           (gated_clk),
    .rst           (rst),
    .start         (decode_start),
    .decoding      (decoding),
    .active        (stream_active[0]),
    .four_streams  (stream_active[1]),
    .huf_log       (huf_log),
    .literal_count (literal_count),
    .window        (literal_window),
    .valid         (literal_valid),
    .drained       (reader_drained[3:0]),
    .running       (reader_running[3:0]),
    .used_up       (reader_used_up[3:0]),
    .consume       (literal_consume),
    .consume_next  (literal_consume_next),
    .port_free     (!fse_port_use),
    .issue         (huffman_issue),
    .issue_word    (huffman_word),
    .table_data    (table_rdata[95:0]),
    .emit          (emit),
    .emit_stream   (emit_stream),
    .emit_symbol   (emit_symbol),
    .done          (huffman_done),
    .error         (huffman_error)
  );

  edec_fse_decoder fse (
    .clk            (gated_clk),
    .rst            (rst),
    .start          (decode_start),
    .decoding       (decoding),
    .active         (stream_active[FSE_READER]),
    .seq_count      (seq_count),
    .ll_log         (ll_log),
    .ml_log         (ml_log),
    .of_log         (of_log),
    .window         (reader_window[FSE_READER]),
    .valid          (reader_valid[FSE_READER]),
    .drained        (reader_drained[FSE_READER]),
    .running        (reader_running[FSE_READER]),
    .used_up        (reader_used_up[FSE_READER]),
    .consume_amount (sequence_consume_amount),
    .consume_take   (sequence_consume_take),
    .port_use       (fse_port_use),
    .port_word      (fse_port_word),
    .table_data     (table_rdata[255:96]),
    .record_ready   (record_ready),
    .record_valid   (record_valid),
    .record         (record),
    .done           (fse_done),
    .error          (fse_error)
  );

  always_comb begin
    table_we   = write_here && (wr_kind == KIND_TABLE);
    table_ce   = table_we || fse_port_use || huffman_issue;
    table_addr = fse_port_use ? fse_port_word : huffman_word;
    if (table_we) begin
      table_addr = wr_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Packers and the output buffer port
  // ---------------------------------------------------------------------------

  logic         literal_urgent;
  logic         literal_lazy;
  logic         literal_write;
  logic [7:0]   literal_word;
  logic [255:0] literal_data;
  logic         literal_lazy_grant;
  logic         literal_done;
  logic         record_request;
  logic [7:0]   record_word;
  logic [255:0] record_data;
  logic         record_grant;
  logic         records_done;
  logic [2:0]   record_last_count;

  edec_literal_packer literal_packer (
    .clk            (gated_clk),
    .rst            (rst),
    .start          (decode_start),
    .decoding       (decoding),
    .lit_mode       (lit_mode),
    .rle_byte       (rle_byte),
    .lit_count      (lit_count),
    .literal_first  (literal_first),
    .literal_used   (literal_used),
    .emit           (emit),
    .emit_stream    (emit_stream),
    .emit_symbol    (emit_symbol),
    .huffman_done   (huffman_done),
    .stage_payload  (payload_beat),
    .stage_data     (wr_data[255:128]),
    .staged         (staged),
    .copy_request   (copy_request),
    .copy_word      (copy_word),
    .input_data     (input_rdata),
    .word_total     (literal_words),
    .urgent_request (literal_urgent),
    .lazy_request   (literal_lazy),
    .write_enable   (literal_write),
    .word           (literal_word),
    .data           (literal_data),
    .lazy_grant     (literal_lazy_grant),
    .output_data    (output_rdata),
    .done           (literal_done)
  );

  edec_sequence_packer sequence_packer (
    .clk               (gated_clk),
    .rst               (rst),
    .start             (decode_start),
    .decoding          (decoding),
    .sequences_done    (fse_done),
    .record_valid      (record_valid),
    .record            (record),
    .record_ready      (record_ready),
    .write_request     (record_request),
    .write_word        (record_word),
    .write_data        (record_data),
    .write_grant       (record_grant),
    .done              (records_done),
    .word_count        (record_word_count),
    .last_word_records (record_last_count)
  );

  logic drain_read;

  assign record_grant       = record_request && !literal_urgent && !drain_read;
  assign literal_lazy_grant = literal_lazy && !literal_urgent && !record_request && !drain_read;

  assign decode_finished = literal_done && huffman_done && records_done;
  assign decode_error    = (|reader_error) || huffman_error || fse_error;

  // ---------------------------------------------------------------------------
  // Drain pages: the front page is sent, the next one waits behind it
  // ---------------------------------------------------------------------------

  logic        drain_lit_empty_q;
  logic [7:0]  drain_lit_final_q;
  logic [4:0]  drain_lit_tail_q;
  logic        drain_record_empty_q;
  logic [7:0]  drain_record_final_q;
  logic [2:0]  drain_record_tail_q;
  logic        drain_error_q;
  logic [7:0]  drain_base_q;
  logic        next_valid_q;
  logic        next_lit_empty_q;
  logic [7:0]  next_lit_final_q;
  logic [4:0]  next_lit_tail_q;
  logic        next_record_empty_q;
  logic [7:0]  next_record_final_q;
  logic [2:0]  next_record_tail_q;
  logic        next_error_q;
  logic [7:0]  next_base_q;

  logic        ended_lit_empty;
  logic [7:0]  ended_lit_final;
  logic        ended_record_empty;
  logic [7:0]  ended_record_final;
  logic        front_from_next;
  logic        front_from_end;

  assign ended_lit_empty    = page_end_error || (lit_count == 13'd0);
  assign ended_lit_final    = literal_words - 8'd1;
  assign ended_record_empty = page_end_error || (record_word_count == 9'd0);
  assign ended_record_final = 8'(record_word_count - 9'd1);

  // The front slot is free once both of its streams are sent
  assign front_from_next = output_sent && next_valid_q;
  assign front_from_end  = output_sent && page_end;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      next_valid_q <= 1'b0;
    end else if (page_end && !output_sent) begin
      next_valid_q <= 1'b1;
    end else if (front_from_next) begin
      next_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (page_end && !output_sent) begin
      next_lit_empty_q    <= ended_lit_empty;
      next_lit_final_q    <= ended_lit_final;
      next_lit_tail_q     <= lit_count[4:0];
      next_record_empty_q <= ended_record_empty;
      next_record_final_q <= ended_record_final;
      next_record_tail_q  <= record_last_count;
      next_error_q        <= page_end_error;
      next_base_q         <= decode_base;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (front_from_next) begin
      drain_lit_empty_q    <= next_lit_empty_q;
      drain_lit_final_q    <= next_lit_final_q;
      drain_lit_tail_q     <= next_lit_tail_q;
      drain_record_empty_q <= next_record_empty_q;
      drain_record_final_q <= next_record_final_q;
      drain_record_tail_q  <= next_record_tail_q;
      drain_error_q        <= next_error_q;
      drain_base_q         <= next_base_q;
    end else if (front_from_end) begin
      drain_lit_empty_q    <= ended_lit_empty;
      drain_lit_final_q    <= ended_lit_final;
      drain_lit_tail_q     <= lit_count[4:0];
      drain_record_empty_q <= ended_record_empty;
      drain_record_final_q <= ended_record_final;
      drain_record_tail_q  <= record_last_count;
      drain_error_q        <= page_end_error;
      drain_base_q         <= decode_base;
    end
  end

  // A new page is placed beside the front page, which is then the only one held
  logic [8:0] front_lit_words;
  logic [8:0] front_record_words;

  assign front_lit_words    = drain_lit_empty_q ? 9'd0 : 9'(drain_lit_final_q) + 9'd1;
  assign front_record_words = drain_record_empty_q ? 9'd0 : 9'(drain_record_final_q) + 9'd1;
  assign held_words         = front_lit_words + front_record_words;
  assign held_low           = drain_record_empty_q ? drain_base_q : drain_base_q + ~drain_record_final_q;

  // ---------------------------------------------------------------------------
  // Drain answers
  // ---------------------------------------------------------------------------

  logic [7:0]  lit_sent_words_q;
  logic [7:0]  record_sent_words_q;
  logic        lit_sent_q;
  logic        record_sent_q;
  logic        drain_ready_q;
  logic        out_stream_q;
  logic        out_void_q;
  logic        out_last_q;
  logic        out_error_q;
  logic [31:0] out_keep_q;
  logic        out_data_q;

  logic        answer_void;
  logic        answer_empty;
  logic        answer_last;
  logic [31:0] answer_keep;
  logic        lit_last_word;
  logic        record_last_word;
  logic [7:0]  drain_word;
  logic [7:0]  drain_address;
  logic        lit_sent_next;
  logic        record_sent_next;

  assign lit_last_word    = lit_sent_words_q == drain_lit_final_q;
  assign record_last_word = record_sent_words_q == drain_record_final_q;

  // A token that meets an urgent literal access gets a void beat, and the
  // drain sends it again
  assign answer_void   = !page_active || literal_urgent || (tok_stream ? record_sent_q : lit_sent_q);
  assign answer_empty  = !answer_void && (tok_stream ? drain_record_empty_q : drain_lit_empty_q);
  assign drain_read    = token_here && !answer_void && !answer_empty;
  assign answer_last   = answer_empty || (tok_stream ? record_last_word : lit_last_word);
  assign drain_word    = tok_stream ? ~record_sent_words_q : lit_sent_words_q;
  assign drain_address = drain_base_q + drain_word;

  always_comb begin
    answer_keep = 32'd0;
    if (drain_read) begin
      if (tok_stream) begin
        answer_keep = record_last_word ? ((32'd1 << drain_record_tail_q) - 32'd1) : 32'h3f;
      end else begin
        answer_keep = (lit_last_word && (drain_lit_tail_q != 5'd0)) ? ((32'd1 << drain_lit_tail_q) - 32'd1) : 32'hffffffff;
      end
    end
  end

  assign lit_sent_next    = lit_sent_q || (token_here && !tok_stream && !answer_void && answer_last);
  assign record_sent_next = record_sent_q || (token_here && tok_stream && !answer_void && answer_last);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lit_sent_q    <= 1'b1;
      record_sent_q <= 1'b1;
      drain_ready_q <= 1'b0;
    end else if (front_from_next || front_from_end) begin
      lit_sent_words_q    <= 8'd0;
      record_sent_words_q <= 8'd0;
      lit_sent_q          <= 1'b0;
      record_sent_q       <= 1'b0;
      drain_ready_q       <= 1'b0;
    end else begin
      lit_sent_q    <= lit_sent_next;
      record_sent_q <= record_sent_next;
      drain_ready_q <= page_active && !(lit_sent_next && record_sent_next);
      if (drain_read && !tok_stream) begin
        lit_sent_words_q <= lit_sent_words_q + 8'd1;
      end
      if (drain_read && tok_stream) begin
        record_sent_words_q <= record_sent_words_q + 8'd1;
      end
    end
  end

  assign output_sent = lit_sent_q && record_sent_q;
  assign drain_ready = drain_ready_q;

  // Answer register. The data is the output buffer's read data gated by the
  // answer flag, which saves a 256-bit register.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      out_stream_q <= 1'b0;
      out_void_q   <= 1'b0;
      out_last_q   <= 1'b0;
      out_error_q  <= 1'b0;
      out_keep_q   <= 32'd0;
      out_data_q   <= 1'b0;
    end else begin
      out_valid_q  <= token_here;
      out_stream_q <= token_here && tok_stream;
      out_void_q   <= token_here && answer_void;
      out_last_q   <= token_here && !answer_void && answer_last;
      out_error_q  <= token_here && !answer_void && drain_error_q;
      out_keep_q   <= answer_keep;
      out_data_q   <= drain_read;
    end
  end

  assign out_valid  = out_valid_q;
  assign out_stream = out_stream_q;
  assign out_void   = out_void_q;
  assign out_last   = out_last_q;
  assign out_error  = out_error_q;
  assign out_keep   = out_keep_q;
  assign out_data   = out_data_q ? output_rdata : 256'd0;

  // ---------------------------------------------------------------------------
  // Output buffer port: urgent literal, drain read, record, lazy literal
  // ---------------------------------------------------------------------------

  logic       record_turn;
  logic [7:0] page_word;
  logic [7:0] page_address;

  assign record_turn  = !literal_urgent && record_request;
  assign page_word    = record_turn ? record_word : literal_word;
  assign page_address = decode_base + page_word;

  always_comb begin
    output_ce    = literal_urgent || drain_read || record_request || literal_lazy;
    output_we    = 1'b0;
    output_addr  = page_address;
    output_wdata = record_turn ? record_data : literal_data;
    if (drain_read) begin
      output_addr = drain_address;
    end else if (record_turn) begin
      output_we = 1'b1;
    end else begin
      output_we = literal_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A page starts and ends only while at most one decoded page is held
  lane_start_with_two_held : assert property (@(posedge clk) disable iff (rst) !(decode_start && next_valid_q));
  lane_end_with_two_held   : assert property (@(posedge clk) disable iff (rst) !(page_end && next_valid_q));

endmodule
