module lathe_pipe #(
  parameter int VALID_WIDTH = 1,
  parameter int DATA_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [VALID_WIDTH-1:0] in_valid,
  input  logic [DATA_WIDTH-1:0]  in_data,
  output logic [VALID_WIDTH-1:0] out_valid,
  output logic [DATA_WIDTH-1:0]  out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= '0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk)
    out_data <= in_data;

endmodule
