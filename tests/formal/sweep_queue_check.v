module sweep_queue_check;

  localparam LANES = 2;
  localparam INPUTS = 3 + LANES * (13 - LANES);

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg started = 1'b0;
  reg [INPUTS-1:0] inputs;
  (* anyseq *) reg [INPUTS-1:0] next_inputs;
  (* anyseq *) reg next_rst;

  wire same_control;
  wire same_written;
  wire same_entry;
  wire consistent;

  // two steps a cycle, inputs change with the rising edge like register outputs
  always @($global_clock) begin
    clk <= !clk;
    started <= started | clk;
    if (!clk) begin
      inputs <= next_inputs;
      rst <= next_rst;
    end
  end

  sweep_queue_miter u_miter (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (inputs[0]),
    .sweep_start  (inputs[1]),
    .entry_start  (inputs[2]),
    .pick_valid   (inputs[3 +: LANES]),
    .pick_entry   (inputs[3 + LANES +: LANES * (11 - LANES)]),
    .scan_done    (inputs[INPUTS-1 -: LANES]),
    .same_control (same_control),
    .same_written (same_written),
    .same_entry   (same_entry),
    .consistent   (consistent)
  );

  always @* begin
    if (started) begin
      assert (same_control);
      assert (same_written);
      assert (consistent);
`ifdef EVERY_CYCLE
      assert (same_entry);
`endif
    end
  end

endmodule
