module lathe_ring_station (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,
  input  logic             scan_en,
  input  logic [1:0]       ring_id,
  input  logic             ring_in_valid,
  input  logic [45:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [45:0]      ring_out_data,
  output logic             ring_out_ready,
  output logic             request,
  output logic [1:0]       held_code,
  output logic [12:0]      held_index,
  output logic [6:0][31:0] held_words,
  input  logic             core_busy,
  input  logic             core_ack,
  input  logic             core_reset_n,
  input  logic [6:0][31:0] returned_words
);

  localparam logic [31:0] ID_VALUE = 32'h4C470001;

  localparam logic [1:0] CODE_SWEEP = 2'd1;
  localparam logic [1:0] CODE_READ = 2'd2;

  logic             busy_sync;
  logic             ack_sync;
  logic             core_reset_n_sync;
  logic             core_in_reset;
  logic             ready;

  logic             transfer;
  logic             in_valid;
  logic [45:0]      in_frame;
  logic             in_load;
  logic             in_clk;
  logic             out_load;
  logic             out_clk;

  logic [1:0]       kind;
  logic [1:0]       engine;
  logic [9:0]       address;
  logic [31:0]      write_data;
  logic             own;
  logic             write;
  logic             select_id;
  logic             select_command;
  logic             select_status;
  logic             select_constant;
  logic             select_index;
  logic             select_wdata;
  logic             select_rdata;
  logic             accept;
  logic             complete;
  logic             abort;

  logic [1:0]       command_code;
  logic             command_accepted;
  logic             done;
  logic             aborted;
  logic [3:0][31:0] constants;
  logic [12:0]      index;
  logic [6:0][31:0] wdata;
  logic [6:0][31:0] rdata;
  logic [3:0]       constant_load;
  logic [3:0]       constant_clk;
  logic             index_load;
  logic             index_clk;
  logic [6:0]       wdata_load;
  logic [6:0]       wdata_clk;
  logic             rdata_load;
  logic             rdata_clk;
  logic             held_load;
  logic             held_clk;

  logic [31:0]      read_value;
  logic [31:0]      response_value;

  // core state, synchronized without reset
  lathe_sync u_busy_sync (
    .clk      (clk),
    .data_in  (core_busy),
    .data_out (busy_sync)
  );

  lathe_sync u_ack_sync (
    .clk      (clk),
    .data_in  (core_ack),
    .data_out (ack_sync)
  );

  lathe_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (core_reset_n),
    .data_out (core_reset_n_sync)
  );

  assign core_in_reset = !core_reset_n_sync;
  assign ready = !request && !busy_sync && !ack_sync && !core_in_reset;

  // ready register
  always_ff @(posedge clk) begin
    if (!ready_rst_n)
      ring_out_ready <= 1'b0;
    else
      ring_out_ready <= 1'b1;
  end

  // input register
  assign transfer = ring_in_valid && ring_out_ready;
  assign in_load = transfer || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= transfer;
  end

  lathe_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk)
    in_frame <= ring_in_data;

  // frame decode
  assign kind = in_frame[45:44];
  assign engine = in_frame[43:42];
  assign address = in_frame[41:32];
  assign write_data = in_frame[31:0];
  assign own = in_valid && !kind[1] && engine == ring_id;
  assign write = own && kind[0];

  assign select_id = address == 10'h000;
  assign select_command = address == 10'h001;
  assign select_status = address == 10'h002;
  assign select_constant = address[9:2] == 8'h01;
  assign select_index = address == 10'h008;
  assign select_wdata = address[9:3] == 7'h02 && address[2:0] != 3'd7;
  assign select_rdata = address[9:3] == 7'h03 && address[2:0] != 3'd7;

  // command acceptance and handshake
  assign accept = rst_n && write && select_command && write_data[1:0] != 2'd0 && ready;
  assign complete = request && ack_sync;
  assign abort = request && !ack_sync && core_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_code <= 2'd0;
      command_accepted <= 1'b0;
      request <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
    end else begin
      if (write && select_command) begin
        command_accepted <= accept;
        if (accept)
          command_code <= write_data[1:0];
      end
      if (accept) begin
        request <= 1'b1;
        done <= 1'b0;
        aborted <= 1'b0;
      end else if (complete) begin
        request <= 1'b0;
        done <= 1'b1;
      end else if (abort) begin
        request <= 1'b0;
        aborted <= 1'b1;
      end
    end
  end

  // operand registers
  for (genvar k = 0; k < 4; k++) begin : g_constant
    logic [31:0] value;

    assign constant_load[k] = (write && select_constant && address[1:0] == 2'(k)) || !rst_n;

    lathe_clock_gate u_gate (
      .clk         (clk),
      .enable      (constant_load[k]),
      .test_enable (scan_en),
      .gated_clk   (constant_clk[k])
    );

    always_ff @(posedge constant_clk[k]) begin
      if (!rst_n)
        value <= 32'd0;
      else
        value <= write_data;
    end

    assign constants[k] = value;
  end

  assign index_load = (write && select_index) || !rst_n;

  lathe_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_n)
      index <= 13'd0;
    else
      index <= write_data[12:0];
  end

  for (genvar k = 0; k < 7; k++) begin : g_wdata
    logic [31:0] value;

    assign wdata_load[k] = (write && select_wdata && address[2:0] == 3'(k)) || !rst_n;

    lathe_clock_gate u_gate (
      .clk         (clk),
      .enable      (wdata_load[k]),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk[k])
    );

    always_ff @(posedge wdata_clk[k]) begin
      if (!rst_n)
        value <= 32'd0;
      else
        value <= write_data;
    end

    assign wdata[k] = value;
  end

  // entry words of the last completed entry read
  assign rdata_load = (complete && held_code == CODE_READ) || !rst_n;

  lathe_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n)
      rdata <= '0;
    else
      rdata <= returned_words;
  end

  // held operand set
  // It has no reset and keeps its value through a ring reset, because the
  // core may be capturing it when the reset arrives. A sweep needs only the
  // constants and an entry write only its words, so both share the set.
  assign held_load = accept || !rst_n;

  lathe_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (accept) begin
      held_code <= write_data[1:0];
      held_index <= index;
      for (int k = 0; k < 7; k++) begin
        if (k < 4 && write_data[1:0] == CODE_SWEEP)
          held_words[k] <= constants[k];
        else
          held_words[k] <= wdata[k];
      end
    end
  end

  // register content, after the write for a write
  always_comb begin
    read_value = 32'd0;
    if (select_id)
      read_value = ID_VALUE;
    if (select_command)
      read_value = {command_accepted, 29'd0, command_code};
    if (select_status)
      read_value = {27'd0, ready, core_in_reset, aborted, done, request};
    if (select_constant)
      read_value = constants[address[1:0]];
    if (select_index)
      read_value = {19'd0, index};
    for (int k = 0; k < 7; k++) begin
      if (select_wdata && address[2:0] == 3'(k))
        read_value = wdata[k];
      if (select_rdata && address[2:0] == 3'(k))
        read_value = rdata[k];
    end
  end

  always_comb begin
    response_value = read_value;
    if (write) begin
      if (select_command)
        response_value = {accept, 29'd0, accept ? write_data[1:0] : command_code};
      if (select_constant || select_wdata)
        response_value = write_data;
      if (select_index)
        response_value = {19'd0, write_data[12:0]};
    end
  end

  // output register
  assign out_load = in_valid || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= in_valid;
  end

  lathe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (own)
      ring_out_data <= {1'b1, kind[0], engine, address, response_value};
    else
      ring_out_data <= in_frame;
  end

  transfer_in_reset: assert property (@(posedge clk) !transfer || rst_n);
  accept_when_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !accept || (!busy_sync && !ack_sync && !request));

endmodule
