// Ring-to-core command FIFO

module qep_ring_fifo #(
  parameter int WIDTH = 26,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_empty,

  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic [WIDTH-1:0] entry [DEPTH];

  logic [POINTER_BITS-1:0] write_count;
  logic [POINTER_BITS-1:0] write_count_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_in_write;

  logic [POINTER_BITS-1:0] read_count;
  logic [POINTER_BITS-1:0] read_count_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_in_read;

  // advance the write pointer
  assign write_count_next = write_count + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // store the entry
  always_ff @(posedge write_clk) begin
    if (write_enable)
      entry[write_count[INDEX_BITS-1:0]] <= write_data;
  end

  // two-flop synchronizer for the Gray read pointer
  qep_sync2 #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk   (write_clk),
    .reset (write_reset),
    .d     (read_gray),
    .q     (read_gray_in_write)
  );

  // compare pointers on the write side
  assign write_full = write_gray == {~read_gray_in_write[POINTER_BITS-1-:2], read_gray_in_write[POINTER_BITS-3:0]};
  assign write_empty = write_gray == read_gray_in_write;

  // two-flop synchronizer for the Gray write pointer
  qep_sync2 #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk   (read_clk),
    .reset (read_reset),
    .d     (write_gray),
    .q     (write_gray_in_read)
  );

  // advance the read pointer
  assign read_count_next = read_count + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // An entry is written only while the write side sees it free and read only after
  // the synchronized write pointer has passed it, so it crosses without synchronizer.
  assign read_valid = write_gray_in_read != read_gray && !read_reset;
  assign read_data = entry[read_count[INDEX_BITS-1:0]];

endmodule
