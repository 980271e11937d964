module lathe_fp32_mul_product #(
  parameter int MULTIPLIER_BITS = 24,
  parameter int MULTIPLICAND_BITS = 24
) (
  input  logic [31:0]                                  multiplier,
  input  logic [31:0]                                  multiplicand,
  output logic                                         sign,
  output logic [9:0]                                   exponent,
  output logic [MULTIPLIER_BITS+MULTIPLICAND_BITS-1:0] product,
  output logic                                         is_nan,
  output logic                                         is_infinite,
  output logic                                         is_zero
);

  logic                         multiplier_zero;
  logic                         multiplicand_zero;
  logic                         multiplier_special;
  logic                         multiplicand_special;
  logic                         multiplier_infinite;
  logic                         multiplicand_infinite;
  logic [MULTIPLIER_BITS-1:0]   multiplier_significand;
  logic [MULTIPLICAND_BITS-1:0] multiplicand_significand;

  // fraction bits below the declared widths must be zero, only the nan test reads them
  assign multiplier_zero = multiplier[30:23] == 8'd0;
  assign multiplicand_zero = multiplicand[30:23] == 8'd0;
  assign multiplier_special = multiplier[30:23] == 8'hff;
  assign multiplicand_special = multiplicand[30:23] == 8'hff;
  assign multiplier_infinite = multiplier_special & (multiplier[22:0] == 23'd0);
  assign multiplicand_infinite = multiplicand_special & (multiplicand[22:0] == 23'd0);
  assign multiplier_significand = {1'b1, multiplier[22 -: MULTIPLIER_BITS-1]};
  assign multiplicand_significand = {1'b1, multiplicand[22 -: MULTIPLICAND_BITS-1]};

  assign sign = multiplier[31] ^ multiplicand[31];
  assign exponent = {2'b00, multiplier[30:23]} + {2'b00, multiplicand[30:23]} - 10'd127;
  assign product = multiplier_significand * multiplicand_significand;

  assign is_nan = (multiplier_special & ~multiplier_infinite) | (multiplicand_special & ~multiplicand_infinite) | (multiplier_infinite & multiplicand_zero) | (multiplier_zero & multiplicand_infinite);
  assign is_infinite = multiplier_special | multiplicand_special;
  assign is_zero = multiplier_zero | multiplicand_zero;

endmodule
