// Mangaia-QEP top level

module qep
  import qep_pkg::*;
(
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic [255:0] in_tdata,
  input  logic         in_tvalid,
  input  logic         in_tlast,
  output logic         in_tready,

  output logic [255:0] out_tdata,
  output logic         out_tvalid,
  output logic         out_tlast,
  output logic [1:0]   out_tuser,
  input  logic         out_tready,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CELLS = CELLS_PER_STAGE;

  logic core_reset;
  logic ring_reset;
  logic core_reset_in_ring;
  logic ring_reset_in_core;

  logic [CFG_BITS-1:0] active_cfg;

  logic [255:0] row_data;
  logic         row_valid;
  logic         row_last;
  logic         row_marker;
  logic         row_issue;
  logic         cbuf_idle;
  logic         framing_error;
  logic         credit_drop;
  logic         credit_beat;

  logic [32*CELLS-1:0] stage1_out;
  logic [32*CELLS-1:0] stage2_out;
  logic [32*CELLS-1:0] stage3_out;
  logic [32*CELLS-1:0] stage4_out;
  logic [255:0]        taps;

  logic [255:0] carry_data;
  logic         carry_valid;
  logic         carry_last;
  logic         carry_marker;

  logic [255:0] beat_data;
  logic         beat_write;
  logic         beat_last;
  logic [1:0]   beat_user;

  logic         command_valid;
  logic [1:0]   command_kind;
  logic [7:0]   command_address;
  logic [15:0]  command_data;
  logic         command_pop;
  logic         response_valid;
  logic [7:0]   response_address;
  logic [15:0]  response_data;
  logic         response_ready;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // reset synchronizers
  qep_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  qep_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .reset     (ring_reset)
  );

  qep_reset_sync u_core_reset_in_ring (
    .clk       (ring_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset_in_ring)
  );

  qep_reset_sync u_ring_reset_in_core (
    .clk       (core_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .reset     (ring_reset_in_core)
  );

  // column buffer and row issue
  qep_cbuf u_cbuf (
    .clk           (core_clk),
    .reset         (core_reset),
    .in_tdata      (in_tdata),
    .in_tvalid     (in_tvalid),
    .in_tlast      (in_tlast),
    .in_tready     (in_tready),
    .credit_drop   (credit_drop),
    .credit_beat   (credit_beat),
    .row_data      (row_data),
    .row_valid     (row_valid),
    .row_last      (row_last),
    .row_marker    (row_marker),
    .row_issue     (row_issue),
    .idle          (cbuf_idle),
    .framing_error (framing_error)
  );

  // operator grid
  qep_grid #(.CELLS(CELLS)) u_grid (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .cfg        (active_cfg),
    .row_data   (row_data),
    .row_valid  (row_valid),
    .taps       (taps),
    .stage1_out (stage1_out),
    .stage2_out (stage2_out),
    .stage3_out (stage3_out),
    .stage4_out (stage4_out)
  );

  // delay channels
  qep_dchan #(.CELLS(CELLS)) u_dchan (
    .clk        (core_clk),
    .reset      (core_reset),
    .cfg        (active_cfg),
    .row_data   (row_data),
    .stage1_out (stage1_out),
    .stage2_out (stage2_out),
    .stage3_out (stage3_out),
    .taps       (taps)
  );

  // row carry
  qep_rcarry u_rcarry (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .row_data     (row_data),
    .row_valid    (row_valid),
    .row_last     (row_last),
    .row_marker   (row_marker),
    .carry_data   (carry_data),
    .carry_valid  (carry_valid),
    .carry_last   (carry_last),
    .carry_marker (carry_marker)
  );

  // output crossbar and final predicate
  qep_ocbar #(.CELLS(CELLS)) u_ocbar (
    .clk          (core_clk),
    .reset        (core_reset),
    .cfg          (active_cfg),
    .carry_data   (carry_data),
    .carry_valid  (carry_valid),
    .carry_last   (carry_last),
    .carry_marker (carry_marker),
    .stage4_out   (stage4_out),
    .taps         (taps),
    .beat_data    (beat_data),
    .beat_write   (beat_write),
    .beat_last    (beat_last),
    .beat_user    (beat_user),
    .credit_drop  (credit_drop)
  );

  // output buffer and stream
  qep_obuf u_obuf (
    .clk         (core_clk),
    .reset       (core_reset),
    .beat_data   (beat_data),
    .beat_write  (beat_write),
    .beat_last   (beat_last),
    .beat_user   (beat_user),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .out_tready  (out_tready),
    .credit_beat (credit_beat)
  );

  // configuration registers
  qep_cfg #(.CELLS(CELLS)) u_cfg (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .command_valid    (command_valid),
    .command_kind     (command_kind),
    .command_address  (command_address),
    .command_data     (command_data),
    .command_pop      (command_pop),
    .response_valid   (response_valid),
    .response_address (response_address),
    .response_data    (response_data),
    .response_ready   (response_ready),
    .cbuf_idle        (cbuf_idle),
    .row_issue        (row_issue),
    .framing_error    (framing_error),
    .active_cfg       (active_cfg)
  );

  // configuration ring node and ring-to-core FIFO
  qep_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .core_reset_in_ring (core_reset_in_ring),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .ring_reset_in_core (ring_reset_in_core),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .command_valid      (command_valid),
    .command_kind       (command_kind),
    .command_address    (command_address),
    .command_data       (command_data),
    .command_pop        (command_pop),
    .response_valid     (response_valid),
    .response_address   (response_address),
    .response_data      (response_data),
    .response_ready     (response_ready)
  );

endmodule
