`timescale 1ns / 1ps

module lathe_scan_shift #(
  parameter int FIRST = 0,
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors
);

  int chains;
  int longest;
  int length [CHAINS];
  bit invert [CHAINS];
  int checked [CHAINS];

  function automatic logic pattern_bit(int chain, int position, int segment);
    if (position < segment)
      return position == chain + 1;
    return (position - segment + chain) % 2;
  endfunction

  initial begin
    int segment;
    int value;
    logic expected;

    scan_in = '0;
    done = 1'b0;
    errors = 0;

    // chain table
    if (!$value$plusargs("scan_chains=%d", chains))
      $fatal(1, "no +scan_chains");
    if (chains < FIRST + CHAINS)
      $fatal(1, "+scan_chains=%0d, but chain %0d is driven", chains, FIRST + CHAINS - 1);
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), value) || value < 1)
        $fatal(1, "no +scan_length_%0d", chain);
      if (value > longest)
        longest = value;
    end
    for (int index = 0; index < CHAINS; index++) begin
      void'($value$plusargs($sformatf("scan_length_%0d=%%d", FIRST + index), length[index]));
      if (!$value$plusargs($sformatf("scan_invert_%0d=%%d", FIRST + index), value))
        $fatal(1, "no +scan_invert_%0d", FIRST + index);
      invert[index] = value[0];
      checked[index] = 0;
    end
    segment = longest + 1;

    // shift
    // Inputs change and outputs are sampled at the falling edge, clear of the
    // rising edge, at which a zero-delay netlist changes.
    for (int cycle = 0; cycle <= 2 * segment + longest; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CHAINS; index++) begin
        int position;
        position = cycle - length[index];
        if (position >= 0 && position < 2 * segment) begin
          expected = pattern_bit(FIRST + index, position, segment) ^ invert[index];
          checked[index]++;
          if (scan_out[index] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("SCAN MISMATCH chain %0d bit %0d: scan_out %b, expected %b", FIRST + index,
                       position, scan_out[index], expected);
          end
        end
        scan_in[index] = cycle < 2 * segment ? pattern_bit(FIRST + index, cycle, segment) : 1'b0;
      end
    end

    for (int index = 0; index < CHAINS; index++) begin
      if (checked[index] != 2 * segment) begin
        errors++;
        $display("SCAN MISMATCH chain %0d: %0d bits checked of %0d", FIRST + index, checked[index], 2 * segment);
      end
      $display("chain %0d: %0d flops, output %s, %0d bits checked", FIRST + index, length[index],
               invert[index] ? "inverted" : "true", checked[index]);
    end
    done = 1'b1;
  end

endmodule
