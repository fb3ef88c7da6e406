// Reset synchronizer

module qep_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic first;
  logic second;
  logic functional_mode;
  logic pin_reset;
  logic synchronized_reset;

  // sample the pin in two stages
  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
  end

  // Build the scan bypass from kit cells so that synthesis cannot add a
  // consensus term, which would let the raw pin reach the registers while
  // scan_mode is held at 0.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (functional_mode)
  );

  NOR2xp33_ASAP7_75t_R u_pin_select (
    .A (rst_n),
    .B (functional_mode),
    .Y (pin_reset)
  );

  NOR2xp33_ASAP7_75t_R u_sync_select (
    .A (second),
    .B (scan_mode),
    .Y (synchronized_reset)
  );

  OR2x2_ASAP7_75t_R u_reset_merge (
    .A (pin_reset),
    .B (synchronized_reset),
    .Y (reset)
  );

endmodule
