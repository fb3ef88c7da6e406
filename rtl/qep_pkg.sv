// Mangaia-QEP shared definitions

package qep_pkg;

  // sizing
  localparam int CELLS_PER_STAGE = 5;
  localparam int STAGES = 4;
  localparam int COLUMNS = 8;
  localparam int LANES = 8;
  localparam int PAIRS = 4;
  localparam int CREDITS = 64;

  // configuration space: 16-bit words, one flat vector of CFG_WORDS words
  localparam int CFG_WORDS = 160;
  localparam int CFG_BITS = CFG_WORDS * 16;

  // word addresses
  localparam logic [7:0] ADDR_STATUS = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_PREDICATE = 8'h02;
  localparam logic [7:0] ADDR_OUT_LANE = 8'h08;
  localparam logic [7:0] ADDR_LANE_SOURCE = 8'h10;
  localparam logic [7:0] ADDR_PAIR_DELAY = 8'h18;
  localparam logic [7:0] ADDR_CELL = 8'h20;

  // ring frame opcodes
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_APPLY = 4'h3;
  localparam logic [3:0] OP_REPLY = 4'h4;

  // ring-to-core command kinds
  localparam logic [1:0] CMD_WRITE = 2'd0;
  localparam logic [1:0] CMD_READ = 2'd1;
  localparam logic [1:0] CMD_APPLY = 2'd2;

  // ALU operations
  localparam logic [3:0] ALU_PASS = 4'd0;
  localparam logic [3:0] ALU_ADD = 4'd1;
  localparam logic [3:0] ALU_SUB = 4'd2;
  localparam logic [3:0] ALU_AND = 4'd3;
  localparam logic [3:0] ALU_OR = 4'd4;
  localparam logic [3:0] ALU_XOR = 4'd5;
  localparam logic [3:0] ALU_EQ = 4'd6;
  localparam logic [3:0] ALU_NE = 4'd7;
  localparam logic [3:0] ALU_LT = 4'd8;
  localparam logic [3:0] ALU_LE = 4'd9;
  localparam logic [3:0] ALU_GT = 4'd10;
  localparam logic [3:0] ALU_GE = 4'd11;
  localparam logic [3:0] ALU_MIN = 4'd12;
  localparam logic [3:0] ALU_MAX = 4'd13;

  // cell types
  localparam int CELL_ALU = 0;
  localparam int CELL_MUL = 1;
  localparam int CELL_TABLE = 2;

  // stage is 1 to 4, index is 0 to cells - 1
  function automatic int cell_type(int stage, int index, int cells);
    if (index == 0 && (stage == 1 || stage == 2))
      return CELL_MUL;
    if (index == cells - 1 && stage >= 2)
      return CELL_TABLE;
    if (index == cells - 2 && stage == 4)
      return CELL_TABLE;
    return CELL_ALU;
  endfunction

  function automatic int cell_word_address(int stage, int index, int word);
    return 32 * stage + 4 * index + word;
  endfunction

  // bits that a word implements; the rest read 0 and ignore writes
  function automatic logic [15:0] cell_word_mask(int stage, int index, int word, int cells);
    int kind;
    kind = cell_type(stage, index, cells);
    case (word)
      0: begin
        if (kind == CELL_TABLE)
          return 16'hffff;
        if (stage == 1)
          return 16'h0077;
        return 16'h00ff;
      end
      1: begin
        if (kind == CELL_TABLE)
          return 16'hffff;
        if (kind == CELL_ALU)
          return 16'h003f;
        return 16'h0000;
      end
      default: begin
        if (kind == CELL_ALU)
          return 16'hffff;
        return 16'h0000;
      end
    endcase
  endfunction

  function automatic logic [15:0] word_mask(int address, int cells);
    int offset;
    int stage;
    int index;
    if (address == int'(ADDR_PREDICATE))
      return 16'h003f;
    if (address >= int'(ADDR_OUT_LANE) && address < int'(ADDR_OUT_LANE) + LANES)
      return 16'h000f;
    if (address >= int'(ADDR_LANE_SOURCE) && address < int'(ADDR_LANE_SOURCE) + LANES)
      return 16'h001f;
    if (address >= int'(ADDR_PAIR_DELAY) && address < int'(ADDR_PAIR_DELAY) + PAIRS)
      return 16'h001f;
    if (address >= int'(ADDR_CELL) && address < int'(ADDR_CELL) + 32 * STAGES) begin
      offset = address - int'(ADDR_CELL);
      stage = offset / 32 + 1;
      index = (offset % 32) / 4;
      if (index < cells)
        return cell_word_mask(stage, index, offset % 4, cells);
    end
    return 16'h0000;
  endfunction

endpackage
