// Count wrap flags, formal wrapper

module wrap_flags_proof
  import qep_pkg::*;
(
  input logic        clk,
  input logic        reset,
  input logic        clear,
  input logic        row_taken,
  input logic        row_written,
  input logic        row_written_kept,
  input logic        read_valid,
  input logic [7:0]  read_address,
  input logic [15:0] released_data
);

  logic [15:0] response_data;

  qep_row_counts dut (
    .clk,
    .reset,
    .clear,
    .row_taken,
    .row_written,
    .row_written_kept,
    .read_valid,
    .read_address,
    .released_data,
    .response_data
  );

  // The wrapper's own guard is the only register with a start value. Every
  // register of the unit starts free, so a wrap is one edge from the start.
  logic past_valid = 1'b0;

  always_ff @(posedge clk)
    past_valid <= 1'b1;

  // unit state under test
  logic [31:0] issued_count;
  logic [31:0] kept_count;
  logic        issued_advance;
  logic        kept_advance;
  logic        issued_wrapped;
  logic        kept_wrapped;

  assign issued_count = dut.issued_count;
  assign kept_count = dut.kept_count;
  assign issued_advance = row_taken;
  assign kept_advance = dut.row_kept;
  assign issued_wrapped = dut.issued_wrapped;
  assign kept_wrapped = dut.kept_wrapped;

  // edge rules of the flags
  always_ff @(posedge clk) begin
    if (past_valid) begin
      issued_set_at_wrap: assert ($past(!clear && issued_advance && issued_count == 32'hFFFF_FFFF)
        -> issued_wrapped && issued_count == '0);
      kept_set_at_wrap: assert ($past(!clear && kept_advance && kept_count == 32'hFFFF_FFFF)
        -> kept_wrapped && kept_count == '0);

      issued_clear: assert ($past(clear) -> !issued_wrapped);
      kept_clear: assert ($past(clear) -> !kept_wrapped);

      issued_clear_wins: assert ($past(clear && issued_advance && issued_count == 32'hFFFF_FFFF)
        -> !issued_wrapped && issued_count == '0);
      kept_clear_wins: assert ($past(clear && kept_advance && kept_count == 32'hFFFF_FFFF)
        -> !kept_wrapped && kept_count == '0);

      issued_holds: assert ($past(!clear && !(issued_advance && issued_count == 32'hFFFF_FFFF))
        -> issued_wrapped == $past(issued_wrapped));
      kept_holds: assert ($past(!clear && !(kept_advance && kept_count == 32'hFFFF_FFFF))
        -> kept_wrapped == $past(kept_wrapped));

      // The metal change builds this next state from bit 31 of the count
      // and of its next value, so it is proved in that form as well.
      issued_next_form: assert (issued_wrapped
        == (!$past(clear) && ($past(issued_wrapped) || ($past(issued_count[31]) && !issued_count[31]))));
      kept_next_form: assert (kept_wrapped
        == (!$past(clear) && ($past(kept_wrapped) || ($past(kept_count[31]) && !kept_count[31]))));
    end
  end

  // reachable cases of the rules
  always_ff @(posedge clk) begin
    if (past_valid) begin
      issued_wrap_reached: cover ($past(!clear && issued_advance && issued_count == 32'hFFFF_FFFF));
      kept_wrap_reached: cover ($past(!clear && kept_advance && kept_count == 32'hFFFF_FFFF));
      issued_clear_meets_wrap: cover ($past(clear && issued_advance && issued_count == 32'hFFFF_FFFF)
        && $past(issued_wrapped));
      kept_clear_meets_wrap: cover ($past(clear && kept_advance && kept_count == 32'hFFFF_FFFF)
        && $past(kept_wrapped));
      flags_read_after_wrap: cover (read_address == ADDR_STATUS && released_data[5:4] == 2'b00
        && issued_wrapped && kept_wrapped && !$past(issued_wrapped) && !$past(kept_wrapped));
    end
  end

  // count words as ECO 1 reads them
  logic [15:0] counts_word;

  always_comb begin
    case (read_address)
      ADDR_ROWS_ISSUED: counts_word = issued_count[15:0];
      ADDR_ROWS_ISSUED_HIGH: counts_word = dut.issued_high;
      ADDR_ROWS_KEPT: counts_word = kept_count[15:0];
      default: counts_word = dut.kept_high;
    endcase
  end

  // read rules, from the flags as they stand before the read's edge
  always_comb begin
    if (read_address == ADDR_STATUS) begin
      status_issued_bit: assert (response_data[4] == (released_data[4] || issued_wrapped));
      status_kept_bit: assert (response_data[5] == (released_data[5] || kept_wrapped));
      status_other_bits: assert ({response_data[15:6], response_data[3:0]}
        == {released_data[15:6], released_data[3:0]});
    end

    if (read_address[7:2] == ADDR_ROWS_ISSUED[7:2])
      counts_words_unchanged: assert (response_data == counts_word);
    else if (read_address != ADDR_STATUS)
      other_words_released: assert (response_data == released_data);
  end

endmodule
