// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int MAX_SHIFTS = 4096;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          in_tready;
  wire  [255:0] out_tdata;
  wire          out_tvalid;
  wire          out_tlast;
  wire  [1:0]   out_tuser;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;

  int length [CHAINS];
  int on_ring [CHAINS];
  int shifts;
  int seed;
  int spare_flops;
  bit pattern [CHAINS][MAX_SHIFTS + 1];
  logic seen [CHAINS][MAX_SHIFTS + 1];
  bit failed [CHAINS];

  qep dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .in_tdata       (256'd0),
    .in_tvalid      (1'b0),
    .in_tlast       (1'b0),
    .in_tready      (in_tready),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .out_tready     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  function automatic string clock_name(input int ring);
    return ring ? "ring_clk" : "core_clk";
  endfunction

  // Draw a pattern bit from a 32-bit xorshift, one state a chain
  function automatic bit next_bit(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  // Pulse one clock at the shift rate of 100 MHz
  task automatic pulse(input int ring);
    #5;
    if (ring)
      ring_clk = 1'b1;
    else
      core_clk = 1'b1;
    #5;
    if (ring)
      ring_clk = 1'b0;
    else
      core_clk = 1'b0;
  endtask

  // Shift with one clock only, sampling every chain between pulses and
  // feeding only the chains listed on that clock
  task automatic shift_domain(input int ring);
    for (int step = 0; step <= shifts; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][step] = scan_out[chain];
        if (on_ring[chain] == ring)
          scan_in[chain] = pattern[chain][step];
      end
      if (step < shifts)
        pulse(ring);
    end
  endtask

  // Check the output against the pattern, delayed and with the given polarity
  function automatic bit comes_out(input int chain, input int delay, input bit invert);
    for (int step = delay; step <= shifts; step++) begin
      if (seen[chain][step] !== (pattern[chain][step - delay] ^ invert))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit held_still(input int chain);
    for (int step = 1; step <= shifts; step++) begin
      if (seen[chain][step] !== seen[chain][0])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Judge the chains after the phase of one clock
  task automatic check_domain(input int ring);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      bit invert;
      int found;
      bit found_invert;

      // Chains of the other clock must not move
      if (on_ring[chain] != ring) begin
        if (!held_still(chain)) begin
          failed[chain] = 1'b1;
          $display("scan shift: FAIL chain %2d is listed on %s, and its output moves while only %s runs",
                   chain, clock_name(on_ring[chain]), clock_name(ring));
        end
        continue;
      end

      // Compare the output with the pattern, delayed by the chain's length
      // and inverted once for every flop, since SDFH has only QN
      delay = length[chain];
      invert = delay[0];
      if (comes_out(chain, delay, invert)) begin
        $display("scan shift: chain %2d on %s, %0d flops, pattern out after %0d shifts%s, pass", chain,
                 clock_name(ring), delay, delay, invert ? " inverted" : "");
        continue;
      end
      failed[chain] = 1'b1;
      if (held_still(chain)) begin
        $display("scan shift: FAIL chain %2d is listed on %s, and its flops do not shift while only %s runs",
                 chain, clock_name(ring), clock_name(ring));
        continue;
      end

      // Look for the delay at which the pattern does come out
      found = -1;
      found_invert = 1'b0;
      for (int trial = 1; trial <= shifts - MARGIN && found < 0; trial++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          if (comes_out(chain, trial, polarity[0])) begin
            found = trial;
            found_invert = polarity[0];
          end
        end
      end
      if (found < 0)
        $display("scan shift: FAIL chain %2d is listed on %s with %0d flops, and its pattern never comes out whole",
                 chain, clock_name(ring), delay);
      else
        $display("scan shift: FAIL chain %2d is listed on %s with %0d flops, and its pattern comes out after %0d shifts%s",
                 chain, clock_name(ring), delay, found, found_invert ? " inverted" : "");
    end
  endtask

  initial begin
    int failures;
    int longest;
    int listed;
    int unsigned state;
    realtime start;

    // Read the chain lengths and clocks
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("clock%0d=%%d", chain), on_ring[chain])) begin
        $display("scan shift: FAIL no length or clock given for chain %0d", chain);
        $error("chain list incomplete");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Report the spare flops, which the chain reader found outside every chain
    if (!$value$plusargs("spare_flops=%d", spare_flops))
      spare_flops = 0;
    if (spare_flops > 0)
      $display("scan shift: %0d spare flops are in no chain and take no part in the shift", spare_flops);
    shifts = longest + MARGIN;
    if (shifts > MAX_SHIFTS) begin
      $display("scan shift: FAIL a chain of %0d flops is longer than the bench allows", longest);
      $error("chain too long");
      $finish;
    end

    // Draw a pattern for every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (seed * 65537) ^ (chain * 32'h85ebca6b);
      for (int step = 0; step <= shifts; step++)
        pattern[chain][step] = next_bit(state);
    end
    $display("scan shift: %0d shifts on each clock, longest chain %0d, seed %0d", shifts, longest, seed);

    // Shift each clock's chains in a phase of their own, with the other
    // clock held low, so that a chain listed on the wrong clock stands still
    for (int ring = 0; ring < 2; ring++) begin
      listed = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        listed += (on_ring[chain] == ring);
      $display("scan shift: shifting %0d chain%s listed on %s, %s held low", listed, listed == 1 ? "" : "s",
               clock_name(ring), clock_name(!ring));
      start = $realtime;
      shift_domain(ring);
      $display("scan shift: shifted on %s in %0.0f ns of simulated time", clock_name(ring), $realtime - start);
      check_domain(ring);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      failures += failed[chain];
    if (failures) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $error("scan chains broken");
    end else begin
      if (spare_flops > 0)
        $display("SCAN PASS %0d chains, %0d spare flops apart", CHAINS, spare_flops);
      else
        $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
