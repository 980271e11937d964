module lathe_sweep_control #(
  parameter int LANES = 1,
  parameter int LATENCY = 10
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         sweep_start,
  input  logic                         entry_start,
  input  logic [LANES-1:0]             pick_valid,
  input  logic [LANES-1:0][10-LANES:0] pick_entry,
  input  logic [LANES-1:0]             scan_done,
  input  logic [LANES-1:0]             write_valid,
  output logic [LANES-1:0]             issue,
  output logic [LANES-1:0]             feed_valid,
  output logic [LANES-1:0][10-LANES:0] write_entry,
  output logic                         sts_busy
);

  // entries in flight in a lane, each written LATENCY + 1 edges after its read, one read every second edge
  localparam int QUEUE_DEPTH = LATENCY / 2 + 1;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic             phase;
  logic             entry_running;
  logic [LANES-1:0] queue_empty;
  logic             sweep_finished;

  // sweep reads only at every second edge, so the odd read-to-write distance keeps writes off them
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= sts_busy & ~phase;
    end
  end

  assign issue = pick_valid & {LANES{phase}};

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid <= '0;
    end else begin
      feed_valid <= issue;
    end
  end

  // entries in flight in each Adam lane, in read order
  for (genvar l = 0; l < LANES; l++) begin : gen_queue
    logic [10-LANES:0]       slots [QUEUE_DEPTH];
    logic [POINTER_BITS-1:0] push_pointer;
    logic [POINTER_BITS-1:0] pop_pointer;
    logic [COUNT_BITS-1:0]   count;

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : gen_slot
      logic              gated_clk;
      logic [10-LANES:0] slot;

      lathe_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | (issue[l] & (push_pointer == POINTER_BITS'(k)))),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        slot <= pick_entry[l];
      end

      assign slots[k] = slot;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        push_pointer <= '0;
        pop_pointer <= '0;
        count <= '0;
      end else begin
        if (issue[l]) begin
          push_pointer <= (push_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : push_pointer + 1'b1;
        end

        if (write_valid[l]) begin
          pop_pointer <= (pop_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : pop_pointer + 1'b1;
        end

        count <= count + COUNT_BITS'(issue[l]) - COUNT_BITS'(write_valid[l]);
      end
    end

    always_comb begin
      write_entry[l] = '0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (pop_pointer == POINTER_BITS'(k)) begin
          write_entry[l] = slots[k];
        end
      end
    end

    assign queue_empty[l] = count == '0;

    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(issue[l] && count == COUNT_BITS'(QUEUE_DEPTH)));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_valid[l] && queue_empty[l]));
  end

  // busy from the command's acceptance to the edge after its last SRAM access
  assign sweep_finished = &scan_done & &queue_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_running <= 1'b0;
      sts_busy <= 1'b0;
    end else begin
      entry_running <= entry_start;
      sts_busy <= sweep_start | entry_start | (sts_busy & ~entry_running & ~sweep_finished);
    end
  end

endmodule
