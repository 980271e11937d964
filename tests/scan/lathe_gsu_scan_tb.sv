`timescale 1ns / 1ps

module lathe_gsu_scan_tb;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       scan_en = 1'b1;
  logic [8:0] scan_in;
  wire  [8:0] scan_out;
  logic       core_done;
  logic       ring_done;
  int         core_errors;
  int         ring_errors;

  // both clocks at the shift period, the ring clock a quarter period behind
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  // functional inputs stay unknown, since the shift must not depend on them
  lathe_gsu dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'bx),
    .ring_rst_n     (1'bx),
    .req_valid      ('x),
    .req_data       ('x),
    .req_ready      (),
    .feat_valid     (),
    .feat_data      (),
    .ring_in_valid  (1'bx),
    .ring_in_data   ('x),
    .ring_id        ('x),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_out_ready (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  lathe_scan_shift #(.FIRST(0), .CHAINS(8)) core_shift (
    .clk      (clk),
    .scan_in  (scan_in[7:0]),
    .scan_out (scan_out[7:0]),
    .done     (core_done),
    .errors   (core_errors)
  );

  lathe_scan_shift #(.FIRST(8), .CHAINS(1)) ring_shift (
    .clk      (ring_clk),
    .scan_in  (scan_in[8]),
    .scan_out (scan_out[8]),
    .done     (ring_done),
    .errors   (ring_errors)
  );

  initial begin
    int chains;
    void'($value$plusargs("scan_chains=%d", chains));
    if (chains != 9)
      $fatal(1, "the top has 9 chains, the table %0d", chains);
    wait (core_done && ring_done);
    if (core_errors + ring_errors != 0) begin
      $display("SCAN FAIL %0d mismatches", core_errors + ring_errors);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS 9 chains, %0.1f us of shift", $realtime / 1000.0);
    end
    $finish;
  end

endmodule
