module lathe_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             phase,
  input  logic [7:0][7:0]  head_request,
  input  logic [7:0][45:0] head_data,
  output logic [7:0]       pop,
  output logic [7:0]       bank_valid,
  output logic [7:0]       bank_opcode,
  output logic [7:0][9:0]  bank_entry,
  output logic [7:0][31:0] bank_grad,
  output logic [7:0][2:0]  bank_lane
);

  logic [7:0][7:0]  request;
  logic [7:0][7:0]  grant;
  logic [7:0][45:0] selected;
  logic [7:0][2:0]  selected_lane;

  for (genvar n = 0; n < 8; n++) begin : g_lane
    always_comb begin
      pop[n] = 1'b0;
      for (int b = 0; b < 8; b++)
        pop[n] = pop[n] | grant[b][n];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar n = 0; n < 8; n++) begin : g_request
      assign request[b][n] = head_request[n][b];
    end

    lathe_bank_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[b]),
      .grant   (grant[b])
    );

    // one-hot select of the granted head
    always_comb begin
      selected[b] = 46'd0;
      selected_lane[b] = 3'd0;
      for (int n = 0; n < 8; n++) begin
        if (grant[b][n]) begin
          selected[b] = selected[b] | head_data[n];
          selected_lane[b] = selected_lane[b] | 3'(n);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        bank_valid[b] <= 1'b0;
      else
        bank_valid[b] <= grant[b] != 8'd0;
    end

    always_ff @(posedge clk) begin
      bank_opcode[b] <= selected[b][13];
      bank_entry[b] <= selected[b][12:3];
      bank_grad[b] <= selected[b][45:14];
      bank_lane[b] <= selected_lane[b];
    end

    accumulate_even: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant[b] == 8'd0 || !selected[b][13] || !phase);
  end

endmodule
