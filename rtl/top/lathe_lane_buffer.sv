module lathe_lane_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_rst_n,
  input  logic        open,
  input  logic        scan_en,
  input  logic        phase,
  input  logic        in_valid,
  input  logic [45:0] in_data,
  output logic        in_ready,
  output logic        head_valid,
  output logic [7:0]  head_request,
  output logic [45:0] head_data,
  input  logic        pop
);

  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        write_slot;
  logic        read_slot;
  logic        push;
  logic [1:0]  slot_load;
  logic [1:0]  slot_clk;
  logic [7:0]  head_bank;
  logic        head_accumulate;
  logic        head_eligible;
  logic        accumulate_next;
  logic [2:0]  second_index;
  logic        second_accumulate;
  logic [7:0]  incoming_bank;
  logic [7:0]  second_bank;
  logic [7:0]  bank_after_pop;
  logic [7:0]  bank_without_pop;
  logic        accumulate_after_pop;
  logic        accumulate_without_pop;

  assign push = in_valid && in_ready;
  assign head_valid = count != 2'd0;
  assign head_data = read_slot ? g_slot[1].data : g_slot[0].data;
  assign second_index = read_slot ? g_slot[0].data[2:0] : g_slot[1].data[2:0];
  assign second_accumulate = read_slot ? g_slot[0].data[13] : g_slot[1].data[13];

  // occupancy and pointers
  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 2'd1;
    else if (pop && !push)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      count <= count_next;
      if (push)
        write_slot <= !write_slot;
      if (pop)
        read_slot <= !read_slot;
    end
  end

  // decoded head
  // The bank of the next head, and whether it may be granted in the next
  // cycle, are registered, so that the arbitration loop starts at a
  // flip-flop and not behind the slot mux or the phase.
  assign incoming_bank = push ? 8'd1 << in_data[2:0] : 8'd0;
  assign second_bank = 8'd1 << second_index;
  assign bank_after_pop = count == 2'd2 ? second_bank : incoming_bank;
  assign bank_without_pop = count == 2'd0 ? incoming_bank : head_bank;
  assign accumulate_after_pop = count == 2'd2 ? second_accumulate : in_data[13];
  assign accumulate_without_pop = count == 2'd0 ? in_data[13] : head_accumulate;

  assign accumulate_next = pop ? accumulate_after_pop : accumulate_without_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_bank <= 8'd0;
      head_accumulate <= 1'b0;
      head_eligible <= 1'b1;
    end else begin
      head_bank <= pop ? bank_after_pop : bank_without_pop;
      head_accumulate <= accumulate_next;
      head_eligible <= !accumulate_next || phase;
    end
  end

  assign head_request = head_eligible ? head_bank : 8'd0;

  // ready register
  // It leaves and enters reset one edge ahead of the lane logic, so it is
  // low in every cycle in which the lane itself is held in reset.
  always_ff @(posedge clk) begin
    if (!ready_rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= open && (!rst_n || count_next != 2'd2);
  end

  // slot storage
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic [45:0] data;

    assign slot_load[i] = (push && write_slot == 1'(i)) || !rst_n;

    lathe_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i])
      data <= in_data;
  end

  // checks
  transfer_in_reset: assert property (@(posedge clk) !(in_valid && in_ready) || rst_n);
  pop_when_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !pop || head_valid);
  head_decoded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_bank == (head_valid ? 8'd1 << head_data[2:0] : 8'd0));
  head_opcode: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !head_valid || head_accumulate == head_data[13]);
  head_parity: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_eligible == (!head_accumulate || !phase));

endmodule
