module lathe_dirty_flags #(
  parameter int LANES = 1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         update_valid,
  input  logic [9:0]                   update_entry,
  input  logic                         update_value,
  input  logic [9:0]                   read_entry,
  output logic                         read_flag,
  input  logic                         sweep_start,
  input  logic [LANES-1:0]             issue,
  output logic [LANES-1:0]             pick_valid,
  output logic [LANES-1:0][10-LANES:0] pick_entry,
  output logic [LANES-1:0]             scan_done
);

  localparam int GROUPS = 32 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // the groups of SRAM pair p belong to lane p % LANES
  function automatic logic [4:0] group_index(input logic [GROUP_BITS-1:0] local_group, input int lane);
    return 5'((int'(local_group) / 8) * 8 * LANES + lane * 8 + int'(local_group) % 8);
  endfunction

  logic [31:0]                  flags [32];
  logic [31:0]                  update_bits;
  logic [LANES-1:0][31:0]       lane_bits;
  logic [LANES-1:0]             lane_value;
  logic [LANES-1:0][31:0]       lane_flags;
  logic [GROUP_BITS-1:0]        read_group;
  logic [31:0]                  read_lane_flags;

  assign update_bits = 32'd1 << update_entry[4:0];

  // flag writes, an update or the lane's sweep clear
  for (genvar l = 0; l < LANES; l++) begin : gen_lane_write
    logic [31:0] clear_bits;

    assign clear_bits = 32'd1 << pick_entry[l][4:0];
    assign lane_bits[l] = update_valid ? update_bits : clear_bits;
    assign lane_value[l] = update_valid & update_value;
  end

  for (genvar g = 0; g < 32; g++) begin : gen_group
    localparam int OWNER = (g / 8) % LANES;
    localparam int LOCAL_GROUP = (g / (8 * LANES)) * 8 + g % 8;

    logic        update_hit;
    logic        clear_hit;
    logic        gated_clk;
    logic [31:0] group_flags;

    assign update_hit = update_valid & (update_entry[9:5] == 5'(g));
    assign clear_hit = issue[OWNER] & (pick_entry[OWNER][10-LANES:5] == GROUP_BITS'(LOCAL_GROUP));

    lathe_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | update_hit | clear_hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        group_flags <= 32'd0;
      end else begin
        group_flags <= (group_flags & ~lane_bits[OWNER]) | (lane_bits[OWNER] & {32{lane_value[OWNER]}});
      end
    end

    assign flags[g] = group_flags;
  end

  // flag read for accumulates and entry reads
  assign read_group = GROUP_BITS'((int'(read_entry[9:8]) / LANES) * 8 + int'(read_entry[7:5]));

  if (LANES == 1) begin : gen_read_one
    assign read_lane_flags = lane_flags[0];
  end else begin : gen_read_two
    assign read_lane_flags = lane_flags[read_entry[8]];
  end

  always_ff @(posedge clk) begin
    read_flag <= read_lane_flags[read_entry[4:0]];
  end

  // dirty scan, one group of 32 flags a cycle
  for (genvar l = 0; l < LANES; l++) begin : gen_scan
    logic [GROUP_BITS-1:0] scan_group;
    logic                  scan_more;
    logic [31:0]           mask;
    logic [GROUP_BITS-1:0] mask_group;
    logic                  picked;
    logic [10-LANES:0]     picked_entry;
    logic [GROUP_BITS-1:0] select;
    logic [31:0]           below;
    logic [31:0]           lowest_bit;
    logic [4:0]            lowest;
    logic                  mask_any;
    logic                  load;
    logic                  take;
    logic                  running;
    logic                  gated_clk;

    assign select = scan_more ? scan_group : read_group;
    assign lane_flags[l] = flags[group_index(select, l)];

    // lowest dirty flag of the group, from a set bit with none below it
    assign mask_any = |mask;

    for (genvar b = 0; b < 32; b++) begin : gen_below
      assign below[b] = |(mask & ((32'd1 << b) - 32'd1));
    end

    assign lowest_bit = mask & ~below;

    always_comb begin
      lowest = 5'd0;
      for (int b = 0; b < 32; b++) begin
        if (lowest_bit[b]) begin
          lowest = lowest | 5'(b);
        end
      end
    end

    assign load = scan_more & ~mask_any;
    assign take = mask_any & (~picked | issue[l]);
    assign running = scan_more | mask_any | picked;
    assign scan_done[l] = ~running;
    assign pick_valid[l] = picked;
    assign pick_entry[l] = picked_entry;

    lathe_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | sweep_start | running),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        scan_group <= '0;
        scan_more <= 1'b0;
        picked <= 1'b0;
      end else begin
        if (sweep_start) begin
          scan_more <= 1'b1;
        end

        if (load) begin
          scan_group <= scan_group + 1'b1;
        end

        if (load && scan_group == GROUP_BITS'(GROUPS - 1)) begin
          scan_more <= 1'b0;
        end

        if (take) begin
          picked <= 1'b1;
        end else if (issue[l]) begin
          picked <= 1'b0;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        mask <= 32'd0;
      end else if (mask_any) begin
        if (take) begin
          mask <= mask & below;
        end
      end else begin
        mask <= lane_flags[l] & {32{scan_more}};
      end
    end

    always_ff @(posedge gated_clk) begin
      if (load) begin
        mask_group <= scan_group;
      end

      if (take) begin
        picked_entry <= {mask_group, lowest};
      end
    end
  end

  // flag updates come from requests or entry commands, never during a sweep
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(update_valid && |issue));

endmodule
