// Delay channels

module qep_dchan
  import qep_pkg::*;
#(
  parameter int CELLS = CELLS_PER_STAGE
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [CFG_BITS-1:0] cfg,
  input  logic [255:0]        row_data,
  input  logic [32*CELLS-1:0] stage1_out,
  input  logic [32*CELLS-1:0] stage2_out,
  input  logic [32*CELLS-1:0] stage3_out,
  output logic [255:0]        taps
);

  logic [31:0] sources [32];
  logic [4:0]  lane_source [LANES];
  logic [4:0]  pair_delay [PAIRS];
  logic [31:0] lane_data [LANES];
  logic        writing;
  logic [5:0]  write_address;
  logic [5:0]  read_address [PAIRS];
  logic [63:0] read_data [PAIRS];
  logic [63:0] tap_data [PAIRS];

  // configuration fields
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_source[lane] = cfg[16*(int'(ADDR_LANE_SOURCE)+lane) +: 5];
    for (int pair = 0; pair < PAIRS; pair++)
      pair_delay[pair] = cfg[16*(int'(ADDR_PAIR_DELAY)+pair) +: 5];
  end

  // source codes
  always_comb begin
    for (int code = 0; code < 32; code++)
      sources[code] = '0;
    for (int column = 0; column < COLUMNS; column++)
      sources[column] = row_data[32*column +: 32];
    for (int index = 0; index < CELLS; index++) begin
      sources[8+index] = stage1_out[32*index +: 32];
      sources[16+index] = stage2_out[32*index +: 32];
      sources[24+index] = stage3_out[32*index +: 32];
    end
  end

  // Hold each lane inverted and invert it again at the macro, because the
  // kit's flop has only an inverted output.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      lane_data[lane] <= ~sources[lane_source[lane]];
  end

  // write pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
      write_address <= '0;
    end else begin
      writing <= 1'b1;
      write_address <= write_address + 6'd1;
    end
  end

  // Load the read address from the current write address, so that at the
  // read edge it is 1 + d entries behind the write address of that edge.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++)
      read_address[pair] <= write_address - {1'b0, pair_delay[pair]};
  end

  // one macro for each pair of lanes
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    qep_rf_64x64 u_lanes (
      .clk           (clk),
      .write         (writing),
      .write_address (write_address),
      .write_data    (~{lane_data[2*pair+1], lane_data[2*pair]}),
      .read          (1'b1),
      .read_address  (read_address[pair]),
      .read_data     (read_data[pair])
    );
  end

  // tap registers
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++)
      tap_data[pair] <= read_data[pair];
  end

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++)
      taps[64*pair +: 64] = tap_data[pair];
  end

endmodule
