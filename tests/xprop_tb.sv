// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam int CHUNKS = 3;
  localparam int BEATS = 256;
  localparam real RESET_NS = 16.5;
  localparam real LIMIT_NS = 20000.0;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         ring_rst_n = 1'bx;
  logic [255:0] in_tdata = 'x;
  logic         in_tvalid = 1'bx;
  logic         in_tlast = 1'bx;
  wire          in_tready;
  wire  [255:0] out_tdata;
  wire          out_tvalid;
  wire          out_tlast;
  wire  [1:0]   out_tuser;
  logic         out_tready = 1'bx;
  logic         ring_in_valid = 1'bx;
  logic [31:0]  ring_in_data = 'x;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  logic         scan_en = 1'bx;
  logic         scan_mode = 1'bx;
  logic [15:0]  scan_in = 'x;
  wire  [15:0]  scan_out;

  int core_edges_after_reset = -1;
  int ring_edges_after_reset = -1;
  int ends_seen = 0;
  int beats_seen = 0;
  int frames_seen = 0;
  int unsigned random_state = 32'h2545f491;

  // netlist run, clock gate watch and scan_out record
  bit netlist_run = 1'b0;
  int clock_gates_expected = 0;
  int clock_gates_watched = 0;
  longint enable_samples = 0;
  bit resets_applied = 1'b0;
  realtime scan_out_unknown_last [16];

  qep dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_tdata       (in_tdata),
    .in_tvalid      (in_tvalid),
    .in_tlast       (in_tlast),
    .in_tready      (in_tready),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .out_tready     (out_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run core_clk at 1 GHz and ring_clk at 250 MHz. The ring edges fall
  // 0.3 ns off the core edges, so that no two edges meet.
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #2 ring_clk = ~ring_clk;
  end

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string what);
    $display("xcheck: FAIL at %0.1f ns: %s", $realtime, what);
    $display("XCHECK FAIL");
    $error("unknown control output");
    $finish;
  endtask

  // Count rising edges from the moment both reset pins fall
  always @(posedge core_clk)
    if (core_edges_after_reset >= 0)
      core_edges_after_reset++;

  always @(posedge ring_clk)
    if (ring_edges_after_reset >= 0)
      ring_edges_after_reset++;

  // Check the control outputs between edges, once the reset has reached
  // them at the third edge of their clock. In the netlist scan_out comes
  // from the last flop of each chain, which may hold row data without a
  // reset, so there it is only reported at the end.
  always @(negedge core_clk) begin
    if (core_edges_after_reset >= 3) begin
      if ($isunknown(in_tready))
        fail("in_tready is unknown");
      if ($isunknown(out_tvalid))
        fail("out_tvalid is unknown");
      if ($isunknown(out_tlast))
        fail("out_tlast is unknown");
      if ($isunknown(out_tuser))
        fail($sformatf("out_tuser is %b", out_tuser));
      if (!netlist_run && $isunknown(scan_out))
        fail($sformatf("scan_out is %h", scan_out));
      for (int chain = 0; chain < 15; chain++)
        if ($isunknown(scan_out[chain]))
          scan_out_unknown_last[chain] = $realtime;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges_after_reset >= 3) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      if ($isunknown(ring_out_data[31:24]))
        fail($sformatf("ring_out_data[31:24] (hop and opcode) is %b", ring_out_data[31:24]));
      if ($isunknown(scan_out[15]))
        scan_out_unknown_last[15] = $realtime;
    end
  end

  // Count output beats and chunk ends
  always @(posedge core_clk) begin
    if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
      beats_seen++;
      if (out_tlast === 1'b1)
        ends_seen++;
    end
  end

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1)
      frames_seen++;

  // Send one ring frame, with the data unknown between frames
  task automatic send_frame(input logic [3:0] hop, input logic [3:0] opcode, input logic [7:0] address,
                            input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {hop, opcode, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  // Send a chunk with random gaps, leaving the data unknown in a gap. A
  // beat offered before an edge at which in_tready was high is taken.
  task automatic send_chunk();
    int beat;
    bit taken;
    beat = 0;
    taken = 1'b0;
    while (beat < BEATS) begin
      @(negedge core_clk);
      if (taken)
        beat++;
      if (taken || in_tvalid !== 1'b1) begin
        if (beat == BEATS || draw() % 8 == 0) begin
          in_tvalid = 1'b0;
          in_tlast = 1'b0;
          in_tdata = 'x;
        end else begin
          in_tvalid = 1'b1;
          in_tlast = beat == BEATS - 1;
          for (int lane = 0; lane < 8; lane++)
            in_tdata[32*lane +: 32] = draw();
        end
      end
      taken = in_tvalid === 1'b1 && in_tready === 1'b1;
    end
  endtask

  initial begin
    netlist_run = $test$plusargs("netlist");
    void'($value$plusargs("clock_gates=%d", clock_gates_expected));

    // Hold the design's assertions until the reset has acted, since an
    // unknown reset does not disable them
    $assertoff;

    // Start with every input unknown, and stop if the outputs are known
    // already, because the simulator then does not start from X
    #1.0;
    if (!$isunknown(in_tready) || !$isunknown(ring_out_valid)) begin
      $display("xcheck: FAIL the outputs are known before any reset, so the run did not start from X");
      $display("XCHECK FAIL");
      $error("no four-state start");
      $finish;
    end

    // Stop unless every clock gate of the netlist is watched
    $display("xcheck: simulating the %s, watching %0d clock gate enables", netlist_run ? "netlist" : "RTL",
             clock_gates_watched);
    if (clock_gates_watched == 0 || (clock_gates_expected > 0 && clock_gates_watched != clock_gates_expected)) begin
      $display("xcheck: FAIL %0d clock gates watched, %0d expected", clock_gates_watched, clock_gates_expected);
      $display("XCHECK FAIL");
      $error("clock gates not watched");
      $finish;
    end

    // Pull both resets low
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    out_tready = 1'b0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    core_edges_after_reset = 0;
    ring_edges_after_reset = 0;
    resets_applied = 1'b1;
    $display("xcheck: both resets low at %0.1f ns", $realtime);

    wait (core_edges_after_reset >= 3 && ring_edges_after_reset >= 3);
    $asserton;

    #(RESET_NS - ($realtime - 1.2));
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xcheck: both resets high at %0.1f ns", $realtime);

    // Keep the receiver ready most of the time
    fork
      forever begin
        @(negedge core_clk);
        out_tready = draw() % 4 != 0;
      end
    join_none

    fork
      begin
        for (int chunk = 0; chunk < CHUNKS; chunk++) begin
          send_chunk();
          $display("xcheck: chunk %0d sent at %0.1f ns", chunk, $realtime);
        end
      end
      begin
        send_frame(4'd0, 4'd1, 8'h02, 16'h0000);
        send_frame(4'd0, 4'd2, 8'h00, 16'h0000);
        send_frame(4'd1, 4'd1, 8'h02, 16'h0030);
        send_frame(4'd0, 4'd7, 8'h55, 16'h1234);
        repeat (8) @(negedge ring_clk);
        send_frame(4'd0, 4'd2, 8'h02, 16'h0000);
        send_frame(4'd0, 4'd2, 8'h00, 16'h0000);
        $display("xcheck: six ring frames sent at %0.1f ns", $realtime);
      end
    join

    // Apply the configuration once the stream has stopped, and poll
    send_frame(4'd0, 4'd3, 8'h00, 16'h0000);
    repeat (8) @(negedge ring_clk);
    send_frame(4'd0, 4'd2, 8'h00, 16'h0000);
    repeat (8) @(negedge ring_clk);
    send_frame(4'd0, 4'd2, 8'h00, 16'h0000);

    // Wait for every chunk's end beat
    while (ends_seen < CHUNKS && $realtime < LIMIT_NS)
      @(negedge core_clk);
    if (ends_seen < CHUNKS) begin
      $display("xcheck: FAIL only %0d of %0d chunks came out by %0.0f ns", ends_seen, CHUNKS, LIMIT_NS);
      $display("XCHECK FAIL");
      $error("traffic stalled");
      $finish;
    end
    repeat (40) @(negedge core_clk);
    $display("xcheck: %0d beats and %0d chunk ends out, %0d ring frames out, by %0.1f ns", beats_seen, ends_seen,
             frames_seen, $realtime);
    $display("xcheck: %0d clock gate enable samples, none unknown", enable_samples);
    if (netlist_run) begin
      for (int chain = 0; chain < 16; chain++)
        if (scan_out_unknown_last[chain] > 0.0)
          $display("xcheck: scan_out[%0d] unknown until %0.1f ns, not judged", chain, scan_out_unknown_last[chain]);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule

// Check both enable pins of a clock gate at every falling clock edge, when
// its latch opens, from the third rising edge of its clock after both
// resets are pulled low
module xprop_clock_gate_watch (
  input CLK,
  input ENA,
  input SE
);

  string gate_name;
  int edges_after_reset = 0;

  initial begin
    gate_name = $sformatf("%m");
    gate_name = gate_name.substr(0, gate_name.len() - 7);
    xprop_tb.clock_gates_watched++;
  end

  always @(posedge CLK)
    if (xprop_tb.resets_applied)
      edges_after_reset++;

  always @(negedge CLK) begin
    if (edges_after_reset >= 3) begin
      xprop_tb.enable_samples++;
      if ($isunknown({ENA, SE}))
        xprop_tb.fail($sformatf("enable of clock gate %s is unknown (ENA %b, SE %b)", gate_name, ENA, SE));
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R xprop_clock_gate_watch watch (.CLK(CLK), .ENA(ENA), .SE(SE));
