// Reset synchronizer

module qep_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic first;
  logic second;

  // sample the pin in two stages
  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
  end

  // bypass the stages in scan mode so that the pin controls reset
  assign reset = scan_mode ? !rst_n : !second;

endmodule
