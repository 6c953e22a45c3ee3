// Behavioural model of the kit's buffer.
module BUFx4f_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = A;

endmodule
