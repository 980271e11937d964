module lathe_bank_memory #(
  parameter int LANES = 1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         lookup_read,
  input  logic                         accumulate_read,
  input  logic [9:0]                   request_entry,
  input  logic                         entry_read,
  input  logic                         entry_write,
  input  logic [9:0]                   entry_index,
  input  logic [127:0]                 entry_param,
  input  logic [63:0]                  entry_acc,
  input  logic                         accumulate_write,
  input  logic [9:0]                   accumulate_entry,
  input  logic [63:0]                  accumulate_data,
  input  logic [LANES-1:0]             sweep_read,
  input  logic [LANES-1:0][10-LANES:0] sweep_read_entry,
  input  logic [LANES-1:0]             sweep_write,
  input  logic [LANES-1:0][10-LANES:0] sweep_write_entry,
  input  logic [LANES-1:0][127:0]      sweep_write_data,
  output logic [127:0]                 param_data,
  output logic [63:0]                  acc_data,
  output logic [LANES-1:0][127:0]      lane_param,
  output logic [LANES-1:0][63:0]       lane_acc
);

  logic [7:0]               front_address;
  logic [LANES-1:0][127:0]  param_write_data;
  logic [63:0]              acc_write_data;
  logic [127:0]             param_read_data [4];
  logic [63:0]              acc_read_data [4];
  logic [3:0]               param_reading;
  logic [3:0]               acc_reading;
  logic [3:0]               param_read;
  logic [3:0]               acc_read;

  // requests and entry commands never meet, both come from the input register
  assign front_address = (entry_read | entry_write) ? entry_index[7:0] : request_entry[7:0];

  for (genvar l = 0; l < LANES; l++) begin : gen_lane_data
    assign param_write_data[l] = sweep_write[l] ? sweep_write_data[l] : entry_param;
  end

  assign acc_write_data = accumulate_write ? accumulate_data : entry_acc;

  // SRAM pair p holds bank entries 256p to 256p + 255
  for (genvar p = 0; p < 4; p++) begin : gen_pair
    localparam int LANE = p % LANES;
    localparam int LANE_PAIR = p / LANES;

    logic       entry_hit;
    logic       lookup_hit;
    logic       accumulate_hit;
    logic       accumulate_write_hit;
    logic       sweep_read_hit;
    logic       sweep_write_hit;
    logic       param_enable;
    logic       param_write;
    logic [7:0] param_address;
    logic       acc_enable;
    logic       acc_write;
    logic [7:0] acc_address;
    logic [4:0] param_access;
    logic [4:0] acc_access;

    assign entry_hit = entry_index[9:8] == 2'(p);
    assign lookup_hit = lookup_read & (request_entry[9:8] == 2'(p));
    assign accumulate_hit = accumulate_read & (request_entry[9:8] == 2'(p));
    assign accumulate_write_hit = accumulate_write & (accumulate_entry[9:8] == 2'(p));
    assign sweep_read_hit = sweep_read[LANE] & (int'(sweep_read_entry[LANE][10-LANES:8]) == LANE_PAIR);
    assign sweep_write_hit = sweep_write[LANE] & (int'(sweep_write_entry[LANE][10-LANES:8]) == LANE_PAIR);

    // parameter SRAM
    assign param_enable = lookup_hit | ((entry_read | entry_write) & entry_hit) | sweep_read_hit | sweep_write_hit;
    assign param_write = (entry_write & entry_hit) | sweep_write_hit;
    assign param_address = ({8{lookup_hit | ((entry_read | entry_write) & entry_hit)}} & front_address)
                         | ({8{sweep_read_hit}} & sweep_read_entry[LANE][7:0])
                         | ({8{sweep_write_hit}} & sweep_write_entry[LANE][7:0]);

    lathe_sram_256x128 u_param (
      .clk          (clk),
      .rst          (rst),
      .test_enable  (scan_en),
      .chip_enable  (param_enable),
      .write_enable (param_write),
      .address      (param_address),
      .write_data   (param_write_data[LANE]),
      .read_data    (param_read_data[p])
    );

    // accumulator SRAM
    assign acc_enable = accumulate_hit | ((entry_read | entry_write) & entry_hit) | sweep_read_hit | accumulate_write_hit;
    assign acc_write = (entry_write & entry_hit) | accumulate_write_hit;
    assign acc_address = ({8{accumulate_hit | ((entry_read | entry_write) & entry_hit)}} & front_address)
                       | ({8{sweep_read_hit}} & sweep_read_entry[LANE][7:0])
                       | ({8{accumulate_write_hit}} & accumulate_entry[7:0]);

    lathe_sram_256x64 u_acc (
      .clk          (clk),
      .rst          (rst),
      .test_enable  (scan_en),
      .chip_enable  (acc_enable),
      .write_enable (acc_write),
      .address      (acc_address),
      .write_data   (acc_write_data),
      .read_data    (acc_read_data[p])
    );

    assign param_reading[p] = param_enable & ~param_write;
    assign acc_reading[p] = acc_enable & ~acc_write;

    assign param_access = {lookup_hit, entry_read & entry_hit, entry_write & entry_hit, sweep_read_hit, sweep_write_hit};
    assign acc_access = {accumulate_hit, entry_read & entry_hit, entry_write & entry_hit, sweep_read_hit, accumulate_write_hit};

    // one access per SRAM and edge, so never a read and a write together
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (param_access & (param_access - 5'd1)) == 5'd0);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (acc_access & (acc_access - 5'd1)) == 5'd0);
  end

  // read data, selected by the SRAMs read at the last edge
  always_ff @(posedge clk) begin
    if (rst) begin
      param_read <= 4'd0;
      acc_read <= 4'd0;
    end else begin
      param_read <= param_reading;
      acc_read <= acc_reading;
    end
  end

  always_comb begin
    lane_param = '0;
    lane_acc = '0;
    for (int p = 0; p < 4; p++) begin
      lane_param[p % LANES] = lane_param[p % LANES] | (param_read_data[p] & {128{param_read[p]}});
      lane_acc[p % LANES] = lane_acc[p % LANES] | (acc_read_data[p] & {64{acc_read[p]}});
    end
  end

  always_comb begin
    param_data = '0;
    acc_data = '0;
    for (int l = 0; l < LANES; l++) begin
      param_data = param_data | lane_param[l];
      acc_data = acc_data | lane_acc[l];
    end
  end

endmodule
