// Simulation model of the NOR2xp33 cell, for the project's own runs

module NOR2xp33_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);

  assign Y = ~(A | B);

endmodule
