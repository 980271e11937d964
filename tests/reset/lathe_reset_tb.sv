`timescale 1ns / 1ps

module lathe_reset_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int SRAMS = 64;
  localparam int NEVER = 1 << 30;

  // pins
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  wire  [7:0]   req_ready;
  wire  [7:0]   feat_valid;
  wire  [255:0] feat_data;
  wire          ring_out_valid;
  wire  [45:0]  ring_out_data;
  wire          ring_out_ready;
  wire  [8:0]   scan_out;

  // Data and scan inputs are left unknown, so that no control output can be
  // known only because its data happened to be.
  lathe_gsu dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (8'd0),
    .req_data       ('x),
    .req_ready      (req_ready),
    .feat_valid     (feat_valid),
    .feat_data      (feat_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('x),
    .ring_id        (2'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "both";
  real   period_ns = 1.2195;
  real   ring_period_ns = 10.0;
  real   ring_phase_ns = 0.37;
  bit    started = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    started = 1'b1;
  end

  // clocks
  initial begin
    wait (started);
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin
    wait (started);
    #(ring_phase_ns);
    forever #(ring_period_ns / 2) ring_clk = ~ring_clk;
  end

  // Edge N of a reset is the first edge that samples it low and edge M the
  // first that samples it high again. Outputs are known from N + 3 (ready) and
  // N + 4 (valid) of the first reset on, and the SRAM enables from N + 5, the
  // edge at which the bank's own reset register is set.
  int core_edge = 0;
  int core_start = NEVER;
  int core_end = NEVER;
  int core_first = NEVER;
  int ring_edge = 0;
  int ring_start = NEVER;
  int ring_end = NEVER;
  int ring_first = NEVER;
  int core_samples = 0;
  int ring_samples = 0;
  int errors = 0;

  always @(posedge clk)
    core_edge++;

  always @(posedge ring_clk)
    ring_edge++;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("RESET MISMATCH at %0t: %s", $realtime, text);
  endfunction

  function automatic bit in_reset(int edge_number, int start, int finish, int from, int to);
    return edge_number >= start + from && (finish == NEVER || edge_number <= finish + to);
  endfunction

  // core outputs after each edge
  always @(negedge clk) begin
    if (core_first != NEVER && core_edge >= core_first + 5)
      lathe_reset_monitor_pkg::checking = 1'b1;
    if (core_first != NEVER && core_edge >= core_first + 3) begin
      core_samples++;
      if ($isunknown(req_ready))
        fail($sformatf("req_ready %b after core edge %0d (N = %0d)", req_ready, core_edge, core_first));
      else if (in_reset(core_edge, core_start, core_end, 3, 2) && req_ready != 8'd0)
        fail($sformatf("req_ready %b after core edge %0d, in reset from N = %0d", req_ready, core_edge, core_start));
      else if (core_end != NEVER && core_edge >= core_end + 3 && req_ready != 8'hff)
        fail($sformatf("req_ready %b after core edge %0d, M = %0d", req_ready, core_edge, core_end));
    end
    if (core_first != NEVER && core_edge >= core_first + 4 && feat_valid !== 8'd0)
      fail($sformatf("feat_valid %b after core edge %0d (N = %0d)", feat_valid, core_edge, core_first));
  end

  // ring outputs after each edge
  always @(negedge ring_clk) begin
    if (ring_first != NEVER && ring_edge >= ring_first + 3) begin
      ring_samples++;
      if ($isunknown(ring_out_ready))
        fail($sformatf("ring_out_ready %b after ring edge %0d (N = %0d)", ring_out_ready, ring_edge, ring_first));
      else if (in_reset(ring_edge, ring_start, ring_end, 3, 2) && ring_out_ready != 1'b0)
        fail($sformatf("ring_out_ready high after ring edge %0d, in reset from N = %0d", ring_edge, ring_start));
      else if (ring_end != NEVER && ring_edge >= ring_end + 3 && ring_out_ready != 1'b1)
        fail($sformatf("ring_out_ready low after ring edge %0d, M = %0d", ring_edge, ring_end));
    end
    if (ring_first != NEVER && ring_edge >= ring_first + 4 && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid %b after ring edge %0d (N = %0d)", ring_out_valid, ring_edge, ring_first));
  end

  function automatic string window(int start, int finish);
    return start == NEVER ? "no reset" : $sformatf("reset N = %0d M = %0d", start, finish);
  endfunction

  // resets change at a falling edge, half a period clear of the sampling edge
  task automatic core_reset();
    if (core_first != NEVER)
      @(negedge clk);
    rst_n = 1'b0;
    core_start = core_edge + 1;
    core_end = NEVER;
    if (core_first == NEVER)
      core_first = core_start;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_end = core_edge + 1;
  endtask

  task automatic ring_reset();
    if (ring_first != NEVER)
      @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_start = ring_edge + 1;
    ring_end = NEVER;
    if (ring_first == NEVER)
      ring_first = ring_start;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_end = ring_edge + 1;
  endtask

  task automatic idle(int ring_cycles);
    repeat (ring_cycles) @(posedge ring_clk);
  endtask

  // tests
  // Each reset alone is tried both from the unknown start, where only its own
  // domain is judged, and after both resets have run.
  initial begin
    wait (started);
    case (test_name)
      "both":
        fork
          core_reset();
          ring_reset();
        join
      "core": begin
        ring_rst_n = 1'b1;
        core_reset();
      end
      "ring": begin
        rst_n = 1'b1;
        ring_reset();
      end
      "core_after", "ring_after": begin
        fork
          core_reset();
          ring_reset();
        join
        idle(30);
        if (test_name == "core_after")
          core_reset();
        else
          ring_reset();
      end
      default:
        $fatal(1, "unknown test %s", test_name);
    endcase
    idle(30);

    if (lathe_reset_monitor_pkg::names.size() != SRAMS)
      fail($sformatf("%0d SRAMs seen, %0d expected", lathe_reset_monitor_pkg::names.size(), SRAMS));
    if (core_first != NEVER && lathe_reset_monitor_pkg::unsampled() != 0)
      fail($sformatf("%0d SRAMs never sampled", lathe_reset_monitor_pkg::unsampled()));
    if (lathe_reset_monitor_pkg::unknown_total() != 0)
      fail($sformatf("%0d unknown SRAM enable samples", lathe_reset_monitor_pkg::unknown_total()));
    if ((core_first != NEVER && core_samples == 0) || (ring_first != NEVER && ring_samples == 0))
      fail("no output sampled");

    $display("%s: core %0d edges, %s, ring %0d edges, %s, %0d SRAMs", test_name, core_edge,
             window(core_start, core_end), ring_edge, window(ring_start, ring_end), lathe_reset_monitor_pkg::names.size());
    if (errors != 0) begin
      $display("RESET FAIL %s: %0d mismatches", test_name, errors);
      $error("reset check failed");
    end else begin
      $display("RESET PASS %s", test_name);
    end
    $finish;
  end

endmodule
