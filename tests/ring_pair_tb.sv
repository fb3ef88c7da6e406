// Two chained instances on one configuration ring

`timescale 1ns / 1ps

module ring_pair_tb;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  logic        ring_in_valid = 0;
  logic [31:0] ring_in_data = '0;
  logic        middle_valid;
  logic [31:0] middle_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  logic [255:0] out_tdata [2];
  logic         out_tvalid [2];
  logic         out_tlast [2];
  logic [1:0]   out_tuser [2];
  logic         in_tready [2];
  logic [15:0]  scan_out [2];

  int errors = 0;
  int replies_seen = 0;

  always #0.5 core_clk = !core_clk;

  initial begin
    #0.37;
    forever #2.0 ring_clk = !ring_clk;
  end

  qep first (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_tdata       ('0),
    .in_tvalid      (1'b0),
    .in_tlast       (1'b0),
    .in_tready      (in_tready[0]),
    .out_tdata      (out_tdata[0]),
    .out_tvalid     (out_tvalid[0]),
    .out_tlast      (out_tlast[0]),
    .out_tuser      (out_tuser[0]),
    .out_tready     (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (middle_valid),
    .ring_out_data  (middle_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out[0])
  );

  qep second (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_tdata       ('0),
    .in_tvalid      (1'b0),
    .in_tlast       (1'b0),
    .in_tready      (in_tready[1]),
    .out_tdata      (out_tdata[1]),
    .out_tvalid     (out_tvalid[1]),
    .out_tlast      (out_tlast[1]),
    .out_tuser      (out_tuser[1]),
    .out_tready     (1'b1),
    .ring_in_valid  (middle_valid),
    .ring_in_data   (middle_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out[1])
  );

  function automatic logic [31:0] frame(input logic [3:0] hop, input logic [3:0] opcode,
                                        input logic [7:0] address, input logic [15:0] data);
    return {hop, opcode, address, data};
  endfunction

  // send one frame, then idle cycles
  task automatic send(input logic [31:0] value, input int idle);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (idle) @(negedge ring_clk);
  endtask

  // record every frame that leaves the second instance
  logic [31:0] received [$];

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1)
      received.push_back(ring_out_data);
  end

  // expect exactly the given frames, in order
  task automatic expect_frames(input string step, input logic [31:0] expected [$]);
    repeat (6) @(negedge ring_clk);
    if (received.size() != expected.size()) begin
      $display("FAIL %s: %0d frames out, %0d expected", step, received.size(), expected.size());
      errors++;
    end else begin
      foreach (expected[i]) begin
        if (received[i] !== expected[i]) begin
          $display("FAIL %s: frame %0d is %08h, expected %08h", step, i, received[i], expected[i]);
          errors++;
        end
      end
    end
    $display("ring pair: %s checked, %0d frames", step, received.size());
    received.delete();
  endtask

  initial begin
    logic [31:0] expected [$];

    #100;
    core_rst_n = 1;
    ring_rst_n = 1;
    #100;

    // write a different predicate word into each instance
    send(frame(4'd0, 4'h1, 8'h02, 16'h0011), 2);
    send(frame(4'd1, 4'h1, 8'h02, 16'h0022), 2);
    expected = {};
    expect_frames("writes consumed by their own instances", expected);

    // read the first instance; its reply must pass the second unchanged
    send(frame(4'd0, 4'h2, 8'h02, 16'h0000), 8);
    send(frame(4'd0, 4'h2, 8'h02, 16'h0000), 8);
    expected = {32'h0400_0000, 32'h1402_0011};
    expect_frames("read of the first instance", expected);

    // read the second instance
    send(frame(4'd1, 4'h2, 8'h02, 16'h0000), 8);
    send(frame(4'd1, 4'h2, 8'h02, 16'h0000), 8);
    expected = {32'h0400_0000, 32'h1402_0022};
    expect_frames("read of the second instance", expected);

    // a frame for a third node passes both with its count lowered twice
    send(frame(4'd5, 4'h1, 8'h02, 16'h0033), 4);
    expected = {frame(4'd3, 4'h1, 8'h02, 16'h0033)};
    expect_frames("frame for a later node", expected);

    if (errors == 0) begin
      $display("ring pair: 4 steps passed");
      $display("1 passed, 0 failed");
    end else begin
      $display("ring pair: %0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "ring pair failed");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #20000;
    $fatal(1, "ring pair: watchdog expired");
  end

endmodule
