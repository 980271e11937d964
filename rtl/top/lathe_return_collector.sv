module lathe_return_collector (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       bank_valid,
  input  logic [7:0][2:0]  bank_lane,
  input  logic [7:0][31:0] bank_feature,
  output logic [7:0]       feat_valid,
  output logic [255:0]     feat_data
);

  logic [7:0][7:0]  hit;
  logic [7:0][31:0] selected;
  logic [7:0]       lane_load;
  logic [7:0]       lane_clk;

  for (genvar n = 0; n < 8; n++) begin : g_lane
    logic [31:0] data;

    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign hit[n][b] = bank_valid[b] && bank_lane[b] == 3'(n);
    end

    always_comb begin
      selected[n] = 32'd0;
      for (int b = 0; b < 8; b++) begin
        if (hit[n][b])
          selected[n] = selected[n] | bank_feature[b];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        feat_valid[n] <= 1'b0;
      else
        feat_valid[n] <= hit[n] != 8'd0;
    end

    // feature register, loaded only with a response
    assign lane_load[n] = hit[n] != 8'd0 || !rst_n;

    lathe_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load[n]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[n])
    );

    always_ff @(posedge lane_clk[n])
      data <= selected[n];

    assign feat_data[32*n +: 32] = data;

    one_response: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (hit[n] & (hit[n] - 8'd1)) == 8'd0);
  end

endmodule
