// Configuration ring node

module qep_ring_node
  import qep_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset_in_ring,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        ring_reset_in_core,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        command_valid,
  output logic [1:0]  command_kind,
  output logic [7:0]  command_address,
  output logic [15:0] command_data,
  input  logic        command_pop,

  input  logic        response_valid,
  // Answers return in order, so the ring side does not need their address.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  response_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] response_data,
  output logic        response_ready
);

  logic write_side_reset;
  logic read_side_reset;

  logic        frame_valid;
  logic [31:0] frame;
  logic [3:0]  frame_hop;
  logic [3:0]  frame_opcode;
  logic [7:0]  frame_address;
  logic        frame_command;
  logic        frame_own;
  logic        frame_read;
  logic [1:0]  frame_kind;
  logic [31:0] forward_frame;
  logic [31:0] reply_frame;

  logic fifo_full;
  logic fifo_empty;
  logic push;
  logic refuse;
  logic read_push;
  logic apply_push;
  logic lost;
  logic unconfirmed;
  logic refused;

  logic [3:0]  outstanding;
  logic [3:0]  outstanding_next;
  logic        latest_current;
  logic [7:0]  latest_address;
  logic        arrived;
  logic [15:0] answer_data;
  logic        answer;
  logic        answer_latest;
  logic        answer_toggle;
  logic        answer_toggle_in_core;

  logic        response_toggle;
  logic        response_toggle_in_ring;
  logic [15:0] response_held_data;

  // The FIFO's write side and the reply state follow both resets, so that a reset on
  // either pin empties both sides of the FIFO together.
  assign write_side_reset = ring_reset || core_reset_in_ring;
  assign read_side_reset = core_reset || ring_reset_in_core;

  // register the ring input
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      frame_valid <= 1'b0;
    else
      frame_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    frame <= ring_in_data;
  end

  // decode the frame
  assign frame_hop = frame[31:28];
  assign frame_opcode = frame[27:24];
  assign frame_address = frame[23:16];
  assign frame_command = frame_opcode == OP_WRITE || frame_opcode == OP_READ || frame_opcode == OP_APPLY;
  assign frame_own = frame_valid && frame_command && frame_hop == 4'd0;
  assign frame_read = frame_own && frame_opcode == OP_READ;

  always_comb begin
    case (frame_opcode)
      OP_READ: frame_kind = CMD_READ;
      OP_APPLY: frame_kind = CMD_APPLY;
      default: frame_kind = CMD_WRITE;
    endcase
  end

  // lower the hop count of a passing command
  assign forward_frame = frame_command ? {frame_hop - 4'd1, frame[27:0]} : frame;

  // accept or refuse a command for this block
  assign push = frame_own && !fifo_full && !write_side_reset;
  assign refuse = frame_own && !push;
  assign read_push = push && frame_opcode == OP_READ;
  assign apply_push = push && frame_opcode == OP_APPLY;

  qep_ring_fifo #(.WIDTH(26), .DEPTH(8)) u_fifo (
    .write_clk    (ring_clk),
    .write_reset  (write_side_reset),
    .write_enable (push),
    .write_data   ({frame_kind, frame_address, frame[15:0]}),
    .write_full   (fifo_full),
    .write_empty  (fifo_empty),
    .read_clk     (core_clk),
    .read_reset   (read_side_reset),
    .read_enable  (command_pop),
    .read_valid   (command_valid),
    .read_data    ({command_kind, command_address, command_data})
  );

  // Mark commands accepted but not yet seen executed or answered, so that the first
  // edge of core_reset_in_ring flags those that a core reset drops as refused. The mark
  // lags one edge because the core's pointer reset can arrive with core_reset_in_ring.
  always_ff @(posedge ring_clk) begin
    if (write_side_reset)
      unconfirmed <= 1'b0;
    else
      unconfirmed <= push || !fifo_empty || outstanding_next != 4'd0;
  end

  assign lost = core_reset_in_ring && unconfirmed;

  // hold the refused flag until a reply carries it
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      refused <= 1'b0;
    else if (frame_read)
      refused <= 1'b0;
    else if (refuse || lost)
      refused <= 1'b1;
  end

  // two-flop synchronizer for the response toggle
  qep_sync2 u_response_toggle_sync (
    .clk   (ring_clk),
    .reset (write_side_reset),
    .d     (response_toggle),
    .q     (response_toggle_in_ring)
  );

  // An answer belongs to the latest accepted read only when it is the last one
  // outstanding. A read or apply accepted at the same edge clears arrived first.
  assign answer = response_toggle_in_ring != answer_toggle;
  assign outstanding_next = outstanding + {3'd0, read_push} - {3'd0, answer};
  assign answer_latest = answer && outstanding == 4'd1 && latest_current;

  // reply state
  always_ff @(posedge ring_clk) begin
    if (write_side_reset) begin
      answer_toggle <= 1'b0;
      outstanding <= '0;
      latest_current <= 1'b0;
      latest_address <= '0;
      arrived <= 1'b0;
    end else begin
      answer_toggle <= response_toggle_in_ring;
      outstanding <= outstanding_next;
      if (read_push) begin
        latest_current <= 1'b1;
        latest_address <= frame_address;
        arrived <= 1'b0;
      end else if (apply_push) begin
        latest_current <= 1'b0;
        arrived <= 1'b0;
      end else if (answer_latest) begin
        arrived <= 1'b1;
      end
    end
  end

  // The core holds response_held_data from its toggle until the acknowledgement
  // returns, and the ring side takes it only after the synchronized toggle changes.
  always_ff @(posedge ring_clk) begin
    if (answer_latest)
      answer_data <= response_held_data;
  end

  assign reply_frame = {2'b00, refused || refuse || lost, arrived, OP_REPLY, latest_address, arrived ? answer_data : 16'd0};

  // register the ring output
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (frame_read) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= reply_frame;
    end else if (frame_valid && !frame_own) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= forward_frame;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

  // hold the answer and flip the toggle
  always_ff @(posedge core_clk) begin
    if (read_side_reset)
      response_toggle <= 1'b0;
    else if (response_valid)
      response_toggle <= !response_toggle;
  end

  always_ff @(posedge core_clk) begin
    if (response_valid)
      response_held_data <= response_data;
  end

  // two-flop synchronizer for the acknowledgement toggle
  qep_sync2 u_answer_toggle_sync (
    .clk   (core_clk),
    .reset (read_side_reset),
    .d     (answer_toggle),
    .q     (answer_toggle_in_core)
  );

  assign response_ready = response_toggle == answer_toggle_in_core && !read_side_reset;

endmodule
