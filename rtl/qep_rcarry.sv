// Row carry

module qep_rcarry (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [255:0] row_data,
  input  logic         row_valid,
  input  logic         row_last,
  input  logic         row_marker,
  output logic [255:0] carry_data,
  output logic         carry_valid,
  output logic         carry_last,
  output logic         carry_marker
);

  // cycles 3 to 18
  localparam int DEPTH = 16;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] last;
  logic [DEPTH-1:0] marker;

  // flags
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      last <= '0;
      marker <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], row_valid};
      last <= {last[DEPTH-2:0], row_last};
      marker <= {marker[DEPTH-2:0], row_marker};
    end
  end

  // data stages, each gated by the valid bit of the row entering it
  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_stage
    logic         enable;
    logic [255:0] previous;
    logic         gated_clk;
    logic [255:0] data;

    if (stage == 0) begin : g_head
      assign enable = row_valid;
      assign previous = row_data;
    end else begin : g_body
      assign enable = valid[stage-1];
      assign previous = g_stage[stage-1].data;
    end

    qep_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Store the complement in every stage, because the kit's flop has only an
    // inverted output. After an even number of stages the row is true again.
    always_ff @(posedge gated_clk)
      data <= ~previous;
  end

  assign carry_data = g_stage[DEPTH-1].data;
  assign carry_valid = valid[DEPTH-1];
  assign carry_last = last[DEPTH-1];
  assign carry_marker = marker[DEPTH-1];

endmodule
