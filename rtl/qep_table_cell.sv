// Predicate table cell

module qep_table_cell (
  input  logic        clk,
  input  logic        scan_en,
  // valid bit of the row entering each register group, operand registers first
  input  logic [3:0]  valid,
  input  logic [15:0] truth_table,
  input  logic        source_a,
  input  logic        source_b,
  input  logic        source_c,
  input  logic        source_d,
  output logic        result
);

  logic [3:0] group_clk;
  logic [3:0] index;
  logic       table_value;
  logic       pad_value;

  // gate each register group
  for (genvar g = 0; g < 4; g++) begin : gate
    qep_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  // capture bit 0 of each source
  always_ff @(posedge group_clk[0]) begin
    index <= {source_d, source_c, source_b, source_a};
  end

  // look up the table, then pad to three cycles
  always_ff @(posedge group_clk[1]) begin
    table_value <= truth_table[index];
  end

  always_ff @(posedge group_clk[2]) begin
    pad_value <= table_value;
  end

  // load the output register
  always_ff @(posedge group_clk[3]) begin
    result <= pad_value;
  end

endmodule
