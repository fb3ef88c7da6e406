// Simulation model of the OR2x2 cell, for the project's own runs

module OR2x2_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);

  assign Y = A | B;

endmodule
