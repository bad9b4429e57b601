// ----------------------------------------------------------------------------
// edec_literal_packer.sv    Literal words into the output buffer
// ----------------------------------------------------------------------------

module edec_literal_packer (
  input  logic              clk,
  input  logic              rst,

  // Page
  input  logic              start,
  input  logic              decoding,
  input  logic [1:0]        lit_mode,
  input  logic [7:0]        rle_byte,
  input  logic [12:0]       lit_count,
  input  logic [3:0][12:0]  literal_first,
  input  logic [3:0]        literal_used,

  // Huffman literals
  input  logic              emit,
  input  logic [1:0]        emit_stream,
  input  logic [7:0]        emit_symbol,
  input  logic              huffman_done,

  // Payload staging while a page loads
  input  logic              stage_payload,
  input  logic [127:0]      stage_data,
  output logic [127:0]      staged,

  // Raw copy from the input buffer, granted whenever requested
  output logic              copy_request,
  output logic [7:0]        copy_word,
  input  logic [127:0]      input_data,

  // Output buffer
  output logic [7:0]        word_total,
  output logic              urgent_request,
  output logic              lazy_request,
  output logic              write_enable,
  output logic [7:0]        word,
  output logic [255:0]      data,
  input  logic              lazy_grant,
  input  logic [255:0]      output_data,

  output logic              done
);

  localparam logic [1:0] MODE_RAW      = 2'd0;
  localparam logic [1:0] MODE_RLE      = 2'd1;
  localparam logic [1:0] MODE_HUFFMAN4 = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    COPY,
    FILL,
    DECODE,
    FLUSH_PICK,
    FLUSH_READ,
    FLUSH_MERGE,
    FLUSH_WRITE
  } packer_state_t;

  packer_state_t     state;
  logic              done_q;
  logic [3:0][255:0] assembly_q;
  logic [3:0][12:0]  position_q;

  // Full words of the Huffman streams
  logic              word_pending_q;
  logic [1:0]        word_stream_q;
  logic [6:0]        word_index_q;

  // Raw copy and fill progress
  logic [8:0]        half_q;
  logic [7:0]        fill_word_q;
  logic              copy_return_q;
  logic              copy_upper_q;
  logic [7:0]        copy_target_q;

  // Flush
  logic [1:0]        flush_stream_q;

  logic [7:0]        word_total_q;
  logic [255:0]      tail_keep;
  logic [255:0]      raw_word;
  logic [255:0]      rle_word;
  logic              copy_last;
  logic              fill_last;
  logic              flush_needed;
  logic              flush_merge;
  logic              four_streams;
  logic [1:0]        select_stream;
  logic [255:0]      selected;
  logic [7:0]        flush_word;

  assign four_streams = lit_mode == MODE_HUFFMAN4;

  // Literal words of the page, settled before decoding starts
  always_ff @(posedge clk) begin
    word_total_q <= 8'((lit_count + 13'd31) >> 5);
  end

  // Byte keep of the last literal word
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      tail_keep[8*i +: 8] = ((lit_count[4:0] == 5'd0) || (5'(i) < lit_count[4:0])) ? 8'hff : 8'h00;
    end
  end

  assign copy_last = copy_target_q == (word_total_q - 8'd1);
  assign fill_last = fill_word_q == (word_total_q - 8'd1);
  assign raw_word  = {input_data, assembly_q[0][127:0]} & (copy_last ? tail_keep : '1);
  assign rle_word  = {32{rle_byte}} & (fill_last ? tail_keep : '1);

  // A stream's last word is written at the end, merged with the next stream's first word
  assign flush_needed = literal_used[flush_stream_q] && (position_q[flush_stream_q][4:0] != 5'd0);
  assign flush_merge  = four_streams && (flush_stream_q != 2'd3) && literal_used[flush_stream_q + 2'd1];
  assign flush_word   = 8'(position_q[flush_stream_q] >> 5);

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  assign copy_request = decoding && (state == COPY) && (half_q < {word_total_q, 1'b0});
  assign copy_word    = half_q[7:0];
  assign staged       = assembly_q[0][127:0];

  // One select serves full words and the flush
  assign select_stream = word_pending_q ? word_stream_q : flush_stream_q;
  assign selected      = assembly_q[select_stream];

  // The merge takes the word read in the cycle before, so its write cannot wait
  always_comb begin
    urgent_request = 1'b0;
    lazy_request   = 1'b0;
    write_enable   = 1'b1;
    word           = {1'b0, word_index_q};
    data           = selected;
    if (copy_return_q && copy_upper_q) begin
      urgent_request = 1'b1;
      word           = copy_target_q;
      data           = raw_word;
    end else if (word_pending_q) begin
      urgent_request = 1'b1;
    end else if (state == FILL) begin
      lazy_request = fill_word_q != word_total_q;
      word         = fill_word_q;
      data         = rle_word;
    end else if (state == FLUSH_READ) begin
      lazy_request = 1'b1;
      write_enable = 1'b0;
      word         = flush_word;
    end else if (state == FLUSH_MERGE) begin
      urgent_request = 1'b1;
      word           = flush_word;
      data           = selected | output_data;
    end else if (state == FLUSH_WRITE) begin
      lazy_request = 1'b1;
      word         = flush_word;
    end
    if (!decoding) begin
      urgent_request = 1'b0;
      lazy_request   = 1'b0;
    end
  end

  assign done       = done_q;
  assign word_total = word_total_q;

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || !decoding) begin
      state  <= IDLE;
      done_q <= 1'b0;
    end else if (start) begin
      done_q         <= 1'b0;
      flush_stream_q <= 2'd3;
      case (lit_mode)
        MODE_RAW: state <= COPY;
        MODE_RLE: state <= FILL;
        default:  state <= DECODE;
      endcase
    end else begin
      case (state)
        COPY: begin
          if ((half_q == {word_total_q, 1'b0}) && !copy_return_q) begin
            state  <= IDLE;
            done_q <= 1'b1;
          end
        end
        FILL: begin
          if (fill_word_q == word_total_q) begin
            state  <= IDLE;
            done_q <= 1'b1;
          end
        end
        DECODE: begin
          if (huffman_done && !word_pending_q && !emit) begin
            state <= FLUSH_PICK;
          end
        end
        FLUSH_PICK: begin
          if (flush_needed) begin
            state <= flush_merge ? FLUSH_READ : FLUSH_WRITE;
          end else if (flush_stream_q == 2'd0) begin
            state  <= IDLE;
            done_q <= 1'b1;
          end else begin
            flush_stream_q <= flush_stream_q - 2'd1;
          end
        end
        FLUSH_READ: begin
          if (lazy_grant) begin
            state <= FLUSH_MERGE;
          end
        end
        FLUSH_MERGE: begin
          if (flush_stream_q == 2'd0) begin
            state  <= IDLE;
            done_q <= 1'b1;
          end else begin
            state          <= FLUSH_PICK;
            flush_stream_q <= flush_stream_q - 2'd1;
          end
        end
        FLUSH_WRITE: begin
          if (lazy_grant) begin
            if (flush_stream_q == 2'd0) begin
              state  <= IDLE;
              done_q <= 1'b1;
            end else begin
              state          <= FLUSH_PICK;
              flush_stream_q <= flush_stream_q - 2'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Raw copy and fill progress
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || start || !decoding) begin
      half_q        <= 9'd0;
      fill_word_q   <= 8'd0;
      copy_return_q <= 1'b0;
    end else begin
      copy_return_q <= copy_request;
      if (copy_request) begin
        half_q        <= half_q + 9'd1;
        copy_upper_q  <= half_q[0];
        copy_target_q <= half_q[8:1];
      end
      if ((state == FILL) && lazy_request && lazy_grant) begin
        fill_word_q <= fill_word_q + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Huffman stream positions and full words
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || start || !decoding) begin
      position_q     <= literal_first;
      word_pending_q <= 1'b0;
    end else begin
      word_pending_q <= 1'b0;
      if (emit) begin
        position_q[emit_stream] <= position_q[emit_stream] + 13'd1;
        word_pending_q          <= position_q[emit_stream][4:0] == 5'd31;
        word_stream_q           <= emit_stream;
        word_index_q            <= position_q[emit_stream][11:5];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assembly registers
  // ---------------------------------------------------------------------------

  // A register is cleared once its word is written, so the bytes of a
  // partial word that belong to no literal of the stream are zero
  always_ff @(posedge clk) begin
    if (rst || start) begin
      assembly_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 32; i++) begin
          if (emit && (emit_stream == 2'(k)) && (position_q[k][4:0] == 5'(i))) begin
            assembly_q[k][8*i +: 8] <= emit_symbol;
          end else if (word_pending_q && (word_stream_q == 2'(k))) begin
            assembly_q[k][8*i +: 8] <= 8'd0;
          end
        end
      end
      if (stage_payload) begin
        assembly_q[0][127:0] <= stage_data;
      end else if (copy_return_q && !copy_upper_q) begin
        assembly_q[0][127:0] <= input_data;
      end
    end
  end

endmodule
