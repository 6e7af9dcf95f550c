// ECO kit cells for the proof

// Functions as in the ASAP7 Liberty
module INVx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

module INVx3_ASAP7_75t_L (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

module INVx4_ASAP7_75t_L (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

module AND2x4_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = A & B;
endmodule

module AND2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = A & B;
endmodule

module AND3x1_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  input  logic C,
  output logic Y
);
  assign Y = A & B & C;
endmodule

module OR2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = A | B;
endmodule

module NAND2x1_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = !A | !B;
endmodule

module NOR2x1_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = !A & !B;
endmodule

module AO21x1_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B,
  output logic Y
);
  assign Y = (A1 & A2) | B;
endmodule

module OA21x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B,
  output logic Y
);
  assign Y = (A1 & B) | (A2 & B);
endmodule

module AO22x1_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module AO22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module AOI22x1_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (!A1 & !B1) | (!A1 & !B2) | (!A2 & !B1) | (!A2 & !B2);
endmodule

module AO222x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  input  logic C1,
  input  logic C2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);
endmodule

module MAJx2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  input  logic C,
  output logic Y
);
  assign Y = (A & B) | (A & C) | (B & C);
endmodule

// Both outputs are inverted
module FAx1_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  input  logic CI,
  output logic CON,
  output logic SN
);
  assign CON = (!A & !B) | (!A & !CI) | (!B & !CI);
  assign SN = (A & B & !CI) | (A & !B & CI) | (!A & B & CI) | (!A & !B & !CI);
endmodule
