module lathe_gsu (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [7:0]   req_valid,
  input  logic [367:0] req_data,
  output logic [7:0]   req_ready,
  output logic [7:0]   feat_valid,
  output logic [255:0] feat_data,
  input  logic         ring_in_valid,
  input  logic [45:0]  ring_in_data,
  input  logic [1:0]   ring_id,
  output logic         ring_out_valid,
  output logic [45:0]  ring_out_data,
  output logic         ring_out_ready,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic             core_reset_sync_n;
  logic             core_reset_n;
  logic             bank_reset_n;
  logic             ring_reset_sync_n;
  logic             ring_reset_n;

  logic [7:0]       head_valid;
  logic [7:0][7:0]  head_request;
  logic [7:0][45:0] head_data;
  logic [7:0]       pop;
  logic             lanes_open;
  logic             lanes_idle;
  logic             phase;

  logic [7:0]       grant_valid;
  logic [7:0]       grant_opcode;
  logic [7:0][9:0]  grant_entry;
  logic [7:0][31:0] grant_grad;
  logic [7:0][2:0]  grant_lane;

  logic             command_active;
  logic [7:0]       cmd_valid;
  logic [1:0]       cmd_op;
  logic [3:0]       cmd_addr;
  logic [31:0]      cmd_data;
  logic [2:0]       status_select;
  logic [7:0]       status_busy;
  logic [31:0]      status_data;
  logic             core_busy;
  logic             core_ack;
  logic [6:0][31:0] returned_words;

  logic             request;
  logic [1:0]       held_code;
  logic [12:0]      held_index;
  logic [6:0][31:0] held_words;

  logic [7:0]       bank_req_valid;
  logic [7:0]       bank_req_opcode;
  logic [7:0][9:0]  bank_req_entry;
  logic [7:0][31:0] bank_word;
  logic [7:0][2:0]  bank_req_lane;
  logic [7:0]       bank_cmd_valid;
  logic [7:0][1:0]  bank_cmd_op;
  logic [7:0][3:0]  bank_cmd_addr;
  logic [7:0]       bank_sts_busy;
  logic [7:0][31:0] bank_sts_data;
  logic [7:0]       bank_rsp_valid;
  logic [7:0][2:0]  bank_rsp_lane;
  logic [7:0][31:0] bank_rsp_feature;
  logic [7:0][1:0]  bank_scan_out;

  logic [7:0]       return_valid;
  logic [7:0][2:0]  return_lane;
  logic [7:0][31:0] return_feature;

  // reset synchronizers and distribution
  lathe_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_sync_n;
    bank_reset_n <= core_reset_n;
  end

  lathe_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_sync_n)
  );

  always_ff @(posedge ring_clk)
    ring_reset_n <= ring_reset_sync_n;

  // phase register, 0 in the first cycle after reset
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // request lanes
  for (genvar n = 0; n < 8; n++) begin : g_lane
    lathe_lane_buffer u_buffer (
      .clk             (clk),
      .rst_n           (core_reset_n),
      .ready_rst_n     (core_reset_sync_n),
      .open            (lanes_open),
      .scan_en         (scan_en),
      .phase           (phase),
      .in_valid        (req_valid[n]),
      .in_data         (req_data[46*n +: 46]),
      .in_ready        (req_ready[n]),
      .head_valid      (head_valid[n]),
      .head_request    (head_request[n]),
      .head_data       (head_data[n]),
      .pop             (pop[n])
    );
  end

  assign lanes_idle = head_valid == 8'd0 && req_ready == 8'd0;

  // arbitration and crossbar
  lathe_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .phase           (phase),
    .head_request    (head_request),
    .head_data       (head_data),
    .pop             (pop),
    .bank_valid      (grant_valid),
    .bank_opcode     (grant_opcode),
    .bank_entry      (grant_entry),
    .bank_grad       (grant_grad),
    .bank_lane       (grant_lane)
  );

  // commands
  lathe_command_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .request        (request),
    .held_code      (held_code),
    .held_index     (held_index),
    .held_words     (held_words),
    .busy           (core_busy),
    .ack            (core_ack),
    .returned_words (returned_words),
    .lanes_open     (lanes_open),
    .lanes_idle     (lanes_idle),
    .command_active (command_active),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .status_select  (status_select),
    .status_busy    (status_busy),
    .status_data    (status_data)
  );

  lathe_status_return u_status_return (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .enable    (core_busy),
    .select    (status_select),
    .bank_busy (bank_sts_busy),
    .bank_data (bank_sts_data),
    .busy      (status_busy),
    .data      (status_data)
  );

  // distribution and return registers
  // Requests and commands never overlap, so the gradient and the command
  // data share one word in the distribution stages and at the bank pins.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [1:0]  first_valid;
    logic [51:0] first_data;
    logic [1:0]  second_valid;
    logic [51:0] second_data;
    logic        return_first_valid;
    logic [34:0] return_first_data;
    logic [34:0] return_second_data;

    assign first_valid = {cmd_valid[b], grant_valid[b]};
    assign first_data = {cmd_op, cmd_addr, grant_opcode[b], grant_entry[b], grant_lane[b], command_active ? cmd_data : grant_grad[b]};

    lathe_pipe #(
      .VALID_WIDTH (2),
      .DATA_WIDTH  (52)
    ) u_request_stage1 (
      .clk       (clk),
      .rst_n     (core_reset_n),
      .in_valid  (first_valid),
      .in_data   (first_data),
      .out_valid (second_valid),
      .out_data  (second_data)
    );

    lathe_pipe #(
      .VALID_WIDTH (2),
      .DATA_WIDTH  (52)
    ) u_request_stage2 (
      .clk       (clk),
      .rst_n     (core_reset_n),
      .in_valid  (second_valid),
      .in_data   (second_data),
      .out_valid ({bank_cmd_valid[b], bank_req_valid[b]}),
      .out_data  ({bank_cmd_op[b], bank_cmd_addr[b], bank_req_opcode[b], bank_req_entry[b], bank_req_lane[b], bank_word[b]})
    );

    lathe_pipe #(
      .VALID_WIDTH (1),
      .DATA_WIDTH  (35)
    ) u_response_stage1 (
      .clk       (clk),
      .rst_n     (core_reset_n),
      .in_valid  (bank_rsp_valid[b]),
      .in_data   ({bank_rsp_lane[b], bank_rsp_feature[b]}),
      .out_valid (return_first_valid),
      .out_data  (return_first_data)
    );

    lathe_pipe #(
      .VALID_WIDTH (1),
      .DATA_WIDTH  (35)
    ) u_response_stage2 (
      .clk       (clk),
      .rst_n     (core_reset_n),
      .in_valid  (return_first_valid),
      .in_data   (return_first_data),
      .out_valid (return_valid[b]),
      .out_data  (return_second_data)
    );

    assign return_lane[b] = return_second_data[34:32];
    assign return_feature[b] = return_second_data[31:0];

    request_and_command: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1) !(first_valid[0] && first_valid[1]));
  end

  lathe_bank u_bank0 (
    .clk         (clk),
    .rst_n       (bank_reset_n),
    .req_valid   (bank_req_valid[0]),
    .req_opcode  (bank_req_opcode[0]),
    .req_entry   (bank_req_entry[0]),
    .req_grad    (bank_word[0]),
    .req_lane    (bank_req_lane[0]),
    .cmd_valid   (bank_cmd_valid[0]),
    .cmd_op      (bank_cmd_op[0]),
    .cmd_addr    (bank_cmd_addr[0]),
    .cmd_data    (bank_word[0]),
    .sts_busy    (bank_sts_busy[0]),
    .sts_data    (bank_sts_data[0]),
    .rsp_valid   (bank_rsp_valid[0]),
    .rsp_lane    (bank_rsp_lane[0]),
    .rsp_feature (bank_rsp_feature[0]),
    .scan_en     (scan_en),
    .scan_in     ({bank_scan_out[0][0], scan_in[0]}),
    .scan_out    (bank_scan_out[0])
  );

  lathe_bank u_bank1 (
    .clk         (clk),
    .rst_n       (bank_reset_n),
    .req_valid   (bank_req_valid[1]),
    .req_opcode  (bank_req_opcode[1]),
    .req_entry   (bank_req_entry[1]),
    .req_grad    (bank_word[1]),
    .req_lane    (bank_req_lane[1]),
    .cmd_valid   (bank_cmd_valid[1]),
    .cmd_op      (bank_cmd_op[1]),
    .cmd_addr    (bank_cmd_addr[1]),
    .cmd_data    (bank_word[1]),
    .sts_busy    (bank_sts_busy[1]),
    .sts_data    (bank_sts_data[1]),
    .rsp_valid   (bank_rsp_valid[1]),
    .rsp_lane    (bank_rsp_lane[1]),
    .rsp_feature (bank_rsp_feature[1]),
    .scan_en     (scan_en),
    .scan_in     ({bank_scan_out[1][0], scan_in[1]}),
    .scan_out    (bank_scan_out[1])
  );

  lathe_bank u_bank2 (
    .clk         (clk),
    .rst_n       (bank_reset_n),
    .req_valid   (bank_req_valid[2]),
    .req_opcode  (bank_req_opcode[2]),
    .req_entry   (bank_req_entry[2]),
    .req_grad    (bank_word[2]),
    .req_lane    (bank_req_lane[2]),
    .cmd_valid   (bank_cmd_valid[2]),
    .cmd_op      (bank_cmd_op[2]),
    .cmd_addr    (bank_cmd_addr[2]),
    .cmd_data    (bank_word[2]),
    .sts_busy    (bank_sts_busy[2]),
    .sts_data    (bank_sts_data[2]),
    .rsp_valid   (bank_rsp_valid[2]),
    .rsp_lane    (bank_rsp_lane[2]),
    .rsp_feature (bank_rsp_feature[2]),
    .scan_en     (scan_en),
    .scan_in     ({bank_scan_out[2][0], scan_in[2]}),
    .scan_out    (bank_scan_out[2])
  );

  lathe_bank u_bank3 (
    .clk         (clk),
    .rst_n       (bank_reset_n),
    .req_valid   (bank_req_valid[3]),
    .req_opcode  (bank_req_opcode[3]),
    .req_entry   (bank_req_entry[3]),
    .req_grad    (bank_word[3]),
    .req_lane    (bank_req_lane[3]),
    .cmd_valid   (bank_cmd_valid[3]),
    .cmd_op      (bank_cmd_op[3]),
    .cmd_addr    (bank_cmd_addr[3]),
    .cmd_data    (bank_word[3]),
    .sts_busy    (bank_sts_busy[3]),
    .sts_data    (bank_sts_data[3]),
    .rsp_valid   (bank_rsp_valid[3]),
    .rsp_lane    (bank_rsp_lane[3]),
    .rsp_feature (bank_rsp_feature[3]),
    .scan_en     (scan_en),
    .scan_in     ({bank_scan_out[3][0], scan_in[3]}),
    .scan_out    (bank_scan_out[3])
  );

  lathe_bank u_bank4 (
    .clk         (clk),
    .rst_n       (bank_reset_n),
    .req_valid   (bank_req_valid[4]),
    .req_opcode  (bank_req_opcode[4]),
    .req_entry   (bank_req_entry[4]),
    .req_grad    (bank_word[4]),
    .req_lane    (bank_req_lane[4]),
    .cmd_valid   (bank_cmd_valid[4]),
    .cmd_op      (bank_cmd_op[4]),
    .cmd_addr    (bank_cmd_addr[4]),
    .cmd_data    (bank_word[4]),
    .sts_busy    (bank_sts_busy[4]),
    .sts_data    (bank_sts_data[4]),
    .rsp_valid   (bank_rsp_valid[4]),
    .rsp_lane    (bank_rsp_lane[4]),
    .rsp_feature (bank_rsp_feature[4]),
    .scan_en     (scan_en),
    .scan_in     ({bank_scan_out[4][0], scan_in[4]}),
    .scan_out    (bank_scan_out[4])
  );

  lathe_bank u_bank5 (
    .clk         (clk),
    .rst_n       (bank_reset_n),
    .req_valid   (bank_req_valid[5]),
    .req_opcode  (bank_req_opcode[5]),
    .req_entry   (bank_req_entry[5]),
    .req_grad    (bank_word[5]),
    .req_lane    (bank_req_lane[5]),
    .cmd_valid   (bank_cmd_valid[5]),
    .cmd_op      (bank_cmd_op[5]),
    .cmd_addr    (bank_cmd_addr[5]),
    .cmd_data    (bank_word[5]),
    .sts_busy    (bank_sts_busy[5]),
    .sts_data    (bank_sts_data[5]),
    .rsp_valid   (bank_rsp_valid[5]),
    .rsp_lane    (bank_rsp_lane[5]),
    .rsp_feature (bank_rsp_feature[5]),
    .scan_en     (scan_en),
    .scan_in     ({bank_scan_out[5][0], scan_in[5]}),
    .scan_out    (bank_scan_out[5])
  );

  lathe_bank u_bank6 (
    .clk         (clk),
    .rst_n       (bank_reset_n),
    .req_valid   (bank_req_valid[6]),
    .req_opcode  (bank_req_opcode[6]),
    .req_entry   (bank_req_entry[6]),
    .req_grad    (bank_word[6]),
    .req_lane    (bank_req_lane[6]),
    .cmd_valid   (bank_cmd_valid[6]),
    .cmd_op      (bank_cmd_op[6]),
    .cmd_addr    (bank_cmd_addr[6]),
    .cmd_data    (bank_word[6]),
    .sts_busy    (bank_sts_busy[6]),
    .sts_data    (bank_sts_data[6]),
    .rsp_valid   (bank_rsp_valid[6]),
    .rsp_lane    (bank_rsp_lane[6]),
    .rsp_feature (bank_rsp_feature[6]),
    .scan_en     (scan_en),
    .scan_in     ({bank_scan_out[6][0], scan_in[6]}),
    .scan_out    (bank_scan_out[6])
  );

  lathe_bank u_bank7 (
    .clk         (clk),
    .rst_n       (bank_reset_n),
    .req_valid   (bank_req_valid[7]),
    .req_opcode  (bank_req_opcode[7]),
    .req_entry   (bank_req_entry[7]),
    .req_grad    (bank_word[7]),
    .req_lane    (bank_req_lane[7]),
    .cmd_valid   (bank_cmd_valid[7]),
    .cmd_op      (bank_cmd_op[7]),
    .cmd_addr    (bank_cmd_addr[7]),
    .cmd_data    (bank_word[7]),
    .sts_busy    (bank_sts_busy[7]),
    .sts_data    (bank_sts_data[7]),
    .rsp_valid   (bank_rsp_valid[7]),
    .rsp_lane    (bank_rsp_lane[7]),
    .rsp_feature (bank_rsp_feature[7]),
    .scan_en     (scan_en),
    .scan_in     ({bank_scan_out[7][0], scan_in[7]}),
    .scan_out    (bank_scan_out[7])
  );

  // scan chains, stitched through the top registers after placement
  for (genvar b = 0; b < 8; b++) begin : g_scan
    assign scan_out[b] = bank_scan_out[b][1];
  end

  assign scan_out[8] = 1'b0;

  // east lanes
  lathe_return_collector u_collector (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .bank_valid   (return_valid),
    .bank_lane    (return_lane),
    .bank_feature (return_feature),
    .feat_valid   (feat_valid),
    .feat_data    (feat_data)
  );

  // register ring
  lathe_ring_station u_ring_station (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ready_rst_n    (ring_reset_sync_n),
    .scan_en        (scan_en),
    .ring_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .request        (request),
    .held_code      (held_code),
    .held_index     (held_index),
    .held_words     (held_words),
    .core_busy      (core_busy),
    .core_ack       (core_ack),
    .core_reset_n   (core_reset_n),
    .returned_words (returned_words)
  );

  no_request_in_command: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1) !command_active || grant_valid == 8'd0);

endmodule
