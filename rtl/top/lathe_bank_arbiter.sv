module lathe_bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  output logic [7:0] grant
);

  logic [7:0] upper;
  logic [7:0] upper_mask;
  logic [7:0] upper_mask_other;
  logic [7:0] upper_mask_next;
  logic [7:0] upper_first;
  logic [7:0] request_first;

  // round robin
  // Each pointer is held as the mask of the lanes at or above it, 8'hff for
  // pointer 0, to keep the decode out of the arbitration loop.
  assign upper = request & upper_mask;
  assign upper_first = upper & (~upper + 8'd1);
  assign request_first = request & (~request + 8'd1);
  assign grant = (upper != 8'd0) ? upper_first : request_first;

  // lanes above the granted one, or all after lane 7
  always_comb begin
    for (int i = 0; i < 8; i++)
      upper_mask_next[i] = grant[7] || (grant & ~(8'hff << i)) != 8'd0;
  end

  // pointers
  // The parity alternates every cycle, so the pointers of the even and odd
  // cycles are kept as the one of this cycle and the other, and swap at
  // each edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_mask <= 8'hff;
      upper_mask_other <= 8'hff;
    end else begin
      upper_mask <= upper_mask_other;
      if (grant != 8'd0)
        upper_mask_other <= upper_mask_next;
      else
        upper_mask_other <= upper_mask;
    end
  end

  one_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant & (grant - 8'd1)) == 8'd0);
  grant_requested: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant & ~request) == 8'd0);
  mask_form: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) upper_mask[7] && (~upper_mask & (~upper_mask + 8'd1)) == 8'd0);

endmodule
