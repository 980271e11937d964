module lathe_fp32_mul_round #(
  parameter int WIDTH = 48
) (
  input  logic             sign,
  input  logic [9:0]       exponent,
  input  logic [WIDTH-1:0] product,
  input  logic             is_nan,
  input  logic             is_infinite,
  input  logic             is_zero,
  output logic [31:0]      result
);

  logic [WIDTH-1:0] normalized;
  logic [23:0]      rounded;
  logic [9:0]       final_exponent;

  // normalization
  assign normalized = product[WIDTH-1] ? product : {product[WIDTH-2:0], 1'b0};

  generate
    if (WIDTH > 25) begin : g_round
      logic guard;
      logic sticky;
      logic round_up;

      assign guard = normalized[WIDTH-25];
      assign sticky = |normalized[WIDTH-26:0];
      assign round_up = guard & (sticky | normalized[WIDTH-24]);
      assign rounded = {1'b0, normalized[WIDTH-2 -: 23]} + {23'd0, round_up};
    end else begin : g_exact
      assign rounded = 24'(normalized[WIDTH-2:0]) << (24 - WIDTH);
    end
  endgenerate

  assign final_exponent = exponent + {9'd0, product[WIDTH-1]} + {9'd0, rounded[23]};

  // packing, bit 9 of the exponent marks an underflow
  always_comb begin
    if (is_nan) begin
      result = 32'h7fc00000;
    end else if (is_infinite) begin
      result = {sign, 8'hff, 23'd0};
    end else if (is_zero || final_exponent[9] || final_exponent == 10'd0) begin
      result = {sign, 31'd0};
    end else if (final_exponent[8] || final_exponent[7:0] == 8'hff) begin
      result = {sign, 8'hff, 23'd0};
    end else begin
      result = {sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
