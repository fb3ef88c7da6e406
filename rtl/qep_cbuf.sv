// Column buffer

module qep_cbuf
  import qep_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic [255:0] in_tdata,
  input  logic         in_tvalid,
  input  logic         in_tlast,
  output logic         in_tready,

  input  logic         credit_drop,
  input  logic         credit_beat,

  output logic [255:0] row_data,
  output logic         row_valid,
  output logic         row_last,
  output logic         row_marker,
  output logic         row_issue,
  output logic         idle,
  output logic         framing_error
);

  localparam int SETS = 2;
  localparam int BANKS = COLUMNS;

  // register the beat at the pins
  logic [LANES-1:0][31:0] input_data;
  logic                   input_valid;
  logic                   input_last;

  always_ff @(posedge clk) begin
    input_data <= in_tdata;
    input_last <= in_tlast;
  end

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= in_tvalid && in_tready;
  end

  // hold beats that wait for a set
  logic [1:0][LANES-1:0][31:0] skid_data;
  logic [1:0]                  skid_last;
  logic [1:0]                  skid_full;
  logic [1:0]                  skid_full_next;
  logic                        skid_read;
  logic                        skid_write;

  // pick the oldest waiting beat
  logic                   head_valid;
  logic                   head_last;
  logic [LANES-1:0]       select_input;
  logic [LANES-1:0][1:0]  select_entry;
  logic [LANES-1:0][31:0] head_data;

  assign head_valid = skid_full != 2'b00 || input_valid;
  assign head_last = skid_full != 2'b00 ? skid_last[skid_read] : input_last;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      head_data[i] = (input_data[i] & {32{select_input[i]}})
                   | (skid_data[0][i] & {32{select_entry[i][0]}})
                   | (skid_data[1][i] & {32{select_entry[i][1]}});
  end

  // track the writer
  logic [7:0]      writer_beat;
  logic [7:0]      writer_beat_next;
  logic            writer_set;
  logic            writer_dropping;
  logic [SETS-1:0] set_full;
  logic [SETS-1:0] set_marker;
  logic [SETS-1:0] set_full_next;
  logic [SETS-1:0] set_marker_next;

  // decide the writer's step
  logic writable;
  logic commit;
  logic chunk_end;
  logic complete;
  logic discard;
  logic store;
  logic push;
  logic pop;

  assign writable = !set_full[writer_set] && !set_marker[writer_set];
  assign commit = head_valid && (writer_dropping || writable);
  assign chunk_end = !writer_dropping && (head_last || writer_beat == 8'd255);
  assign complete = chunk_end && head_last && writer_beat == 8'd255;
  assign discard = chunk_end && !complete;
  assign store = commit && !writer_dropping && !discard;
  assign push = input_valid && (skid_full != 2'b00 || !commit);
  assign pop = skid_full != 2'b00 && commit;

  always_comb begin
    for (int e = 0; e < 2; e++)
      skid_full_next[e] = (skid_full[e] && !(pop && skid_read == 1'(e)))
                        || (push && skid_write == 1'(e));
  end

  // A free entry loads the input register every cycle, so that its enable
  // comes from a flop and not from the push decision. Only a push marks it
  // full.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!skid_full[e]) begin
        skid_data[e] <= input_data;
        skid_last[e] <= input_last;
      end
    end
  end

  // Keep in_tready low unless the skid can take the beat in the input
  // register and one more. A beat that starts a chunk waits until the set's
  // previous chunk has issued its last row, and two beats can arrive after
  // that is seen.
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_full <= 2'b00;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      select_input <= '1;
      select_entry <= '0;
      in_tready <= 1'b0;
    end else begin
      skid_full <= skid_full_next;
      if (push)
        skid_write <= !skid_write;
      if (pop)
        skid_read <= !skid_read;
      // copy the head select for every lane to split its load
      for (int i = 0; i < LANES; i++) begin
        select_input[i] <= skid_full_next == 2'b00;
        select_entry[i][0] <= skid_full_next[0] && (skid_read ^ pop) == 1'b0;
        select_entry[i][1] <= skid_full_next[1] && (skid_read ^ pop) == 1'b1;
      end
      in_tready <= skid_full_next == 2'b00 || (skid_full_next != 2'b11 && !in_tready);
    end
  end

  // count beats and frame chunks
  always_comb begin
    writer_beat_next = writer_beat;
    if (commit && !writer_dropping)
      writer_beat_next = chunk_end ? 8'd0 : writer_beat + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_beat <= 8'd0;
      writer_set <= 1'b0;
      writer_dropping <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      writer_beat <= writer_beat_next;
      framing_error <= commit && discard;
      if (commit) begin
        if (writer_dropping) begin
          if (head_last)
            writer_dropping <= 1'b0;
        end else if (chunk_end) begin
          writer_set <= !writer_set;
          if (!head_last)
            writer_dropping <= 1'b1;
        end
      end
    end
  end

  // track the reader
  logic       reader_set;
  logic [7:0] reader_row;
  logic [6:0] credits;
  logic       take_row;
  logic       take_marker;
  logic       take_last;

  assign take_row = set_full[reader_set] && credits != 7'd0;
  assign take_marker = set_marker[reader_set] && credits != 7'd0;
  assign take_last = take_marker || (take_row && reader_row == 8'd255);

  always_ff @(posedge clk) begin
    if (reset) begin
      reader_set <= 1'b0;
      reader_row <= 8'd0;
    end else begin
      if (take_row)
        reader_row <= reader_row + 8'd1;
      if (take_last)
        reader_set <= !reader_set;
    end
  end

  // The writer only takes a set that is neither full nor holding a marker,
  // and the reader only takes one that is, so they never act on one set.
  always_comb begin
    set_full_next = set_full;
    set_marker_next = set_marker;
    for (int s = 0; s < SETS; s++) begin
      if (commit && chunk_end && writer_set == 1'(s)) begin
        set_full_next[s] = complete;
        set_marker_next[s] = !complete;
      end else if (take_last && reader_set == 1'(s)) begin
        set_full_next[s] = 1'b0;
        set_marker_next[s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      set_full <= '0;
      set_marker <= '0;
    end else begin
      set_full <= set_full_next;
      set_marker <= set_marker_next;
    end
  end

  // count credits
  logic drop_returned;
  logic beat_returned;

  // Register the returns first, because they come from the far end of the
  // block. They still reach the count two cycles after their event.
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_returned <= 1'b0;
      beat_returned <= 1'b0;
    end else begin
      drop_returned <= credit_drop;
      beat_returned <= credit_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      credits <= 7'(CREDITS);
    else
      credits <= credits + 7'(drop_returned) + 7'(beat_returned) - 7'(take_row || take_marker);
  end

  // request the macros for the next edge
  logic [SETS-1:0]                  reading;
  logic [SETS-1:0]                  writing;
  logic [BANKS-1:0][7:0]            read_address;
  logic [SETS-1:0][BANKS-1:0]       memory_enable;
  logic [SETS-1:0][BANKS-1:0]       memory_write;
  logic [SETS-1:0][BANKS-1:0][7:0]  memory_address;
  logic [BANKS-1:0][31:0]           memory_data;
  logic [SETS-1:0][BANKS-1:0][31:0] memory_read_data;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      reading[s] = take_row && reader_set == 1'(s);
      writing[s] = store && writer_set == 1'(s);
    end
  end

  // skew the row across the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      read_address[b] = {3'(b) - reader_row[2:0], reader_row[7:3]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_enable <= '0;
      memory_write <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          memory_enable[s][b] <= reading[s] || writing[s];
          memory_write[s][b] <= writing[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int b = 0; b < BANKS; b++)
        memory_address[s][b] <= reading[s] ? read_address[b] : writer_beat;
    end
  end

  // rotate lanes by the column
  logic [BANKS-1:0][COLUMNS-1:0] write_column;
  logic [BANKS-1:0][31:0]        rotated;

  // Keep a copy of the column for every bank, so that no select flop
  // drives more than 32 bits.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset)
        write_column[b] <= 8'b1;
      else if (commit && chunk_end)
        write_column[b] <= 8'b1;
      else if (commit && !writer_dropping && writer_beat[4:0] == 5'd31)
        write_column[b] <= {write_column[b][6:0], write_column[b][7]};
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rotated[b] = '0;
      for (int c = 0; c < COLUMNS; c++)
        rotated[b] = rotated[b] | (head_data[(BANKS + b - c) % BANKS] & {32{write_column[b][c]}});
    end
  end

  always_ff @(posedge clk) begin
    memory_data <= rotated;
  end

  // place two sets of eight banks
  for (genvar s = 0; s < SETS; s++) begin : sram_set
    for (genvar b = 0; b < BANKS; b++) begin : sram_bank
      qep_sram_256x32 u_sram (
        .clk        (clk),
        .enable     (memory_enable[s][b]),
        .write      (memory_write[s][b]),
        .address    (memory_address[s][b]),
        .write_data (memory_data[b]),
        .read_data  (memory_read_data[s][b])
      );
    end
  end

  // issue rows and markers
  logic       issue_valid;
  logic       issue_marker;
  logic       issue_last;
  logic       issue_set;
  logic [2:0] issue_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_issue <= 1'b0;
      issue_valid <= 1'b0;
      issue_marker <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      row_issue <= take_row || take_marker;
      issue_valid <= take_row;
      issue_marker <= take_marker;
      issue_last <= take_last;
    end
  end

  always_ff @(posedge clk) begin
    issue_set <= reader_set;
    issue_shift <= reader_row[2:0];
  end

  // follow the read
  logic                          read_valid;
  logic                          read_marker;
  logic                          read_last;
  logic [SETS-1:0][BANKS-1:0]    read_from;
  logic [COLUMNS-1:0][BANKS-1:0] read_column;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_marker <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_marker <= issue_marker;
      read_last <= issue_last;
    end
  end

  // decode set and column selects
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      read_from[0][b] <= !issue_set;
      read_from[1][b] <= issue_set;
    end
    for (int c = 0; c < COLUMNS; c++) begin
      for (int b = 0; b < BANKS; b++)
        read_column[c][b] <= 3'(b) == 3'(c) + issue_shift;
    end
  end

  // select the set and undo the rotation
  logic [BANKS-1:0][31:0]   bank_data;
  logic [COLUMNS-1:0][31:0] assembled_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_data[b] = (memory_read_data[0][b] & {32{read_from[0][b]}})
                   | (memory_read_data[1][b] & {32{read_from[1][b]}});
    for (int c = 0; c < COLUMNS; c++) begin
      assembled_next[c] = '0;
      for (int b = 0; b < BANKS; b++)
        assembled_next[c] = assembled_next[c] | (bank_data[b] & {32{read_column[c][b]}});
    end
  end

  // load the row register
  logic [COLUMNS-1:0][31:0] assembled_row;
  logic                     assembled_valid;
  logic                     assembled_marker;
  logic                     assembled_last;

  always_ff @(posedge clk) begin
    if (read_valid)
      assembled_row <= assembled_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      assembled_valid <= 1'b0;
      assembled_marker <= 1'b0;
      assembled_last <= 1'b0;
    end else begin
      assembled_valid <= read_valid;
      assembled_marker <= read_marker;
      assembled_last <= read_last;
    end
  end

  // drive the row bus
  always_ff @(posedge clk) begin
    if (assembled_valid)
      row_data <= assembled_row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      row_marker <= 1'b0;
      row_last <= 1'b0;
    end else begin
      row_valid <= assembled_valid;
      row_marker <= assembled_marker;
      row_last <= assembled_last;
    end
  end

  // Something held now is still held after the edge, or has become a set's
  // chunk or marker, unless it is a tail beat that is dropped. So idle can be
  // formed from the present state alone.
  logic quiet_path;

  assign quiet_path = skid_full == 2'b00 ? (!input_valid || writer_dropping)
                                         : (skid_full != 2'b11 && !input_valid && writer_dropping);

  always_ff @(posedge clk) begin
    if (reset)
      idle <= 1'b1;
    else
      idle <= set_full == '0 && set_marker == '0 && writer_beat == 8'd0 && quiet_path
           && !(in_tvalid && in_tready);
  end

endmodule
