module lathe_adam_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [127:0] in_param,
  input  logic [63:0]  in_acc,
  input  logic [31:0]  lr,
  input  logic [31:0]  eps,
  input  logic [31:0]  beta1,
  input  logic [31:0]  beta2,
  output logic         out_valid,
  output logic [127:0] out_param
);

  localparam int LATENCY = 14;

  // stage that loads the result of parameter 0 into the output register
  localparam int LAST = LATENCY - 2;

  logic [LAST:0]  first;
  logic [15:0]    gradient_in [2];
  logic [15:0]    held_gradient;
  logic [15:0]    held_moment;
  logic [15:0]    held_variance;
  logic [31:0]    held_parameter;
  logic [15:0]    gradient_0;
  logic [15:0]    moment_0;
  logic [15:0]    variance_0;
  logic [31:0]    parameter_line [LAST-1];
  logic [31:0]    moment_decay;
  logic [31:0]    moment_gain;
  logic [31:0]    gradient_square;
  logic [31:0]    variance_decay;
  logic [23:0]    moment_decay_1;
  logic [23:0]    moment_gain_1;
  logic [22:0]    gradient_square_1;
  logic [23:0]    variance_decay_1;
  logic [31:0]    variance_gain;
  logic [23:0]    variance_decay_2;
  logic [31:0]    variance_gain_2;
  logic [15:0]    new_moment;
  logic [15:0]    new_variance;
  logic [15:0]    moment_line [3:LAST-1];
  logic [15:0]    variance_line [4:LAST-1];
  logic [15:0]    root;
  logic [15:0]    denominator;
  logic [15:0]    denominator_6;
  logic [15:0]    reciprocal;
  logic [15:0]    reciprocal_7;
  logic [31:0]    step;
  logic [23:0]    step_8;
  logic           update_sign;
  logic [9:0]     update_exponent;
  logic [39:0]    update_product;
  logic           update_nan;
  logic           update_infinite;
  logic           update_zero;
  logic           update_sign_9;
  logic [9:0]     update_exponent_9;
  logic [39:0]    update_product_9;
  logic           update_nan_9;
  logic           update_infinite_9;
  logic           update_zero_9;
  logic [31:0]    update;
  logic [31:0]    update_10;
  logic [31:0]    new_parameter;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      first <= '0;
      out_valid <= 1'b0;
    end else begin
      first <= {first[LAST-1:0], in_valid};
      out_valid <= first[LAST];
    end
  end

  // input
  // parameter 1 is held for one cycle and then follows parameter 0 through the same stages
  for (genvar k = 0; k < 2; k++) begin : g_gradient
    lathe_bf16_round u_round (
      .value   (in_acc[32*k +: 32]),
      .rounded (gradient_in[k])
    );
  end

  always_ff @(posedge clk) begin
    held_gradient <= gradient_in[1];
    held_moment <= in_param[95:80];
    held_variance <= in_param[127:112];
    held_parameter <= in_param[63:32];
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      gradient_0 <= gradient_in[0];
      moment_0 <= in_param[79:64];
      variance_0 <= in_param[111:96];
    end else begin
      gradient_0 <= held_gradient;
      moment_0 <= held_moment;
      variance_0 <= held_variance;
    end
  end

  always_ff @(posedge clk) begin
    parameter_line[0] <= in_valid ? in_param[31:0] : held_parameter;
    for (int n = 1; n < LAST - 1; n++) begin
      parameter_line[n] <= parameter_line[n-1];
    end
  end

  // products
  lathe_fp32_mul #(
    .MULTIPLIER_BITS   (8),
    .MULTIPLICAND_BITS (8)
  ) u_moment_decay (
    .multiplier   ({beta1[15:0], 16'd0}),
    .multiplicand ({moment_0, 16'd0}),
    .product      (moment_decay)
  );

  lathe_fp32_mul #(
    .MULTIPLIER_BITS   (8),
    .MULTIPLICAND_BITS (8)
  ) u_moment_gain (
    .multiplier   ({beta1[31:16], 16'd0}),
    .multiplicand ({gradient_0, 16'd0}),
    .product      (moment_gain)
  );

  lathe_fp32_mul #(
    .MULTIPLIER_BITS   (8),
    .MULTIPLICAND_BITS (8)
  ) u_gradient_square (
    .multiplier   ({gradient_0, 16'd0}),
    .multiplicand ({gradient_0, 16'd0}),
    .product      (gradient_square)
  );

  lathe_fp32_mul #(
    .MULTIPLIER_BITS   (8),
    .MULTIPLICAND_BITS (8)
  ) u_variance_decay (
    .multiplier   ({beta2[15:0], 16'd0}),
    .multiplicand ({variance_0, 16'd0}),
    .product      (variance_decay)
  );

  always_ff @(posedge clk) begin
    moment_decay_1 <= moment_decay[31:8];
    moment_gain_1 <= moment_gain[31:8];
    gradient_square_1 <= gradient_square[30:8];
    variance_decay_1 <= variance_decay[31:8];
  end

  // first moment
  lathe_fp32_add #(
    .FRACTION_BITS (7)
  ) u_moment_sum (
    .clk    (clk),
    .augend ({moment_decay_1, 8'd0}),
    .addend ({moment_gain_1, 8'd0}),
    .result (new_moment)
  );

  lathe_fp32_mul #(
    .MULTIPLIER_BITS   (8),
    .MULTIPLICAND_BITS (16)
  ) u_variance_gain (
    .multiplier   ({beta2[31:16], 16'd0}),
    .multiplicand ({1'b0, gradient_square_1, 8'd0}),
    .product      (variance_gain)
  );

  always_ff @(posedge clk) begin
    variance_decay_2 <= variance_decay_1;
    variance_gain_2 <= variance_gain;
    moment_line[3] <= new_moment;
    for (int n = 4; n < LAST; n++) begin
      moment_line[n] <= moment_line[n-1];
    end
  end

  // second moment
  lathe_fp32_add #(
    .FRACTION_BITS (7)
  ) u_variance_sum (
    .clk    (clk),
    .augend ({variance_decay_2, 8'd0}),
    .addend (variance_gain_2),
    .result (new_variance)
  );

  always_ff @(posedge clk) begin
    variance_line[4] <= new_variance;
    for (int n = 5; n < LAST; n++) begin
      variance_line[n] <= variance_line[n-1];
    end
  end

  // denominator
  lathe_sqrt16 u_root (
    .value (variance_line[4]),
    .root  (root)
  );

  lathe_fp32_add #(
    .FRACTION_BITS (7)
  ) u_denominator (
    .clk    (clk),
    .augend ({root, 16'd0}),
    .addend (eps),
    .result (denominator)
  );

  always_ff @(posedge clk) begin
    denominator_6 <= denominator;
  end

  // reciprocal and step
  lathe_recip16 u_reciprocal (
    .value      (denominator_6),
    .reciprocal (reciprocal)
  );

  always_ff @(posedge clk) begin
    reciprocal_7 <= reciprocal;
  end

  lathe_fp32_mul #(
    .MULTIPLIER_BITS   (8),
    .MULTIPLICAND_BITS (8)
  ) u_step (
    .multiplier   ({moment_line[7], 16'd0}),
    .multiplicand ({reciprocal_7, 16'd0}),
    .product      (step)
  );

  always_ff @(posedge clk) begin
    step_8 <= step[31:8];
  end

  // update
  lathe_fp32_mul_product #(
    .MULTIPLIER_BITS   (24),
    .MULTIPLICAND_BITS (16)
  ) u_update_product (
    .multiplier   (lr),
    .multiplicand ({step_8, 8'd0}),
    .sign         (update_sign),
    .exponent     (update_exponent),
    .product      (update_product),
    .is_nan       (update_nan),
    .is_infinite  (update_infinite),
    .is_zero      (update_zero)
  );

  always_ff @(posedge clk) begin
    update_sign_9 <= update_sign;
    update_exponent_9 <= update_exponent;
    update_product_9 <= update_product;
    update_nan_9 <= update_nan;
    update_infinite_9 <= update_infinite;
    update_zero_9 <= update_zero;
  end

  lathe_fp32_mul_round #(
    .WIDTH (40)
  ) u_update_round (
    .sign        (update_sign_9),
    .exponent    (update_exponent_9),
    .product     (update_product_9),
    .is_nan      (update_nan_9),
    .is_infinite (update_infinite_9),
    .is_zero     (update_zero_9),
    .result      (update)
  );

  always_ff @(posedge clk) begin
    update_10 <= update;
  end

  // new parameter
  lathe_fp32_add u_parameter_sum (
    .clk    (clk),
    .augend (parameter_line[LAST-2]),
    .addend ({~update_10[31], update_10[30:0]}),
    .result (new_parameter)
  );

  // output
  // the half of parameter 0 holds for one cycle while parameter 1 arrives
  always_ff @(posedge clk) begin
    if (!first[LAST]) begin
      out_param[31:0] <= new_parameter;
      out_param[79:64] <= moment_line[LAST-1];
      out_param[111:96] <= variance_line[LAST-1];
    end
    out_param[63:32] <= new_parameter;
    out_param[95:80] <= moment_line[LAST-1];
    out_param[127:112] <= variance_line[LAST-1];
  end

endmodule
