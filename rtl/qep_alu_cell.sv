// ALU cell

module qep_alu_cell
  import qep_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  // valid bit of the row entering each register group, operand registers first
  input  logic [3:0]  valid,
  input  logic [3:0]  operation,
  input  logic        is_signed,
  input  logic        use_constant,
  input  logic [31:0] constant,
  input  logic [31:0] source_a,
  input  logic [31:0] source_b,
  output logic [31:0] result
);

  logic [3:0]  group_clk;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] b;
  logic        subtract;
  logic [32:0] wide_a;
  logic [32:0] wide_b;
  logic [32:0] sum;
  logic        less;
  logic        equal;
  logic [31:0] first_next;
  logic [31:0] first;
  logic [31:0] second;
  logic        less_flag;
  logic        equal_flag;
  logic [31:0] select_next;
  logic [31:0] select_value;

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

  // select operand B
  assign b = use_constant ? constant : operand_b;

  // One 33-bit adder serves add, subtract and the ordered comparisons. Each
  // operand is extended by its sign bit or by zero, so bit 32 of A - B is the
  // borrow of the signed or the unsigned comparison.
  assign subtract = operation != ALU_ADD;
  assign wide_a = {is_signed & operand_a[31], operand_a};
  assign wide_b = {is_signed & b[31], b} ^ {33{subtract}};
  assign sum = wide_a + wide_b + {32'b0, subtract};
  assign less = sum[32];
  assign equal = operand_a == b;

  // Take the sum or the bitwise result in the first cycle, and keep B and
  // both flags beside it. Min, max and the comparisons are chosen in the
  // second cycle, which keeps the adder carry and the configuration decode
  // off one long path.
  always_comb begin
    case (operation)
      ALU_ADD,
      ALU_SUB: first_next = sum[31:0];
      ALU_AND: first_next = operand_a & b;
      ALU_OR: first_next = operand_a | b;
      ALU_XOR: first_next = operand_a ^ b;
      default: first_next = operand_a;
    endcase
  end

  always_ff @(posedge group_clk[1]) begin
    first <= first_next;
    second <= b;
    less_flag <= less;
    equal_flag <= equal;
  end

  // choose the result
  always_comb begin
    case (operation)
      ALU_PASS,
      ALU_ADD,
      ALU_SUB,
      ALU_AND,
      ALU_OR,
      ALU_XOR: select_next = first;
      ALU_EQ: select_next = {31'b0, equal_flag};
      ALU_NE: select_next = {31'b0, !equal_flag};
      ALU_LT: select_next = {31'b0, less_flag};
      ALU_LE: select_next = {31'b0, less_flag | equal_flag};
      ALU_GT: select_next = {31'b0, !(less_flag | equal_flag)};
      ALU_GE: select_next = {31'b0, !less_flag};
      ALU_MIN: select_next = less_flag ? first : second;
      ALU_MAX: select_next = less_flag ? second : first;
      default: select_next = '0;
    endcase
  end

  always_ff @(posedge group_clk[2]) begin
    select_value <= select_next;
  end

  // The third cycle only pads the cell to its fixed latency, so the output
  // register loads from a neighbour with no logic between them.
  always_ff @(posedge group_clk[3]) begin
    result <= select_value;
  end

endmodule
