module sweep_queue_miter #(
  parameter int LANES = 2,
  parameter int LATENCY = 14
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         sweep_start,
  input  logic                         entry_start,
  input  logic [LANES-1:0]             pick_valid,
  input  logic [LANES-1:0][10-LANES:0] pick_entry,
  input  logic [LANES-1:0]             scan_done,
  output logic                         same_control,
  output logic                         same_written,
  output logic                         same_entry,
  output logic                         consistent
);

  logic [LANES-1:0]             write_valid;
  logic [LANES-1:0]             issue [2];
  logic [LANES-1:0]             feed_valid [2];
  logic [LANES-1:0][10-LANES:0] write_entry [2];
  logic                         sts_busy [2];

  lathe_sweep_control #(
    .LANES   (LANES),
    .LATENCY (LATENCY)
  ) u_reference (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sweep_start (sweep_start),
    .entry_start (entry_start),
    .pick_valid  (pick_valid),
    .pick_entry  (pick_entry),
    .scan_done   (scan_done),
    .write_valid (write_valid),
    .issue       (issue[0]),
    .feed_valid  (feed_valid[0]),
    .write_entry (write_entry[0]),
    .sts_busy    (sts_busy[0])
  );

  lathe_sweep_control_mutant #(
    .LANES   (LANES),
    .LATENCY (LATENCY)
  ) u_mutant (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sweep_start (sweep_start),
    .entry_start (entry_start),
    .pick_valid  (pick_valid),
    .pick_entry  (pick_entry),
    .scan_done   (scan_done),
    .write_valid (write_valid),
    .issue       (issue[1]),
    .feed_valid  (feed_valid[1]),
    .write_entry (write_entry[1]),
    .sts_busy    (sts_busy[1])
  );

  // write_valid as in lathe_bank, from the Adam lanes' own valid pipeline
  for (genvar l = 0; l < LANES; l++) begin : gen_adam
    lathe_adam_lane u_adam_lane (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (feed_valid[0][l]),
      .in_param  ('0),
      .in_acc    ('0),
      .lr        ('0),
      .eps       ('0),
      .beta1     ('0),
      .beta2     ('0),
      .out_valid (write_valid[l]),
      .out_param ()
    );
  end

  // output comparison
  assign same_control = issue[0] == issue[1] && feed_valid[0] == feed_valid[1] && sts_busy[0] == sts_busy[1];

  always_comb begin
    same_written = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (write_valid[l] && write_entry[0][l] != write_entry[1][l]) begin
        same_written = 1'b0;
      end
    end
  end

  assign same_entry = write_entry[0] == write_entry[1];

  // Invariants that make the proof inductive. They are asserted like the outputs, never assumed.
  localparam int QUEUE_DEPTH = LATENCY / 2 + 1;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [LANES-1:0] lane_consistent;

  for (genvar l = 0; l < LANES; l++) begin : gen_invariant
    logic [LATENCY:0]        in_flight;
    logic [POINTER_BITS-1:0] push_pointer;
    logic [POINTER_BITS-1:0] pop_pointer;
    logic [31:0]             count;
    logic [QUEUE_DEPTH-1:0]  pending;
    logic [QUEUE_DEPTH-1:0]  slot_equal;

    assign in_flight = {write_valid[l], gen_adam[l].u_adam_lane.first, feed_valid[0][l]};
    assign push_pointer = u_reference.gen_queue[l].push_pointer;
    assign pop_pointer = u_reference.gen_queue[l].pop_pointer;
    assign count = 32'(u_reference.gen_queue[l].count);

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : gen_slot
      assign pending[k] = ((k + QUEUE_DEPTH - int'(pop_pointer)) % QUEUE_DEPTH) < count;
      assign slot_equal[k] = u_reference.gen_queue[l].gen_slot[k].slot == u_mutant.gen_queue[l].gen_slot[k].slot;
    end

    // one entry for every issue of the last LATENCY + 1 edges, never two issues at adjacent edges
    assign lane_consistent[l] = count == $countones(in_flight)
                              && (in_flight & (in_flight >> 1)) == '0
                              && (int'(push_pointer) + QUEUE_DEPTH - int'(pop_pointer)) % QUEUE_DEPTH == count % QUEUE_DEPTH
                              && u_mutant.gen_queue[l].push_pointer == push_pointer
                              && u_mutant.gen_queue[l].pop_pointer == pop_pointer
                              && u_mutant.gen_queue[l].count == u_reference.gen_queue[l].count
                              && (slot_equal | ~pending) == '1;
  end

  assign consistent = &lane_consistent
                    && !(feed_valid[0] != '0 && u_reference.phase)
                    && u_mutant.phase == u_reference.phase
                    && u_mutant.entry_running == u_reference.entry_running;

endmodule
