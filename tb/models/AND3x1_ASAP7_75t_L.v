// Behavioural model of the kit's three-input AND.
module AND3x1_ASAP7_75t_L (
  output Y,
  input  A,
  input  B,
  input  C
);

  assign Y = A & B & C;

endmodule
