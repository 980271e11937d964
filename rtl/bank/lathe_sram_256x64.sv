module lathe_sram_256x64 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic allowed;
  logic macro_enable;
  logic macro_write;

  // the macro stays idle in reset and while scan shifts
  assign allowed = ~rst & ~test_enable;
  assign macro_enable = chip_enable & allowed;
  assign macro_write = write_enable & allowed;

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (macro_write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
