module lathe_bank #(
  parameter int ADAM_LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic        req_opcode,
  input  logic [9:0]  req_entry,
  input  logic [31:0] req_grad,
  input  logic [2:0]  req_lane,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [3:0]  cmd_addr,
  input  logic [31:0] cmd_data,
  output logic        sts_busy,
  output logic [31:0] sts_data,
  output logic        rsp_valid,
  output logic [2:0]  rsp_lane,
  output logic [31:0] rsp_feature,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // copy of the LATENCY of lathe_adam_lane, because a parameter cannot be read across the hierarchy.
  // a longer lane overflows the sweep queue, which an assertion reports.
  localparam int ADAM_LATENCY = 14;
  localparam int LOCAL_BITS = 11 - ADAM_LANES;

  logic                              rst;
  logic                              request_valid;
  logic                              request_opcode;
  logic [9:0]                        request_entry;
  logic [31:0]                       request_grad;
  logic [2:0]                        request_lane;
  logic                              command_valid;
  logic [1:0]                        command_op;
  logic [3:0]                        command_addr;
  logic [31:0]                       command_data;

  logic                              lookup_valid;
  logic                              accumulate_valid;
  logic                              command_accept;
  logic                              word_write;
  logic                              word_read;
  logic                              sweep_start;
  logic                              entry_start;

  logic                              accumulate_read_valid;
  logic [9:0]                        accumulate_read_entry;
  logic [31:0]                       accumulate_read_grad;
  logic                              accumulate_clk;
  logic                              accumulate_write;
  logic [9:0]                        accumulate_write_entry;
  logic [63:0]                       accumulate_write_data;

  logic [31:0]                       lr;
  logic [31:0]                       eps;
  logic [31:0]                       beta1;
  logic [31:0]                       beta2;
  logic [192:0]                      entry_words;
  logic                              entry_read;
  logic                              entry_write;
  logic [9:0]                        entry_index;
  logic [127:0]                      entry_param;
  logic [63:0]                       entry_acc;
  logic                              entry_flag;
  logic                              capture_valid;
  logic [192:0]                      capture_words;

  logic                              update_valid;
  logic [9:0]                        update_entry;
  logic                              update_value;
  logic [9:0]                        read_entry;
  logic                              read_flag;
  logic [ADAM_LANES-1:0]             pick_valid;
  logic [ADAM_LANES-1:0][LOCAL_BITS-1:0] pick_entry;
  logic [ADAM_LANES-1:0]             scan_done;
  logic [ADAM_LANES-1:0]             issue;
  logic [ADAM_LANES-1:0]             feed_valid;
  logic [ADAM_LANES-1:0]             sweep_write;
  logic [ADAM_LANES-1:0][LOCAL_BITS-1:0] sweep_write_entry;
  logic [ADAM_LANES-1:0][127:0]      sweep_write_data;

  logic [127:0]                      param_data;
  logic [63:0]                       acc_data;
  logic [ADAM_LANES-1:0][127:0]      lane_param;
  logic [ADAM_LANES-1:0][63:0]       lane_acc;

  lathe_bank_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_opcode     (req_opcode),
    .req_entry      (req_entry),
    .req_grad       (req_grad),
    .req_lane       (req_lane),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .rst            (rst),
    .request_valid  (request_valid),
    .request_opcode (request_opcode),
    .request_entry  (request_entry),
    .request_grad   (request_grad),
    .request_lane   (request_lane),
    .command_valid  (command_valid),
    .command_op     (command_op),
    .command_addr   (command_addr),
    .command_data   (command_data)
  );

  // request and command decode
  assign lookup_valid = request_valid & ~request_opcode;
  assign accumulate_valid = request_valid & request_opcode;
  assign command_accept = command_valid & ~sts_busy;
  assign word_write = command_accept & (command_op == 2'd0);
  assign word_read = command_accept & (command_op == 2'd1);
  assign sweep_start = command_accept & (command_op == 2'd2);
  assign entry_start = command_accept & (command_op == 2'd3);

  // lookup
  lathe_lookup_path u_lookup (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lookup_valid (lookup_valid),
    .lookup_lane  (request_lane),
    .param_data   (param_data[63:0]),
    .rsp_valid    (rsp_valid),
    .rsp_lane     (rsp_lane),
    .rsp_feature  (rsp_feature)
  );

  // accumulate read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_read_valid <= 1'b0;
    end else begin
      accumulate_read_valid <= accumulate_valid;
    end
  end

  lathe_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (rst | accumulate_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulate_read_entry <= request_entry;
    accumulate_read_grad <= request_grad;
  end

  lathe_accumulate_unit u_accumulate (
    .clk      (clk),
    .rst      (rst),
    .rd_valid (accumulate_read_valid),
    .rd_entry (accumulate_read_entry),
    .rd_grad  (accumulate_read_grad),
    .rd_dirty (read_flag),
    .rd_data  (acc_data),
    .wr_valid (accumulate_write),
    .wr_entry (accumulate_write_entry),
    .wr_data  (accumulate_write_data)
  );

  // word registers and entry commands
  lathe_bank_registers u_registers (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (word_write),
    .read_valid    (word_read),
    .address       (command_addr),
    .write_data    (command_data),
    .capture_valid (capture_valid),
    .capture_words (capture_words),
    .lr            (lr),
    .eps           (eps),
    .beta1         (beta1),
    .beta2         (beta2),
    .entry_words   (entry_words),
    .sts_data      (sts_data)
  );

  lathe_entry_access u_entry (
    .clk              (clk),
    .rst              (rst),
    .entry_start      (entry_start),
    .command          (command_data[10:0]),
    .entry_words      (entry_words),
    .param_data       (param_data),
    .acc_data         (acc_data),
    .read_flag        (read_flag),
    .entry_read       (entry_read),
    .entry_write      (entry_write),
    .entry_index      (entry_index),
    .param_write_data (entry_param),
    .acc_write_data   (entry_acc),
    .flag_value       (entry_flag),
    .capture_valid    (capture_valid),
    .capture_words    (capture_words)
  );

  // dirty flags, set in the read stage of an accumulate or by an entry write
  assign update_valid = accumulate_read_valid | entry_write;
  assign update_entry = accumulate_read_valid ? accumulate_read_entry : entry_index;
  assign update_value = accumulate_read_valid | entry_flag;
  assign read_entry = command_valid ? command_data[9:0] : request_entry;

  lathe_dirty_flags #(
    .LANES (ADAM_LANES)
  ) u_flags (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .update_valid (update_valid),
    .update_entry (update_entry),
    .update_value (update_value),
    .read_entry   (read_entry),
    .read_flag    (read_flag),
    .sweep_start  (sweep_start),
    .issue        (issue),
    .pick_valid   (pick_valid),
    .pick_entry   (pick_entry),
    .scan_done    (scan_done)
  );

  // sweep
  lathe_sweep_control #(
    .LANES       (ADAM_LANES),
    .LATENCY     (ADAM_LATENCY)
  ) u_sweep (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sweep_start (sweep_start),
    .entry_start (entry_start),
    .pick_valid  (pick_valid),
    .pick_entry  (pick_entry),
    .scan_done   (scan_done),
    .write_valid (sweep_write),
    .issue       (issue),
    .feed_valid  (feed_valid),
    .write_entry (sweep_write_entry),
    .sts_busy    (sts_busy)
  );

  for (genvar l = 0; l < ADAM_LANES; l++) begin : gen_adam
    lathe_adam_lane u_adam_lane (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (feed_valid[l]),
      .in_param  (lane_param[l]),
      .in_acc    (lane_acc[l]),
      .lr        (lr),
      .eps       (eps),
      .beta1     (beta1),
      .beta2     (beta2),
      .out_valid (sweep_write[l]),
      .out_param (sweep_write_data[l])
    );
  end

  // SRAMs
  lathe_bank_memory #(
    .LANES (ADAM_LANES)
  ) u_memory (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lookup_read       (lookup_valid),
    .accumulate_read   (accumulate_valid),
    .request_entry     (request_entry),
    .entry_read        (entry_read),
    .entry_write       (entry_write),
    .entry_index       (entry_index),
    .entry_param       (entry_param),
    .entry_acc         (entry_acc),
    .accumulate_write  (accumulate_write),
    .accumulate_entry  (accumulate_write_entry),
    .accumulate_data   (accumulate_write_data),
    .sweep_read        (issue),
    .sweep_read_entry  (pick_entry),
    .sweep_write       (sweep_write),
    .sweep_write_entry (sweep_write_entry),
    .sweep_write_data  (sweep_write_data),
    .param_data        (param_data),
    .acc_data          (acc_data),
    .lane_param        (lane_param),
    .lane_acc          (lane_acc)
  );

  // scan chains are stitched after placement
  assign scan_out = 2'b00;

  // at most one accumulate every second cycle, no request or command while busy
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(accumulate_valid && accumulate_read_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(command_valid && sts_busy));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(request_valid && (command_valid || sts_busy)));

endmodule
