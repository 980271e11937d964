module lathe_entry_access (
  input  logic         clk,
  input  logic         rst,
  input  logic         entry_start,
  input  logic [10:0]  command,
  input  logic [192:0] entry_words,
  input  logic [127:0] param_data,
  input  logic [63:0]  acc_data,
  input  logic         read_flag,
  output logic         entry_read,
  output logic         entry_write,
  output logic [9:0]   entry_index,
  output logic [127:0] param_write_data,
  output logic [63:0]  acc_write_data,
  output logic         flag_value,
  output logic         capture_valid,
  output logic [192:0] capture_words
);

  assign entry_read = entry_start & ~command[10];
  assign entry_write = entry_start & command[10];
  assign entry_index = command[9:0];

  // entry words 0 to 3 share the parameter word layout
  assign param_write_data = entry_words[127:0];
  assign acc_write_data = entry_words[191:128];
  assign flag_value = entry_words[192];

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= entry_read;
    end
  end

  // a clear flag reads as zero accumulators
  assign capture_words = {read_flag, acc_data & {64{read_flag}}, param_data};

endmodule
