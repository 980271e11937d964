module lathe_fp32_add_round #(
  parameter int FRACTION_BITS = 23
) (
  input  logic                     sign,
  input  logic [7:0]               exponent,
  input  logic                     subtract,
  input  logic                     near,
  input  logic [23:0]              larger,
  input  logic [26:0]              aligned,
  input  logic [24:0]              difference,
  input  logic                     is_nan,
  input  logic                     is_infinite,
  output logic [FRACTION_BITS+8:0] result
);

  logic [27:0]              total;
  logic [23:0]              far_mantissa;
  logic                     far_guard;
  logic                     far_sticky;
  logic [9:0]               far_scale;
  logic [4:0]               leading_zeros;
  logic [24:0]              near_normalized;
  logic                     use_near;
  logic [23:0]              mantissa;
  logic                     guard;
  logic                     sticky;
  logic [9:0]               scale;
  logic                     zero;
  logic [FRACTION_BITS-1:0] fraction;
  logic                     carry_fp32;
  logic                     carry;
  logic [9:0]               exponent_fp32;
  logic [9:0]               final_exponent;

  // far path sum
  always_comb begin
    if (subtract) begin
      total = {1'b0, larger, 3'd0} - {1'b0, aligned};
    end else begin
      total = {1'b0, larger, 3'd0} + {1'b0, aligned};
    end
  end

  always_comb begin
    if (total[27]) begin
      far_mantissa = total[27:4];
      far_guard = total[3];
      far_sticky = |total[2:0];
      far_scale = {2'b00, exponent} + 10'd1;
    end else if (total[26]) begin
      far_mantissa = total[26:3];
      far_guard = total[2];
      far_sticky = |total[1:0];
      far_scale = {2'b00, exponent};
    end else begin
      far_mantissa = total[25:2];
      far_guard = total[1];
      far_sticky = total[0];
      far_scale = {2'b00, exponent} - 10'd1;
    end
  end

  // near path normalization
  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (difference[i]) begin
        leading_zeros = 5'(24 - i);
      end
    end
  end

  assign near_normalized = difference << leading_zeros;

  // path select
  // a near difference that keeps its top bit is inexact and is taken from the far path
  assign use_near = near & ~difference[24];
  assign mantissa = use_near ? near_normalized[24:1] : far_mantissa;
  assign guard = use_near ? 1'b0 : far_guard;
  assign sticky = use_near ? 1'b0 : far_sticky;
  assign scale = use_near ? {2'b00, exponent} - {5'd0, leading_zeros} : far_scale;
  assign zero = use_near ? difference == 25'd0 : total == 28'd0;

  // rounding
  // a bf16 result is rounded again from the 24-bit result without forming it, and only
  // the 24-bit rounding decides an underflow
  generate
    if (FRACTION_BITS == 23) begin : g_single
      logic [23:0] rounded;

      assign rounded = {1'b0, mantissa[22:0]} + {23'd0, guard & (sticky | mantissa[0])};
      assign fraction = rounded[22:0];
      assign carry_fp32 = rounded[23];
      assign carry = rounded[23];
    end else begin : g_double
      logic       round_up;
      logic       low_ones;
      logic       carry_low;
      logic       second_guard;
      logic       second_sticky;
      logic [7:0] rounded;

      assign round_up = guard & (sticky | mantissa[0]);
      assign low_ones = mantissa[14:0] == 15'h7fff;
      assign carry_low = round_up & mantissa[15] & low_ones;
      assign second_guard = round_up ? mantissa[15] ^ low_ones : mantissa[15];
      assign second_sticky = round_up ? ~low_ones : mantissa[14:0] != 15'd0;
      assign rounded = {1'b0, mantissa[22:16]} + {7'd0, carry_low | (second_guard & (second_sticky | mantissa[16]))};
      assign fraction = rounded[6:0];
      assign carry_fp32 = carry_low & (mantissa[22:16] == 7'h7f);
      assign carry = rounded[7];
    end
  endgenerate

  assign exponent_fp32 = scale + {9'd0, carry_fp32};
  assign final_exponent = scale + {9'd0, carry};

  // packing, bit 9 of the exponent marks an underflow
  always_comb begin
    if (is_nan) begin
      result = {1'b0, 8'hff, 1'b1, {(FRACTION_BITS-1){1'b0}}};
    end else if (is_infinite) begin
      result = {sign, 8'hff, {FRACTION_BITS{1'b0}}};
    end else if (zero) begin
      result = {sign & ~use_near, {(FRACTION_BITS+8){1'b0}}};
    end else if (exponent_fp32[9] || exponent_fp32 == 10'd0) begin
      result = {sign, {(FRACTION_BITS+8){1'b0}}};
    end else if (final_exponent[8] || final_exponent[7:0] == 8'hff) begin
      result = {sign, 8'hff, {FRACTION_BITS{1'b0}}};
    end else begin
      result = {sign, final_exponent[7:0], fraction};
    end
  end

endmodule
