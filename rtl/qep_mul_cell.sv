// Saturating multiplier cell

module qep_mul_cell (
  input  logic        clk,
  input  logic        scan_en,
  // valid bit of the row entering each register group, operand registers first
  input  logic [3:0]  valid,
  input  logic [31:0] source_a,
  input  logic [31:0] source_b,
  output logic [31:0] result
);

  logic [3:0]            group_clk;
  logic [31:0]           operand_a;
  logic [31:0]           operand_b;
  logic [1:0][24:0]      half;
  logic [3:0][24:0]      slice;
  logic [1:0][3:0][23:0] part_next;
  logic [1:0][3:0][23:0] part;
  logic [1:0][3:0][63:0] term;
  logic [63:0]           product_next;
  logic [63:0]           product;
  logic                  overflow;
  logic [31:0]           result_next;

  // gate each register group
  for (genvar g = 0; g < 4; g++) begin : gate
    qep_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  // capture the operands
  always_ff @(posedge group_clk[0]) begin
    operand_a <= source_a;
    operand_b <= source_b;
  end

  // Split A into two halves and B into four bytes. Only the top half and the
  // top byte are signed. Every piece is extended to 25 bits so that each
  // product is a signed multiply whose copied bits synthesis folds away.
  assign half[0] = {9'b0, operand_a[15:0]};
  assign half[1] = {{9{operand_a[31]}}, operand_a[31:16]};
  assign slice[0] = {17'b0, operand_b[7:0]};
  assign slice[1] = {17'b0, operand_b[15:8]};
  assign slice[2] = {17'b0, operand_b[23:16]};
  assign slice[3] = {{17{operand_b[31]}}, operand_b[31:24]};

  // Form eight 16x8 partial products in the first cycle. Each fits in 24
  // bits, unsigned where both pieces are low ones and signed otherwise.
  for (genvar h = 0; h < 2; h++) begin : row
    for (genvar k = 0; k < 4; k++) begin : column
      localparam bit SIGNED = h == 1 || k == 3;
      localparam int SHIFT = 16 * h + 8 * k;

      assign part_next[h][k] = 24'($signed(half[h]) * $signed(slice[k]));
      assign term[h][k] = {{40{SIGNED & part[h][k][23]}}, part[h][k]} << SHIFT;
    end
  end

  always_ff @(posedge group_clk[1]) begin
    part <= part_next;
  end

  // sum the shifted parts
  always_comb begin
    product_next = '0;
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        product_next = product_next + term[h][k];
      end
    end
  end

  always_ff @(posedge group_clk[2]) begin
    product <= product_next;
  end

  // saturate to 32 bits
  assign overflow = product[63:31] != {33{product[63]}};
  assign result_next = overflow ? {product[63], {31{!product[63]}}} : product[31:0];

  always_ff @(posedge group_clk[3]) begin
    result <= result_next;
  end

endmodule
