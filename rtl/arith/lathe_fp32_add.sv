module lathe_fp32_add #(
  parameter int FRACTION_BITS = 23
) (
  input  logic                     clk,
  input  logic [31:0]              augend,
  input  logic [31:0]              addend,
  output logic [FRACTION_BITS+8:0] result
);

  logic        sign;
  logic [7:0]  exponent;
  logic        subtract;
  logic        near;
  logic [23:0] larger;
  logic [26:0] aligned;
  logic [24:0] difference;
  logic        is_nan;
  logic        is_infinite;
  logic        sign_q;
  logic [7:0]  exponent_q;
  logic        subtract_q;
  logic        near_q;
  logic [23:0] larger_q;
  logic [26:0] aligned_q;
  logic [24:0] difference_q;
  logic        is_nan_q;
  logic        is_infinite_q;

  lathe_fp32_add_align u_align (
    .augend      (augend),
    .addend      (addend),
    .sign        (sign),
    .exponent    (exponent),
    .subtract    (subtract),
    .near        (near),
    .larger      (larger),
    .aligned     (aligned),
    .difference  (difference),
    .is_nan      (is_nan),
    .is_infinite (is_infinite)
  );

  // the result follows one cycle after the operands
  always_ff @(posedge clk) begin
    sign_q <= sign;
    exponent_q <= exponent;
    subtract_q <= subtract;
    near_q <= near;
    larger_q <= larger;
    aligned_q <= aligned;
    difference_q <= difference;
    is_nan_q <= is_nan;
    is_infinite_q <= is_infinite;
  end

  lathe_fp32_add_round #(
    .FRACTION_BITS (FRACTION_BITS)
  ) u_round (
    .sign        (sign_q),
    .exponent    (exponent_q),
    .subtract    (subtract_q),
    .near        (near_q),
    .larger      (larger_q),
    .aligned     (aligned_q),
    .difference  (difference_q),
    .is_nan      (is_nan_q),
    .is_infinite (is_infinite_q),
    .result      (result)
  );

endmodule
