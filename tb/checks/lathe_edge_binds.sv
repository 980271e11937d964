module lathe_flag_edge_check #(
  parameter int LANES = 1
) (
  input logic                         clk,
  input logic [31:0]                  flags [32],
  input logic                         read_flag,
  input logic [LANES-1:0]             pick_valid,
  input logic [LANES-1:0][10-LANES:0] pick_entry,
  input logic [LANES-1:0]             scan_done
);

  logic [1023:0] packed_flags;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      packed_flags[g * 32 +: 32] = flags[g];
    end
  end

  lathe_edge_check #(.WIDTH(1024), .NAME("dirty flags")) u_flags (.clk(clk), .value(packed_flags));
  lathe_edge_check #(.WIDTH(1), .NAME("read_flag")) u_read (.clk(clk), .value(read_flag));
  lathe_edge_check #(.WIDTH(LANES * (12 - LANES) + LANES), .NAME("pick and scan_done")) u_scan (
    .clk   (clk),
    .value ({pick_valid, pick_entry, scan_done})
  );

endmodule

bind lathe_dirty_flags lathe_flag_edge_check #(.LANES(LANES)) u_edge_check (
  .clk        (clk),
  .flags      (flags),
  .read_flag  (read_flag),
  .pick_valid (pick_valid),
  .pick_entry (pick_entry),
  .scan_done  (scan_done)
);

bind lathe_bank lathe_edge_check #(.WIDTH(33), .NAME("sts")) u_edge_sts (
  .clk   (clk),
  .value ({sts_busy, sts_data})
);

bind lathe_bank lathe_edge_check #(.WIDTH(36), .NAME("rsp")) u_edge_rsp (
  .clk   (clk),
  .value ({rsp_valid, rsp_lane, rsp_feature})
);
