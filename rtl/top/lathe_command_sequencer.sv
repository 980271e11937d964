module lathe_command_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic [1:0]       held_code,
  input  logic [12:0]      held_index,
  input  logic [6:0][31:0] held_words,
  output logic             busy,
  output logic             ack,
  output logic [6:0][31:0] returned_words,
  output logic             lanes_open,
  input  logic             lanes_idle,
  output logic             command_active,
  output logic [7:0]       cmd_valid,
  output logic [1:0]       cmd_op,
  output logic [3:0]       cmd_addr,
  output logic [31:0]      cmd_data,
  output logic [2:0]       status_select,
  input  logic [7:0]       status_busy,
  input  logic [31:0]      status_data
);

  localparam int DRAIN_CYCLES = 16;

  // A read issued in cycle k reaches the bank input register at the third
  // edge, sts_data at the fourth and the second return stage at the sixth,
  // so its word is taken at the edge that ends cycle k + 6.
  localparam int READ_DELAY = 6;

  localparam logic [1:0] CODE_SWEEP = 2'd1;
  localparam logic [1:0] CODE_READ = 2'd2;
  localparam logic [1:0] CODE_WRITE = 2'd3;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_SWEEP = 2'd2;
  localparam logic [1:0] OP_ENTRY = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    CLOSE,
    DRAIN,
    SEND,
    WAIT,
    READ,
    ACKNOWLEDGE
  } state_t;

  state_t           state;
  logic [4:0]       count;
  logic             request_sync;
  logic             request_seen_low;
  logic [7:0]       busy_seen;
  logic [7:0]       bank_select;
  logic [7:0]       target;
  logic             banks_done;
  logic             start;
  logic             send_valid;
  logic             send_broadcast;
  logic             send_last;
  logic             shift;
  logic             word_load;
  logic             word_clk;
  logic [6:0][31:0] words;
  logic [12:0]      index;
  logic [1:0]       code;

  lathe_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign start = rst_n && state == IDLE && request_sync && request_seen_low;
  assign bank_select = 8'd1 << index[2:0];
  assign status_select = index[2:0];
  assign returned_words = words;
  assign command_active = state == SEND || state == WAIT || state == READ;

  // bank command words
  always_comb begin
    send_valid = 1'b0;
    send_broadcast = 1'b0;
    send_last = 1'b0;
    shift = 1'b0;
    cmd_op = OP_WRITE;
    cmd_addr = 4'd0;
    cmd_data = words[0];
    case (state)
      SEND: begin
        send_valid = 1'b1;
        case (code)
          CODE_SWEEP: begin
            send_broadcast = 1'b1;
            if (count == 5'd4) begin
              cmd_op = OP_SWEEP;
              send_last = 1'b1;
            end else begin
              cmd_addr = count[3:0];
              shift = 1'b1;
            end
          end
          CODE_WRITE: begin
            if (count == 5'd7) begin
              cmd_op = OP_ENTRY;
              cmd_data = {21'd0, 1'b1, index[12:3]};
              send_last = 1'b1;
            end else begin
              cmd_addr = 4'd4 + count[3:0];
              shift = 1'b1;
            end
          end
          default: begin
            cmd_op = OP_ENTRY;
            cmd_data = {21'd0, 1'b0, index[12:3]};
            send_last = 1'b1;
          end
        endcase
      end
      READ: begin
        if (count < 5'd7) begin
          send_valid = 1'b1;
          cmd_op = OP_READ;
          cmd_addr = 4'd4 + count[3:0];
        end
        if (count >= 5'(READ_DELAY))
          shift = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    cmd_valid = 8'd0;
    if (send_valid)
      cmd_valid = send_broadcast ? 8'hff : bank_select;
  end

  // busy of every addressed bank seen high and then low
  assign target = code == CODE_SWEEP ? 8'hff : bank_select;
  assign banks_done = (target & ~(busy_seen & ~status_busy)) == 8'd0;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 5'd0;
      busy <= 1'b0;
      ack <= 1'b0;
      lanes_open <= 1'b1;
      request_seen_low <= 1'b0;
      busy_seen <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            lanes_open <= 1'b0;
            request_seen_low <= 1'b0;
            state <= CLOSE;
          end else if (!request_sync) begin
            request_seen_low <= 1'b1;
          end
        end
        CLOSE: begin
          count <= 5'd0;
          if (lanes_idle)
            state <= DRAIN;
        end
        DRAIN: begin
          count <= count + 5'd1;
          if (count == 5'(DRAIN_CYCLES - 1)) begin
            count <= 5'd0;
            state <= SEND;
          end
        end
        SEND: begin
          count <= count + 5'd1;
          busy_seen <= 8'd0;
          if (send_last) begin
            count <= 5'd0;
            state <= WAIT;
          end
        end
        WAIT: begin
          busy_seen <= busy_seen | status_busy;
          if (banks_done) begin
            if (code == CODE_READ) begin
              state <= READ;
            end else begin
              busy <= 1'b0;
              ack <= 1'b1;
              lanes_open <= 1'b1;
              state <= ACKNOWLEDGE;
            end
          end
        end
        READ: begin
          count <= count + 5'd1;
          if (count == 5'(READ_DELAY + 6)) begin
            busy <= 1'b0;
            ack <= 1'b1;
            lanes_open <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            ack <= 1'b0;
            request_seen_low <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operands and returned words
  // These hold through a core reset although their gate opens, because the
  // ring may still copy them after seeing the acknowledge.
  assign word_load = start || (rst_n && shift) || !rst_n;

  lathe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (start) begin
      words <= held_words;
      index <= held_index;
      code <= held_code;
    end else if (rst_n && shift) begin
      words <= {status_data, words[6:1]};
    end
  end

  busy_or_ack: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(busy && ack));
  closed_while_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !busy || !lanes_open);

endmodule
