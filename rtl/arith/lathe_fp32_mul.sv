module lathe_fp32_mul #(
  parameter int MULTIPLIER_BITS = 24,
  parameter int MULTIPLICAND_BITS = 24
) (
  input  logic [31:0] multiplier,
  input  logic [31:0] multiplicand,
  output logic [31:0] product
);

  logic                                         sign;
  logic [9:0]                                   exponent;
  logic [MULTIPLIER_BITS+MULTIPLICAND_BITS-1:0] significand;
  logic                                         is_nan;
  logic                                         is_infinite;
  logic                                         is_zero;

  lathe_fp32_mul_product #(
    .MULTIPLIER_BITS   (MULTIPLIER_BITS),
    .MULTIPLICAND_BITS (MULTIPLICAND_BITS)
  ) u_product (
    .multiplier   (multiplier),
    .multiplicand (multiplicand),
    .sign         (sign),
    .exponent     (exponent),
    .product      (significand),
    .is_nan       (is_nan),
    .is_infinite  (is_infinite),
    .is_zero      (is_zero)
  );

  lathe_fp32_mul_round #(
    .WIDTH (MULTIPLIER_BITS + MULTIPLICAND_BITS)
  ) u_round (
    .sign        (sign),
    .exponent    (exponent),
    .product     (significand),
    .is_nan      (is_nan),
    .is_infinite (is_infinite),
    .is_zero     (is_zero),
    .result      (product)
  );

endmodule
