// Logic cell models for the reset bypass
module INVx1_ASAP7_75t_L (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

module AND2x2_ASAP7_75t_L (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A & B;

endmodule

module AO21x1_ASAP7_75t_L (
  input  wire A1,
  input  wire A2,
  input  wire B,
  output wire Y
);

  assign Y = (A1 & A2) | B;

endmodule
