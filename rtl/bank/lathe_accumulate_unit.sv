module lathe_accumulate_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        rd_valid,
  input  logic [9:0]  rd_entry,
  input  logic [31:0] rd_grad,
  input  logic        rd_dirty,
  input  logic [63:0] rd_data,
  output logic        wr_valid,
  output logic [9:0]  wr_entry,
  output logic [63:0] wr_data
);

  logic        forward;
  logic [63:0] operand;
  logic        stage_valid;
  logic [9:0]  stage_entry;

  // operand select
  // the result register holds an accumulate of the same entry that the sram does not have yet
  assign forward = wr_valid & (wr_entry == rd_entry);

  always_comb begin
    if (forward) begin
      operand = wr_data;
    end else if (rd_dirty) begin
      operand = rd_data;
    end else begin
      operand = 64'd0;
    end
  end

  // valid and entry pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      stage_valid <= rd_valid;
      wr_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_entry <= rd_entry;
    wr_entry <= stage_entry;
  end

  // adders, a0 low and a1 high
  for (genvar k = 0; k < 2; k++) begin : g_adder
    logic [31:0] sum;

    lathe_fp32_add u_add (
      .clk    (clk),
      .augend (operand[32*k +: 32]),
      .addend ({rd_grad[16*k +: 16], 16'd0}),
      .result (sum)
    );

    always_ff @(posedge clk) begin
      wr_data[32*k +: 32] <= sum;
    end
  end

endmodule
