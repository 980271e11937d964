`timescale 1ns / 1ps

module lathe_bank_scan_tb;

  logic       clk = 1'b0;
  logic       scan_en = 1'b1;
  logic [1:0] scan_in;
  wire  [1:0] scan_out;
  logic       done;
  int         errors;

  always #5 clk = ~clk;

  // functional inputs stay unknown, since the shift must not depend on them
  lathe_bank dut (
    .clk         (clk),
    .rst_n       (1'bx),
    .req_valid   (1'bx),
    .req_opcode  (1'bx),
    .req_entry   ('x),
    .req_grad    ('x),
    .req_lane    ('x),
    .cmd_valid   (1'bx),
    .cmd_op      ('x),
    .cmd_addr    ('x),
    .cmd_data    ('x),
    .sts_busy    (),
    .sts_data    (),
    .rsp_valid   (),
    .rsp_lane    (),
    .rsp_feature (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  lathe_scan_shift #(.FIRST(0), .CHAINS(2)) shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  initial begin
    int chains;
    void'($value$plusargs("scan_chains=%d", chains));
    if (chains != 2)
      $fatal(1, "the bank has 2 chains, the table %0d", chains);
    wait (done);
    if (errors != 0) begin
      $display("SCAN FAIL %0d mismatches", errors);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS 2 chains, %0.1f us of shift", $realtime / 1000.0);
    end
    $finish;
  end

endmodule
