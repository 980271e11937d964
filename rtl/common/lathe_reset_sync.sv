module lathe_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_in_n};
    reset_out_n <= stages[1];
  end

endmodule
