module lathe_status_return (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [2:0]       select,
  input  logic [7:0]       bank_busy,
  input  logic [7:0][31:0] bank_data,
  output logic [7:0]       busy,
  output logic [31:0]      data
);

  logic             load;
  logic [7:0]       stage_clk;
  logic             return_clk;
  logic [7:0]       near_busy;
  logic [7:0][31:0] near_data;

  // Both stages run only while the sequencer holds a command, since the
  // status ports of the banks are read at no other time.
  assign load = enable || !rst_n;

  // first stage beside each bank
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        stage_busy;
    logic [31:0] stage_data;

    lathe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[b])
    );

    always_ff @(posedge stage_clk[b]) begin
      if (!rst_n)
        stage_busy <= 1'b0;
      else
        stage_busy <= bank_busy[b];
    end

    always_ff @(posedge stage_clk[b])
      stage_data <= bank_data[b];

    assign near_busy[b] = stage_busy;
    assign near_data[b] = stage_data;
  end

  // second stage, read data of the selected bank only
  lathe_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (!rst_n)
      busy <= 8'd0;
    else
      busy <= near_busy;
  end

  always_ff @(posedge return_clk)
    data <= near_data[select];

endmodule
