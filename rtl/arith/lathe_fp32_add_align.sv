module lathe_fp32_add_align (
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic        subtract,
  output logic        near,
  output logic [23:0] larger,
  output logic [26:0] aligned,
  output logic [24:0] difference,
  output logic        is_nan,
  output logic        is_infinite
);

  logic        augend_zero;
  logic        addend_zero;
  logic        augend_special;
  logic        addend_special;
  logic [23:0] augend_significand;
  logic [23:0] addend_significand;
  logic [8:0]  augend_lead;
  logic [8:0]  addend_lead;
  logic        augend_first;
  logic        same_exponent;
  logic        augend_one_ahead;
  logic        addend_one_ahead;
  logic [4:0]  augend_shift;
  logic [4:0]  addend_shift;
  logic [50:0] augend_shifted;
  logic [50:0] addend_shifted;
  logic [24:0] augend_minus_addend;
  logic [24:0] addend_minus_augend;
  logic [25:0] augend_twice_minus_addend;
  logic [25:0] addend_twice_minus_augend;

  // unpack
  assign augend_zero = augend[30:23] == 8'd0;
  assign addend_zero = addend[30:23] == 8'd0;
  assign augend_special = augend[30:23] == 8'hff;
  assign addend_special = addend[30:23] == 8'hff;
  assign augend_significand = augend_zero ? 24'd0 : {1'b1, augend[22:0]};
  assign addend_significand = addend_zero ? 24'd0 : {1'b1, addend[22:0]};
  assign subtract = augend[31] ^ addend[31];

  // exponent distance
  assign augend_lead = {1'b0, augend[30:23]} - {1'b0, addend[30:23]};
  assign addend_lead = {1'b0, addend[30:23]} - {1'b0, augend[30:23]};
  assign augend_first = ~augend_lead[8];
  assign same_exponent = augend[30:23] == addend[30:23];
  assign augend_one_ahead = augend_lead == 9'd1;
  assign addend_one_ahead = addend_lead == 9'd1;
  assign exponent = augend_first ? augend[30:23] : addend[30:23];

  // far path alignment
  // both operands are shifted at once and the trailing one is kept, to save the compare before the shifter
  assign augend_shift = addend_lead[7:0] > 8'd27 ? 5'd27 : addend_lead[4:0];
  assign addend_shift = augend_lead[7:0] > 8'd27 ? 5'd27 : augend_lead[4:0];
  assign augend_shifted = {augend_significand, 27'd0} >> augend_shift;
  assign addend_shifted = {addend_significand, 27'd0} >> addend_shift;
  assign larger = augend_first ? augend_significand : addend_significand;
  assign aligned = augend_first ? {addend_shifted[50:25], |addend_shifted[24:0]} : {augend_shifted[50:25], |augend_shifted[24:0]};

  // near path differences
  assign augend_minus_addend = {1'b0, augend_significand} - {1'b0, addend_significand};
  assign addend_minus_augend = {1'b0, addend_significand} - {1'b0, augend_significand};
  assign augend_twice_minus_addend = {1'b0, augend_significand, 1'b0} - {2'b00, addend_significand};
  assign addend_twice_minus_augend = {1'b0, addend_significand, 1'b0} - {2'b00, augend_significand};
  assign near = subtract & (same_exponent | augend_one_ahead | addend_one_ahead);

  always_comb begin
    if (augend_one_ahead) begin
      difference = augend_twice_minus_addend[24:0];
    end else if (addend_one_ahead) begin
      difference = addend_twice_minus_augend[24:0];
    end else if (augend_minus_addend[24]) begin
      difference = {addend_minus_augend[23:0], 1'b0};
    end else begin
      difference = {augend_minus_addend[23:0], 1'b0};
    end
  end

  // specials and sign
  assign is_nan = (augend_special & (augend[22:0] != 23'd0)) | (addend_special & (addend[22:0] != 23'd0)) | (augend_special & addend_special & subtract);
  assign is_infinite = augend_special | addend_special;

  always_comb begin
    if (augend_special) begin
      sign = augend[31];
    end else if (addend_special) begin
      sign = addend[31];
    end else if (same_exponent & subtract) begin
      sign = augend_minus_addend[24] ? addend[31] : augend[31];
    end else if (augend_first) begin
      sign = augend[31];
    end else begin
      sign = addend[31];
    end
  end

endmodule
