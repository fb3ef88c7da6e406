// Output crossbar and final predicate

module qep_ocbar
  import qep_pkg::*;
#(
  parameter int CELLS = CELLS_PER_STAGE
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [CFG_BITS-1:0] cfg,
  input  logic [255:0]        carry_data,
  input  logic                carry_valid,
  input  logic                carry_last,
  input  logic                carry_marker,
  input  logic [32*CELLS-1:0] stage4_out,
  input  logic [255:0]        taps,
  output logic [255:0]        beat_data,
  output logic                beat_write,
  output logic                beat_last,
  output logic [1:0]          beat_user,
  output logic                credit_drop
);

  logic [31:0]  candidates [LANES][16];
  logic [3:0]   lane_source [LANES];
  logic [255:0] lanes;
  logic [5:0]   predicate_word;
  logic [15:0]  predicate_bits;
  logic         predicate;
  logic         keep;

  // lane source codes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_source[lane] = cfg[16*(int'(ADDR_OUT_LANE)+lane) +: 4];
      for (int code = 0; code < 16; code++)
        candidates[lane][code] = '0;
      candidates[lane][0] = carry_data[32*lane +: 32];
      for (int index = 0; index < CELLS; index++)
        candidates[lane][1+index] = stage4_out[32*index +: 32];
      for (int tap = 0; tap < LANES; tap++)
        candidates[lane][8+tap] = taps[32*tap +: 32];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lanes[32*lane +: 32] = candidates[lane][lane_source[lane]];
  end

  // predicate source codes
  assign predicate_word = cfg[16*int'(ADDR_PREDICATE) +: 6];

  always_comb begin
    predicate_bits = '0;
    for (int index = 0; index < CELLS; index++)
      predicate_bits[index] = stage4_out[32*index];
    for (int tap = 0; tap < LANES; tap++)
      predicate_bits[8+tap] = taps[32*tap];
  end

  assign predicate = predicate_bits[predicate_word[3:0]];
  assign keep = !predicate_word[4] || (predicate ^ predicate_word[5]);

  // beat flags and credit return
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_write <= 1'b0;
      beat_last <= 1'b0;
      beat_user <= 2'b00;
      credit_drop <= 1'b0;
    end else begin
      beat_write <= (carry_valid && (keep || carry_last)) || carry_marker;
      beat_last <= carry_last;
      beat_user <= carry_marker ? 2'b10 : {1'b0, carry_valid && keep};
      credit_drop <= carry_valid && !keep && !carry_last;
    end
  end

  // Load for rows and markers only. Clear the data of a marker and of a
  // dropped row, because a dropped row 255 writes a marker beat of zeros.
  always_ff @(posedge clk) begin
    if (carry_valid || carry_marker)
      beat_data <= (carry_valid && keep) ? lanes : '0;
  end

endmodule
