// Simulation model of fakeram7_256x32
//
// A write returns the old word on rd_out. After an edge with ce_in low the
// output is unknown, so the design must not rely on it holding.

module fakeram7_256x32 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [31:0] wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
