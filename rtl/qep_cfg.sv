// Configuration registers

module qep_cfg
  import qep_pkg::*;
#(
  parameter int CELLS = CELLS_PER_STAGE
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                command_valid,
  input  logic [1:0]          command_kind,
  input  logic [7:0]          command_address,
  input  logic [15:0]         command_data,
  output logic                command_pop,

  output logic                response_valid,
  output logic [7:0]          response_address,
  output logic [15:0]         response_data,
  input  logic                response_ready,

  input  logic                cbuf_idle,
  input  logic                row_issue,
  input  logic                framing_error,

  output logic [CFG_BITS-1:0] active_cfg
);

  // A row reads the active set from its column-buffer read (cycle 0) to its
  // output-buffer write (cycle 21), so the copy waits for 22 cycles without an issue.
  localparam int DRAIN_CYCLES = 22;

  logic is_write;
  logic is_read;
  logic is_apply;
  logic write_accepted;
  logic write_refused_now;
  logic control_write;

  logic status_applied;
  logic status_pending;
  logic status_write_refused;
  logic status_framing_error;
  logic [15:0] status_word;

  logic [4:0] quiet_count;
  logic copy;
  logic active_clk;

  logic [CFG_BITS-1:0] shadow;
  logic [15:0] shadow_read;

  // decode the FIFO head
  assign is_write = command_valid && command_kind == CMD_WRITE;
  assign is_read = command_valid && command_kind == CMD_READ;
  assign is_apply = command_valid && command_kind == CMD_APPLY;

  // wait with a read until the response path is free
  assign command_pop = command_valid && (command_kind != CMD_READ || response_ready);

  assign write_accepted = is_write && !status_pending;
  assign write_refused_now = is_write && status_pending;
  assign control_write = write_accepted && command_address == ADDR_CONTROL;

  // Count quiet cycles. Reset starts the count full, because a reset leaves no row in flight.
  always_ff @(posedge clk) begin
    if (reset)
      quiet_count <= 5'(DRAIN_CYCLES - 1);
    else if (row_issue)
      quiet_count <= '0;
    else if (quiet_count != 5'(DRAIN_CYCLES - 1))
      quiet_count <= quiet_count + 5'd1;
  end

  assign copy = status_pending && cbuf_idle && !row_issue && quiet_count == 5'(DRAIN_CYCLES - 1);

  // A second apply while one is pending writes the values that the bits already hold.
  always_ff @(posedge clk) begin
    if (reset) begin
      status_applied <= 1'b0;
      status_pending <= 1'b0;
    end else if (copy) begin
      status_applied <= 1'b1;
      status_pending <= 1'b0;
    end else if (is_apply) begin
      status_applied <= 1'b0;
      status_pending <= 1'b1;
    end
  end

  // set sticky errors, which win over a clear
  always_ff @(posedge clk) begin
    if (reset)
      status_write_refused <= 1'b0;
    else if (write_refused_now)
      status_write_refused <= 1'b1;
    else if (control_write && command_data[2])
      status_write_refused <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      status_framing_error <= 1'b0;
    else if (framing_error)
      status_framing_error <= 1'b1;
    else if (control_write && command_data[3])
      status_framing_error <= 1'b0;
  end

  assign status_word = {4'd0, 4'(CELLS), 4'd0, status_framing_error, status_write_refused, status_pending, status_applied};

  // The active set has no reset of its own. Its clock runs while reset is asserted,
  // and reset lasts many cycles, so it loads the cleared shadow from the second edge on.
  qep_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (copy || reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // store only the implemented bits
  for (genvar word = 0; word < CFG_WORDS; word++) begin : cfg_word
    localparam logic [15:0] MASK = word_mask(word, CELLS);

    for (genvar b = 0; b < 16; b++) begin : cfg_bit
      if (MASK[b]) begin : stored
        always_ff @(posedge clk) begin
          if (reset)
            shadow[16*word+b] <= 1'b0;
          else if (write_accepted && command_address == 8'(word))
            shadow[16*word+b] <= command_data[b];
        end

        always_ff @(posedge active_clk) begin
          active_cfg[16*word+b] <= shadow[16*word+b];
        end
      end else begin : absent
        assign shadow[16*word+b] = 1'b0;
        assign active_cfg[16*word+b] = 1'b0;
      end
    end
  end

  // select the word being read
  always_comb begin
    shadow_read = '0;
    for (int word = 0; word < CFG_WORDS; word++) begin
      if (command_address == 8'(word))
        shadow_read = shadow[16*word +: 16];
    end
  end

  // answer the read at once
  assign response_valid = is_read && response_ready;
  assign response_address = command_address;
  assign response_data = command_address == ADDR_STATUS ? status_word : shadow_read;

endmodule
