// Operator grid

module qep_grid
  import qep_pkg::*;
#(
  parameter int CELLS = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  // only the cell words are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_BITS-1:0] cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]        row_data,
  input  logic                row_valid,
  input  logic [255:0]        taps,
  output logic [32*CELLS-1:0] stage1_out,
  output logic [32*CELLS-1:0] stage2_out,
  output logic [32*CELLS-1:0] stage3_out,
  output logic [32*CELLS-1:0] stage4_out
);

  logic [17:3] valid_pipe;
  logic [17:2] valid;
  logic [STAGES:1][15:0][31:0] choice;
  logic [STAGES:1][CELLS-1:0][31:0] cell_out;

  // Carry the valid bit of each row down the grid. Bit c belongs to the row
  // whose registers load at the end of cycle c, and it enables the register
  // groups that load at the end of cycle c + 1.
  always_ff @(posedge clk) begin
    if (reset)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[16:3], row_valid};
  end

  assign valid = {valid_pipe, row_valid};

  // offer the columns to stage 1
  for (genvar k = 0; k < 16; k++) begin : column_choice
    if (k < COLUMNS) begin : column
      assign choice[1][k] = row_data[32*k +: 32];
    end else begin : none
      assign choice[1][k] = '0;
    end
  end

  // offer the previous stage and the taps to later stages
  for (genvar s = 2; s <= STAGES; s++) begin : stage_choice
    for (genvar k = 0; k < 16; k++) begin : code
      if (k < CELLS) begin : previous
        assign choice[s][k] = cell_out[s-1][k];
      end else if (k >= 8) begin : tap
        assign choice[s][k] = taps[32*(k-8) +: 32];
      end else begin : none
        assign choice[s][k] = '0;
      end
    end
  end

  // place the cells by type
  for (genvar s = 1; s <= STAGES; s++) begin : stage
    for (genvar j = 0; j < CELLS; j++) begin : slot
      localparam int KIND = cell_type(s, j, CELLS);
      localparam int SOURCES = 16 * cell_word_address(s, j, 0);
      localparam int CONTROL = 16 * cell_word_address(s, j, 1);
      localparam int CONSTANT = 16 * cell_word_address(s, j, 2);
      localparam logic [3:0] CODE_MASK = (s == 1) ? 4'h7 : 4'hf;

      logic [3:0] code_a;
      logic [3:0] code_b;

      // stage 1 has only bits 2:0 of each source field
      assign code_a = cfg[SOURCES +: 4] & CODE_MASK;
      assign code_b = cfg[SOURCES + 4 +: 4] & CODE_MASK;

      if (KIND == CELL_MUL) begin : mul
        qep_mul_cell u_cell (
          .clk      (clk),
          .scan_en  (scan_en),
          .valid    (valid[4*s+1 -: 4]),
          .source_a (choice[s][code_a]),
          .source_b (choice[s][code_b]),
          .result   (cell_out[s][j])
        );
      end else if (KIND == CELL_TABLE) begin : predicate
        logic [3:0] code_c;
        logic [3:0] code_d;
        logic       result;

        assign code_c = cfg[SOURCES + 8 +: 4] & CODE_MASK;
        assign code_d = cfg[SOURCES + 12 +: 4] & CODE_MASK;

        qep_table_cell u_cell (
          .clk         (clk),
          .scan_en     (scan_en),
          .valid       (valid[4*s+1 -: 4]),
          .truth_table (cfg[CONTROL +: 16]),
          .source_a    (choice[s][code_a][0]),
          .source_b    (choice[s][code_b][0]),
          .source_c    (choice[s][code_c][0]),
          .source_d    (choice[s][code_d][0]),
          .result      (result)
        );

        assign cell_out[s][j] = {31'b0, result};
      end else begin : alu
        qep_alu_cell u_cell (
          .clk          (clk),
          .scan_en      (scan_en),
          .valid        (valid[4*s+1 -: 4]),
          .operation    (cfg[CONTROL +: 4]),
          .is_signed    (cfg[CONTROL + 4]),
          .use_constant (cfg[CONTROL + 5]),
          .constant     (cfg[CONSTANT +: 32]),
          .source_a     (choice[s][code_a]),
          .source_b     (choice[s][code_b]),
          .result       (cell_out[s][j])
        );
      end
    end
  end

  // drive the stage outputs
  assign stage1_out = cell_out[1];
  assign stage2_out = cell_out[2];
  assign stage3_out = cell_out[3];
  assign stage4_out = cell_out[4];

endmodule
