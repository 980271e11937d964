module lathe_bank_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic        req_opcode,
  input  logic [9:0]  req_entry,
  input  logic [31:0] req_grad,
  input  logic [2:0]  req_lane,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [3:0]  cmd_addr,
  input  logic [31:0] cmd_data,
  output logic        rst,
  output logic        request_valid,
  output logic        request_opcode,
  output logic [9:0]  request_entry,
  output logic [31:0] request_grad,
  output logic [2:0]  request_lane,
  output logic        command_valid,
  output logic [1:0]  command_op,
  output logic [3:0]  command_addr,
  output logic [31:0] command_data
);

  // bank reset, distributed from here
  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_opcode <= req_opcode;
    request_entry <= req_entry;
    request_grad <= req_grad;
    request_lane <= req_lane;
    command_op <= cmd_op;
    command_addr <= cmd_addr;
    command_data <= cmd_data;
  end

endmodule
