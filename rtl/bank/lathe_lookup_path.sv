module lathe_lookup_path (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lookup_valid,
  input  logic [2:0]  lookup_lane,
  input  logic [63:0] param_data,
  output logic        rsp_valid,
  output logic [2:0]  rsp_lane,
  output logic [31:0] rsp_feature
);

  logic        read_valid;
  logic [2:0]  read_lane;
  logic [15:0] feature0;
  logic [15:0] feature1;
  logic        response_clk;

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= lookup_lane;
  end

  lathe_bf16_round u_round0 (
    .value   (param_data[31:0]),
    .rounded (feature0)
  );

  lathe_bf16_round u_round1 (
    .value   (param_data[63:32]),
    .rounded (feature1)
  );

  // response register
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= read_valid;
    end
  end

  lathe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rst | read_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_lane <= read_lane;
    rsp_feature <= {feature1, feature0};
  end

endmodule
