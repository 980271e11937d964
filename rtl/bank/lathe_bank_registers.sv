module lathe_bank_registers (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic         read_valid,
  input  logic [3:0]   address,
  input  logic [31:0]  write_data,
  input  logic         capture_valid,
  input  logic [192:0] capture_words,
  output logic [31:0]  lr,
  output logic [31:0]  eps,
  output logic [31:0]  beta1,
  output logic [31:0]  beta2,
  output logic [192:0] entry_words,
  output logic [31:0]  sts_data
);

  logic [31:0] constants [4];
  logic [31:0] entry_word [6];
  logic        entry_flag;
  logic [31:0] read_word;
  logic        flag_clk;
  logic        status_clk;

  // constants, words 0 to 3
  for (genvar k = 0; k < 4; k++) begin : gen_constant
    logic        enable;
    logic        gated_clk;
    logic [31:0] value;

    assign enable = rst | (write_valid & (address == 4'(k)));

    lathe_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    assign constants[k] = value;
  end

  assign lr = constants[0];
  assign eps = constants[1];
  assign beta1 = constants[2];
  assign beta2 = constants[3];

  // entry words, word registers 4 to 9
  for (genvar k = 0; k < 6; k++) begin : gen_entry_word
    logic        enable;
    logic        gated_clk;
    logic [31:0] value;

    assign enable = rst | capture_valid | (write_valid & (address == 4'(k + 4)));

    lathe_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (capture_valid) begin
        value <= capture_words[32 * k +: 32];
      end else begin
        value <= write_data;
      end
    end

    assign entry_word[k] = value;

    assign entry_words[32 * k +: 32] = entry_word[k];
  end

  // word register 10 keeps only the dirty flag, the bits above read as zero
  lathe_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (rst | capture_valid | (write_valid & (address == 4'd10))),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (capture_valid) begin
      entry_flag <= capture_words[192];
    end else begin
      entry_flag <= write_data[0];
    end
  end

  assign entry_words[192] = entry_flag;

  // status word
  always_comb begin
    case (address)
      4'd0:    read_word = constants[0];
      4'd1:    read_word = constants[1];
      4'd2:    read_word = constants[2];
      4'd3:    read_word = constants[3];
      4'd4:    read_word = entry_word[0];
      4'd5:    read_word = entry_word[1];
      4'd6:    read_word = entry_word[2];
      4'd7:    read_word = entry_word[3];
      4'd8:    read_word = entry_word[4];
      4'd9:    read_word = entry_word[5];
      4'd10:   read_word = {31'd0, entry_flag};
      default: read_word = 32'd0;
    endcase
  end

  lathe_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (rst | read_valid),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      sts_data <= 32'd0;
    end else begin
      sts_data <= read_word;
    end
  end

endmodule
