// ----------------------------------------------------------------------------
// edec.sv    Entropy decoder top level
// ----------------------------------------------------------------------------

module edec #(
  parameter int LANES       = 3,
  parameter int SCAN_CHAINS = 23
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic [255:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  output logic [255:0]           m_lit_tdata,
  output logic [31:0]            m_lit_tkeep,
  output logic                   m_lit_tlast,
  output logic                   m_lit_tuser,
  output logic                   m_lit_tvalid,
  input  logic                   m_lit_tready,

  output logic [127:0]           m_seq_tdata,
  output logic [2:0]             m_seq_tkeep,
  output logic                   m_seq_tlast,
  output logic                   m_seq_tuser,
  output logic                   m_seq_tvalid,
  input  logic                   m_seq_tready,

  input  logic                   ring_in_valid,
  input  logic [47:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [47:0]            ring_out_data,

  output logic [LANES-1:0]       lane_done,

  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan inputs are connected when the chains are stitched in the layout flow
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst;
  logic ring_rst;

  edec_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  edec_reset_sync ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out   (ring_rst)
  );

  // --------------------------------------------------------------------------
  // Distributor
  // --------------------------------------------------------------------------

  logic                    tready;
  logic [LANES-1:0]        lane_enable;
  logic [LANES-1:0]        lane_free;
  logic                    order_ready;
  logic                    order_push;
  logic [1:0]              order_lane;
  logic [LANES-1:0]        wr_valid;
  logic [LANES-1:0][1:0]   wr_lane;
  logic [LANES-1:0][1:0]   wr_kind;
  logic [LANES-1:0][7:0]   wr_index;
  logic [LANES-1:0][255:0] wr_data;
  logic [LANES-1:0]        wr_error;

  edec_distributor #(.LANES(LANES)) distributor (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .s_tdata     (s_axis_tdata),
    .s_tvalid    (s_axis_tvalid),
    .s_tlast     (s_axis_tlast),
    .s_tready    (tready),
    .lane_enable (lane_enable),
    .lane_free   (lane_free),
    .order_ready (order_ready),
    .order_push  (order_push),
    .order_lane  (order_lane),
    .wr_valid    (wr_valid),
    .wr_lane     (wr_lane),
    .wr_kind     (wr_kind),
    .wr_index    (wr_index),
    .wr_data     (wr_data),
    .wr_error    (wr_error)
  );

  assign s_axis_tready = tready & !core_rst;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]        done_pulse;
  logic [LANES-1:0]        done_error;
  logic [LANES-1:0][12:0]  done_lit_count;
  logic [LANES-1:0][12:0]  done_seq_count;
  logic [LANES-1:0]        busy;
  logic [LANES-1:0]        drain_ready;
  logic [LANES-1:0]        tok_valid;
  logic [LANES-1:0]        tok_stream;
  logic [LANES-1:0][1:0]   tok_head;
  logic [LANES-1:0]        out_valid;
  logic [LANES-1:0]        out_stream;
  logic [LANES-1:0]        out_void;
  logic [LANES-1:0]        out_last;
  logic [LANES-1:0]        out_error;
  logic [LANES-1:0][31:0]  out_keep;
  logic [LANES-1:0][255:0] out_data;

  for (genvar k = 0; k < LANES; k++) begin : lane
    edec_lane #(.LANE(k), .LANES(LANES)) decoder (
      .clk            (core_clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .wr_valid       (wr_valid[k]),
      .wr_lane        (wr_lane[k]),
      .wr_kind        (wr_kind[k]),
      .wr_index       (wr_index[k]),
      .wr_data        (wr_data[k]),
      .wr_error       (wr_error[k]),
      .free           (lane_free[k]),
      .done_pulse     (done_pulse[k]),
      .done_error     (done_error[k]),
      .done_lit_count (done_lit_count[k]),
      .done_seq_count (done_seq_count[k]),
      .busy           (busy[k]),
      .drain_ready    (drain_ready[k]),
      .tok_valid      (tok_valid[k]),
      .tok_stream     (tok_stream[k]),
      .tok_head       (tok_head[k]),
      .out_valid      (out_valid[k]),
      .out_stream     (out_stream[k]),
      .out_void       (out_void[k]),
      .out_last       (out_last[k]),
      .out_error      (out_error[k]),
      .out_keep       (out_keep[k]),
      .out_data       (out_data[k])
    );
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  logic lit_valid;
  logic seq_valid;

  edec_drain #(.LANES(LANES)) drain (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .order_push   (order_push),
    .order_lane   (order_lane),
    .order_ready  (order_ready),
    .drain_ready  (drain_ready),
    .tok_valid    (tok_valid),
    .tok_stream   (tok_stream),
    .tok_head     (tok_head),
    .out_valid    (out_valid),
    .out_stream   (out_stream),
    .out_void     (out_void),
    .out_last     (out_last),
    .out_error    (out_error),
    .out_keep     (out_keep),
    .out_data     (out_data),
    .m_lit_tdata  (m_lit_tdata),
    .m_lit_tkeep  (m_lit_tkeep),
    .m_lit_tlast  (m_lit_tlast),
    .m_lit_tuser  (m_lit_tuser),
    .m_lit_tvalid (lit_valid),
    .m_lit_tready (m_lit_tready),
    .m_seq_tdata  (m_seq_tdata),
    .m_seq_tkeep  (m_seq_tkeep),
    .m_seq_tlast  (m_seq_tlast),
    .m_seq_tuser  (m_seq_tuser),
    .m_seq_tvalid (seq_valid),
    .m_seq_tready (m_seq_tready)
  );

  assign m_lit_tvalid = lit_valid & !core_rst;
  assign m_seq_tvalid = seq_valid & !core_rst;

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  logic ring_valid;

  edec_ring_node #(.LANES(LANES)) ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .done_pulse     (done_pulse),
    .done_error     (done_error),
    .done_lit_count (done_lit_count),
    .done_seq_count (done_seq_count),
    .busy           (busy),
    .lane_enable    (lane_enable)
  );

  assign ring_out_valid = ring_valid & !ring_rst;

  // --------------------------------------------------------------------------
  // Lane done flags
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_done <= '0;
    end else begin
      lane_done <= done_pulse;
    end
  end

  assign scan_out = '0;

endmodule
