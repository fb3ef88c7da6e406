// Ring node: core reset against a read on its way

`timescale 1ns / 1ps

module ring_node_tb;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  logic        ring_in_valid = 0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  logic [255:0] out_tdata;
  logic         out_tvalid;
  logic         out_tlast;
  logic [1:0]   out_tuser;
  logic         in_tready;
  logic [15:0]  scan_out;

  int errors = 0;
  int trials = 0;

  always #0.5 core_clk = !core_clk;

  initial begin
    #0.37;
    forever #2.0 ring_clk = !ring_clk;
  end

  qep dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_tdata       ('0),
    .in_tvalid      (1'b0),
    .in_tlast       (1'b0),
    .in_tready      (in_tready),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .out_tready     (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // The answer's toggle passes one more flop than the node's own synchronizer,
  // as it does when the synchronizer's first stage resolves a ring edge late.
  // The FIFO's read pointer keeps its own timing.
  logic late_second = 0;
  logic late_toggle = 0;

  always @(posedge ring_clk) begin
    if (dut.u_ring_node.write_side_reset) begin
      late_second <= 1'b0;
      late_toggle <= 1'b0;
    end else begin
      late_second <= dut.u_ring_node.u_response_toggle_sync.first;
      late_toggle <= late_second;
    end
  end

  // record every frame that leaves the block
  logic [31:0] received [$];

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1)
      received.push_back(ring_out_data);
  end

  // Follow the node's inputs from the read on, a sample each ring cycle. The
  // answer is taken at the edge after the synchronized toggle changes, and the
  // core reset takes effect at the edge after core_reset_in_ring is seen.
  bit   watching = 0;
  int   sample = 0;
  int   answer_sample = -1;
  int   reset_sample = -1;
  logic toggle_at_read;
  bit   only_outstanding [64];

  always @(negedge ring_clk) begin
    if (watching && sample < 64) begin
      if (answer_sample < 0 && dut.u_ring_node.response_toggle_in_ring !== toggle_at_read)
        answer_sample = sample;
      if (reset_sample < 0 && dut.core_reset_in_ring === 1'b1)
        reset_sample = sample;
      only_outstanding[sample] = !dut.u_ring_node.push && dut.u_ring_node.fifo_empty
        && dut.u_ring_node.outstanding_next != 4'd0;
      sample++;
    end
  end

  function automatic logic [31:0] frame(input logic [3:0] hop, input logic [3:0] opcode,
                                        input logic [7:0] address, input logic [15:0] data);
    return {hop, opcode, address, data};
  endfunction

  // send one frame at a falling ring edge
  task automatic send(input logic [31:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // One trial: a status read enters, core_rst_n falls delay_ns after the
  // falling ring edge at which the read is driven and stays low for 16 ns.
  // A second status read afterwards carries the refused flag. The flag must
  // be set when the answer was not taken before the reset reached the ring
  // side, and must stay clear when the reset comes long after the answer.
  int window_trials = 0;
  int flagged_trials = 0;

  task automatic trial(input string mode, input real delay_ns);
    logic [31:0] reply;
    bit required;
    bit forbidden;
    bit window;

    repeat (4) @(negedge ring_clk);
    #1;
    received.delete();
    toggle_at_read = dut.u_ring_node.response_toggle_in_ring;
    answer_sample = -1;
    reset_sample = -1;
    sample = 0;
    only_outstanding = '{default: 0};
    watching = 1;

    fork
      send(frame(4'd0, 4'h2, 8'h00, 16'h0000));
      begin
        @(negedge ring_clk);
        #(delay_ns);
        core_rst_n = 0;
        #16;
        core_rst_n = 1;
      end
    join
    repeat (20) @(negedge ring_clk);
    watching = 0;

    required = reset_sample >= 0 && (answer_sample < 0 || answer_sample >= reset_sample);
    forbidden = reset_sample >= 0 && answer_sample >= 0 && answer_sample + 4 < reset_sample;
    window = required && reset_sample >= 1 && only_outstanding[reset_sample - 1];
    if (required)
      flagged_trials++;
    if (window)
      window_trials++;

    send(frame(4'd0, 4'h2, 8'h00, 16'h0000));
    repeat (6) @(negedge ring_clk);
    trials++;

    if (reset_sample < 0) begin
      $display("FAIL %s, reset %.1f ns after the read: the core reset never reached the ring side", mode, delay_ns);
      errors++;
    end else if (received.size() != 2) begin
      $display("FAIL %s, reset %.1f ns after the read: %0d frames out, 2 replies expected", mode, delay_ns,
               received.size());
      errors++;
    end else if (received[0][27:24] != 4'h4 || received[0][29]) begin
      $display("FAIL %s, reset %.1f ns after the read: the read was not accepted (frame %08h)", mode, delay_ns,
               received[0]);
      errors++;
    end else begin
      reply = received[1];
      if (reply[27:24] != 4'h4) begin
        $display("FAIL %s, reset %.1f ns after the read: frame %08h is no reply", mode, delay_ns, reply);
        errors++;
      end else if (required && !reply[29]) begin
        $display("FAIL %s, reset %.1f ns after the read: answer not taken when the reset arrived (ring cycle %0d, answer %0d%s), but no refused flag",
                 mode, delay_ns, reset_sample, answer_sample,
                 window ? ", only the outstanding read marked it" : "");
        errors++;
      end else if (forbidden && reply[29]) begin
        $display("FAIL %s, reset %.1f ns after the read: refused flag set, though the answer was taken %0d ring cycles before the reset",
                 mode, delay_ns, reset_sample - answer_sample);
        errors++;
      end
    end
  endtask

  initial begin
    #100;
    core_rst_n = 1;
    ring_rst_n = 1;
    #100;

    // both synchronizers in step, as in the simulation of the block
    $display("ring node: toggle and read pointer in step");
    for (int delay = 0; delay <= 40; delay++)
      trial("in step", delay);
    trial("in step", 200);
    $display("ring node: in step, %0d trials, %0d that need the flag, %0d with only the outstanding read marking the answer",
             trials, flagged_trials, window_trials);

    // the toggle's synchronizer a ring edge late
    $display("ring node: toggle a ring edge after the read pointer");
    force dut.u_ring_node.response_toggle_in_ring = late_toggle;
    trials = 0;
    flagged_trials = 0;
    window_trials = 0;
    for (int delay = 0; delay <= 40; delay++)
      trial("toggle late", delay);
    trial("toggle late", 200);
    $display("ring node: toggle late, %0d trials, %0d that need the flag, %0d with only the outstanding read marking the answer",
             trials, flagged_trials, window_trials);
    if (window_trials == 0) begin
      $display("FAIL toggle late: no trial put the reset where only the outstanding read marks the answer");
      errors++;
    end

    if (errors == 0) begin
      $display("ring node: both parts passed");
      $display("1 passed, 0 failed");
    end else begin
      $display("ring node: %0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "ring node failed");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #200000;
    $fatal(1, "ring node: watchdog expired");
  end

endmodule
