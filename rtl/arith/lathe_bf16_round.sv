module lathe_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic [7:0] exponent;
  logic       round_up;

  assign exponent = value[30:23];
  assign round_up = value[15] & (value[16] | (|value[14:0]));

  // a carry runs into the exponent, so 0x7f7f rounds up to infinity
  always_comb begin
    if (exponent == 8'hff && value[22:0] != 23'd0) begin
      rounded = 16'h7fc0;
    end else if (exponent == 8'hff) begin
      rounded = value[31:16];
    end else if (exponent == 8'd0) begin
      rounded = {value[31], 15'd0};
    end else begin
      rounded = value[31:16] + {15'd0, round_up};
    end
  end

endmodule
