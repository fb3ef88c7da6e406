// Output buffer and stream

module qep_obuf (
  input  logic         clk,
  input  logic         reset,
  input  logic [255:0] beat_data,
  input  logic         beat_write,
  input  logic         beat_last,
  input  logic [1:0]   beat_user,
  output logic [255:0] out_tdata,
  output logic         out_tvalid,
  output logic         out_tlast,
  output logic [1:0]   out_tuser,
  input  logic         out_tready,
  output logic         credit_beat
);

  // data and the last and user bits of one beat
  localparam int WIDTH = 259;

  logic [255:0]       station_data;
  logic               station_write;
  logic [2:0]         station_flags;
  logic [6:0]         write_pointer;
  logic [6:0]         read_pointer;
  logic [2:0]         entry_flags [64];
  logic               empty;
  logic               full;
  logic               read;
  logic               read_valid;
  logic [255:0]       read_data;
  logic [2:0]         read_flags;
  logic [WIDTH-1:0]   read_beat;
  logic [WIDTH-1:0]   skid [2];
  logic [1:0]         skid_count;
  logic               skid_write_slot;
  logic               skid_read_slot;
  logic               skid_busy;
  logic [WIDTH-1:0]   next_beat;
  logic               free;
  logic               load;
  logic               take;
  logic               push;

  // buffer-bus station
  always_ff @(posedge clk) begin
    if (reset)
      station_write <= 1'b0;
    else
      station_write <= beat_write;
  end

  always_ff @(posedge clk) begin
    if (beat_write) begin
      station_data <= beat_data;
      station_flags <= {beat_last, beat_user};
    end
  end

  // write pointer, with a wrap bit to tell full from empty
  always_ff @(posedge clk) begin
    if (reset)
      write_pointer <= '0;
    else if (station_write)
      write_pointer <= write_pointer + 7'd1;
  end

  assign empty = write_pointer == read_pointer;
  assign full = write_pointer == {!read_pointer[6], read_pointer[5:0]};

  // Issue is limited by credits, so a write never finds the buffer full.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(station_write && full))
    else $error("output buffer written while full");

  // entry data in the macros
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    qep_rf_64x64 u_entries (
      .clk           (clk),
      .write         (station_write),
      .write_address (write_pointer[5:0]),
      .write_data    (station_data[64*bank +: 64]),
      .read          (read),
      .read_address  (read_pointer[5:0]),
      .read_data     (read_data[64*bank +: 64])
    );
  end

  // entry last and user bits in flops
  always_ff @(posedge clk) begin
    if (station_write)
      entry_flags[write_pointer[5:0]] <= station_flags;
  end

  // Read only when the two skid entries can take every beat in flight,
  // because this decision must not wait for out_tready.
  assign read = !empty && !skid_count[1] && !(skid_count[0] && read_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {6'd0, read};
      read_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read)
      read_flags <= entry_flags[read_pointer[5:0]];
  end

  assign read_beat = {read_flags, read_data};

  // skid and output registers
  assign free = !out_tvalid || out_tready;
  assign skid_busy = skid_count != 2'd0;
  assign next_beat = skid_busy ? skid[skid_read_slot] : read_beat;
  assign load = free && (skid_busy || read_valid);
  assign take = free && skid_busy;
  assign push = read_valid && !(free && !skid_busy);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_write_slot <= 1'b0;
      skid_read_slot <= 1'b0;
      out_tvalid <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, push} - {1'b0, take};
      skid_write_slot <= skid_write_slot ^ push;
      skid_read_slot <= skid_read_slot ^ take;
      out_tvalid <= !free || skid_busy || read_valid;
    end
  end

  // Write every read beat into the skid, also one that goes straight to the
  // output, so that out_tready reaches only the output registers and counts.
  always_ff @(posedge clk) begin
    if (read_valid)
      skid[skid_write_slot] <= read_beat;
  end

  always_ff @(posedge clk) begin
    if (load)
      out_tdata <= next_beat[255:0];
  end

  // Reset the last and user bits, which control the receiver, so they are
  // never unknown.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_tlast <= 1'b0;
      out_tuser <= 2'b00;
    end else if (load) begin
      {out_tlast, out_tuser} <= next_beat[258:256];
    end
  end

  // credit return for each beat that leaves
  always_ff @(posedge clk) begin
    if (reset)
      credit_beat <= 1'b0;
    else
      credit_beat <= out_tvalid && out_tready;
  end

endmodule
