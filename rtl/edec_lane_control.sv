// ----------------------------------------------------------------------------
// edec_lane_control.sv    Page sequencing and descriptor of one lane
// ----------------------------------------------------------------------------

module edec_lane_control #(
  parameter int LANE         = 0,
  parameter int GUARD_CYCLES = 12
) (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst,

  // Write bus
  input  logic              wr_valid,
  input  logic [1:0]        wr_lane,
  input  logic [1:0]        wr_kind,
  // verilator lint_off UNUSEDSIGNAL
  // Reserved bits and the beat counts, which the distributor checks
  input  logic [140:0]      wr_descriptor,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              wr_error,

  // Decoding status
  input  logic              decode_finished,
  input  logic              decode_error,

  // Output buffer
  input  logic              output_sent,
  input  logic [8:0]        held_words,
  input  logic [7:0]        held_low,
  input  logic [7:0]        literal_words,
  output logic [7:0]        decode_base,

  // Page status
  output logic              free,
  output logic              busy,
  output logic              done_pulse,
  output logic              done_error,
  output logic [12:0]       done_lit_count,
  output logic [12:0]       done_seq_count,
  output logic              decoding,
  output logic              decode_start,
  output logic              page_end,
  output logic              page_end_error,
  output logic              page_active,

  // Descriptor
  output logic [1:0]        lit_mode,
  output logic [7:0]        rle_byte,
  output logic [12:0]       lit_count,
  output logic [12:0]       seq_count,
  output logic [3:0]        huf_log,
  output logic [3:0]        ll_log,
  output logic [3:0]        ml_log,
  output logic [3:0]        of_log,

  // Literal streams 0 to 3, then the sequence bitstream
  output logic [4:0]        stream_active,
  output logic [4:0][11:0]  stream_last_byte,
  output logic [4:0][12:0]  stream_size,
  output logic [3:0][12:0]  literal_first,
  output logic [3:0][12:0]  literal_count,
  output logic [3:0]        literal_used
);

  localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
  localparam logic [1:0] KIND_END        = 2'd3;
  localparam logic [1:0] MODE_HUFFMAN1   = 2'd2;
  localparam logic [1:0] MODE_HUFFMAN4   = 2'd3;
  localparam int         SETUP_CYCLES    = 4;
  localparam int         GUARD_WIDTH     = $clog2(GUARD_CYCLES + 1);

  typedef enum logic [2:0] {
    EMPTY,
    LOADING,
    LOADED,
    SETUP,
    DECODE
  } page_state_t;

  page_state_t            state;
  logic                   loaded_error_q;
  logic [1:0]             setup_count_q;
  logic [1:0]             held_q;
  logic [GUARD_WIDTH-1:0] guard_q;
  logic                   free_q;
  logic                   done_pulse_q;
  logic                   done_error_q;
  logic [12:0]            done_lit_count_q;
  logic [12:0]            done_seq_count_q;
  logic                   decode_start_q;
  logic                   decoding_q;

  logic                   write_here;
  logic                   page_ends;
  logic                   page_fails;
  logic                   start_decode;
  logic                   front_sent;
  logic                   place_found;

  assign write_here = wr_valid && (wr_lane == 2'(LANE));

  // ---------------------------------------------------------------------------
  // Descriptor registers
  // ---------------------------------------------------------------------------

  logic [12:0] size0_q;
  logic [12:0] size1_q;
  logic [12:0] size2_q;
  logic [12:0] size3_q;
  logic [12:0] seq_size_q;

  always_ff @(posedge gated_clk) begin
    if (write_here && (wr_kind == KIND_DESCRIPTOR) && (state == EMPTY)) begin
      lit_mode   <= wr_descriptor[1:0];
      rle_byte   <= wr_descriptor[15:8];
      lit_count  <= wr_descriptor[28:16];
      seq_count  <= wr_descriptor[44:32];
      huf_log    <= wr_descriptor[51:48];
      ll_log     <= wr_descriptor[55:52];
      ml_log     <= wr_descriptor[59:56];
      of_log     <= wr_descriptor[63:60];
      size0_q    <= wr_descriptor[76:64];
      size1_q    <= wr_descriptor[92:80];
      size2_q    <= wr_descriptor[108:96];
      size3_q    <= wr_descriptor[124:112];
      seq_size_q <= wr_descriptor[140:128];
    end
  end

  // ---------------------------------------------------------------------------
  // Stream bounds, settled during SETUP
  // ---------------------------------------------------------------------------

  logic [12:0] stream1_end_q;
  logic [12:0] upper_sizes_q;
  logic [12:0] stream2_end_q;
  logic [12:0] stream3_end_q;
  logic [12:0] sequence_end_q;
  logic [10:0] share_q;
  logic [12:0] share2_q;
  logic [12:0] share3_q;
  logic [12:0] last_share_q;
  logic        four_streams;
  logic        one_stream;

  assign four_streams = lit_mode == MODE_HUFFMAN4;
  assign one_stream   = lit_mode == MODE_HUFFMAN1;

  always_ff @(posedge gated_clk) begin
    stream1_end_q  <= size0_q + size1_q;
    upper_sizes_q  <= size2_q + size3_q;
    stream2_end_q  <= stream1_end_q + size2_q;
    stream3_end_q  <= stream1_end_q + upper_sizes_q;
    sequence_end_q <= stream3_end_q + seq_size_q;
    share_q        <= 11'((lit_count + 13'd3) >> 2);
    share2_q       <= {1'b0, share_q, 1'b0};
    share3_q       <= {1'b0, share_q, 1'b0} + 13'(share_q);
    last_share_q   <= lit_count - share3_q;
  end

  always_comb begin
    stream_size[0] = size0_q;
    stream_size[1] = size1_q;
    stream_size[2] = size2_q;
    stream_size[3] = size3_q;
    stream_size[4] = seq_size_q;

    stream_last_byte[0] = 12'(size0_q - 13'd1);
    stream_last_byte[1] = 12'(stream1_end_q - 13'd1);
    stream_last_byte[2] = 12'(stream2_end_q - 13'd1);
    stream_last_byte[3] = 12'(stream3_end_q - 13'd1);
    stream_last_byte[4] = 12'(sequence_end_q - 13'd1);

    stream_active[0] = one_stream || four_streams;
    stream_active[1] = four_streams;
    stream_active[2] = four_streams;
    stream_active[3] = four_streams;
    stream_active[4] = seq_count != 13'd0;

    literal_first[0] = 13'd0;
    literal_first[1] = four_streams ? 13'(share_q) : 13'd0;
    literal_first[2] = four_streams ? share2_q : 13'd0;
    literal_first[3] = four_streams ? share3_q : 13'd0;

    literal_count[0] = four_streams ? 13'(share_q) : (one_stream ? lit_count : 13'd0);
    literal_count[1] = four_streams ? 13'(share_q) : 13'd0;
    literal_count[2] = four_streams ? 13'(share_q) : 13'd0;
    literal_count[3] = four_streams ? last_share_q : 13'd0;

    for (int k = 0; k < 4; k++) begin
      literal_used[k] = literal_count[k] != 13'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output buffer placement
  // ---------------------------------------------------------------------------

  // A page's literal words run up from its base and its record words down from
  // it, modulo 256. A page that starts while one decoded page is held is placed
  // just below that page's lowest word, and its words must fit in the rest.
  logic [7:0]  decode_base_q;
  logic        fits_q;
  logic [9:0]  placed_words;
  logic [14:0] placed_demand;

  // ceil(L / 32) + ceil(N / 6) <= 256 - held is tested as N + 6 * (held + ceil(L / 32)) <= 1536
  assign placed_words  = 10'(held_words) + 10'(literal_words);
  assign placed_demand = 15'(seq_count) + {3'd0, placed_words, 2'd0} + {4'd0, placed_words, 1'b0};

  always_ff @(posedge gated_clk) begin
    fits_q <= placed_demand <= 15'd1536;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_base_q <= 8'd0;
    end else if ((state == SETUP) && (setup_count_q == 2'd0) && place_found) begin
      decode_base_q <= (held_q == 2'd0) ? 8'd0 : held_low - literal_words;
    end
  end

  assign decode_base = decode_base_q;

  // ---------------------------------------------------------------------------
  // Page sequencing
  // ---------------------------------------------------------------------------

  assign start_decode = (state == LOADED) && (held_q != 2'd2) && !loaded_error_q;
  assign page_fails   = ((state == LOADED) && (held_q != 2'd2) && loaded_error_q) || ((state == DECODE) && decode_error);
  assign page_ends    = page_fails || ((state == DECODE) && decode_finished);
  assign front_sent   = (held_q != 2'd0) && output_sent;
  assign place_found  = (held_q == 2'd0) || fits_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= EMPTY;
      loaded_error_q <= 1'b0;
      setup_count_q  <= 2'd0;
      decode_start_q <= 1'b0;
      decoding_q     <= 1'b0;
    end else begin
      decode_start_q <= 1'b0;
      case (state)
        EMPTY: begin
          if (write_here && (wr_kind == KIND_DESCRIPTOR)) begin
            state <= LOADING;
          end
        end
        LOADING: begin
          if (write_here && (wr_kind == KIND_END)) begin
            state          <= LOADED;
            loaded_error_q <= wr_error;
          end
        end
        LOADED: begin
          if (page_ends) begin
            state <= EMPTY;
          end else if (start_decode) begin
            state         <= SETUP;
            setup_count_q <= 2'(SETUP_CYCLES - 1);
          end
        end
        SETUP: begin
          if (setup_count_q != 2'd0) begin
            setup_count_q <= setup_count_q - 2'd1;
          end else if (place_found) begin
            state          <= DECODE;
            decode_start_q <= 1'b1;
            decoding_q     <= 1'b1;
          end
        end
        DECODE: begin
          if (page_ends) begin
            state      <= EMPTY;
            decoding_q <= 1'b0;
          end
        end
        default: begin
          state <= EMPTY;
        end
      endcase
    end
  end

  // Decoded pages held for the drain and the guard against late tokens of the last page
  always_ff @(posedge clk) begin
    if (rst) begin
      held_q  <= 2'd0;
      guard_q <= '0;
    end else begin
      held_q <= held_q + 2'(page_ends) - 2'(front_sent);
      if (front_sent) begin
        guard_q <= GUARD_WIDTH'(GUARD_CYCLES);
      end else if (guard_q != '0) begin
        guard_q <= guard_q - 1'b1;
      end
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (rst) begin
      free_q           <= 1'b1;
      done_pulse_q     <= 1'b0;
      done_error_q     <= 1'b0;
      done_lit_count_q <= 13'd0;
      done_seq_count_q <= 13'd0;
    end else begin
      free_q           <= ((state == EMPTY) && !(write_here && (wr_kind == KIND_DESCRIPTOR))) || page_ends;
      done_pulse_q     <= page_ends;
      done_error_q     <= page_ends && page_fails;
      done_lit_count_q <= (page_ends && !page_fails) ? lit_count : 13'd0;
      done_seq_count_q <= (page_ends && !page_fails) ? seq_count : 13'd0;
    end
  end

  assign free           = free_q;
  assign busy           = (state != EMPTY) || (held_q != 2'd0);
  assign done_pulse     = done_pulse_q;
  assign done_error     = done_error_q;
  assign done_lit_count = done_lit_count_q;
  assign done_seq_count = done_seq_count_q;
  assign decoding       = decoding_q;
  assign decode_start   = decode_start_q;
  assign page_end       = page_ends;
  assign page_end_error = page_fails;
  assign page_active    = (held_q != 2'd0) && (guard_q == '0);

endmodule
