`timescale 1ns / 1ps

// These models stand in for the bench's, so that every macro reports its own
// enables and the RTL and a netlist need no hierarchical names.
module lathe_reset_sram #(
  parameter int BITS = 64
) (
  output logic [BITS-1:0] rd_out,
  input  logic [7:0]      addr_in,
  input  logic            we_in,
  input  logic [BITS-1:0] wd_in,
  input  logic            clk,
  input  logic            ce_in
);

  logic [BITS-1:0] memory [256];
  int              id;

  initial id = lathe_reset_monitor_pkg::add($sformatf("%m"));

  always @(negedge clk)
    lathe_reset_monitor_pkg::sample(id, ce_in, we_in);

  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int word = 0; word < 256; word++)
        memory[word] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  lathe_reset_sram #(.BITS(64)) u_model (.*);

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  lathe_reset_sram #(.BITS(128)) u_model (.*);

endmodule
