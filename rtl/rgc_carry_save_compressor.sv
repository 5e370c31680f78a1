// Four words reduced to a sum word and a carry word by two carry-save stages.
module rgc_carry_save_compressor #(
  parameter int WIDTH = 27,
  parameter bit SUBTRACT = 1'b0             // a + b - c - d instead of a + b + c + d
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] x;
  logic [WIDTH-1:0] y;
  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;

  // A subtracted word is inverted, and its +1 enters at the free low carry bit.
  assign x = SUBTRACT ? ~c : c;
  assign y = SUBTRACT ? ~d : d;

  assign first_sum = a ^ b ^ x;
  assign first_carry = (((a & b) | (a & x) | (b & x)) << 1) | WIDTH'(SUBTRACT);
  assign sum = first_sum ^ first_carry ^ y;
  assign carry = (((first_sum & first_carry) | (first_sum & y) | (first_carry & y)) << 1) | WIDTH'(SUBTRACT);

endmodule
