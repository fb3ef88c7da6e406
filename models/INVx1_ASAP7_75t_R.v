// Simulation model of the INVx1 cell, for the project's own runs

module INVx1_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
