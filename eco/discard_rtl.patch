diff -ru a/rtl/bank/lathe_bank.sv b/rtl/bank/lathe_bank.sv
--- a/rtl/bank/lathe_bank.sv	2026-12-26 08:03:39.547946379 +0000
+++ b/rtl/bank/lathe_bank.sv	2026-12-26 08:03:39.699167899 +0000
@@ -44,6 +44,7 @@
   logic                              word_write;
   logic                              word_read;
   logic                              sweep_start;
+  logic                              discard;
   logic                              entry_start;
 
   logic                              accumulate_read_valid;
@@ -120,6 +121,14 @@
   assign sweep_start = command_accept & (command_op == 2'd2);
   assign entry_start = command_accept & (command_op == 2'd3);
 
+  // discard flag of the last sweep, which keeps the sweep's parameter writes off
+  always_ff @(posedge clk) begin
+    if (rst)
+      discard <= 1'b0;
+    else if (sweep_start)
+      discard <= command_data[0];
+  end
+
   // lookup
   lathe_lookup_path u_lookup (
     .clk          (clk),
@@ -286,6 +295,7 @@
     .sweep_read        (issue),
     .sweep_read_entry  (pick_entry),
     .sweep_write       (sweep_write),
+    .sweep_discard     (discard),
     .sweep_write_entry (sweep_write_entry),
     .sweep_write_data  (sweep_write_data),
     .param_data        (param_data),
diff -ru a/rtl/bank/lathe_bank_memory.sv b/rtl/bank/lathe_bank_memory.sv
--- a/rtl/bank/lathe_bank_memory.sv	2026-12-26 08:03:39.548034073 +0000
+++ b/rtl/bank/lathe_bank_memory.sv	2026-12-26 08:03:39.699334872 +0000
@@ -18,6 +18,7 @@
   input  logic [LANES-1:0]             sweep_read,
   input  logic [LANES-1:0][10-LANES:0] sweep_read_entry,
   input  logic [LANES-1:0]             sweep_write,
+  input  logic                         sweep_discard,
   input  logic [LANES-1:0][10-LANES:0] sweep_write_entry,
   input  logic [LANES-1:0][127:0]      sweep_write_data,
   output logic [127:0]                 param_data,
@@ -56,6 +57,7 @@
     logic       accumulate_write_hit;
     logic       sweep_read_hit;
     logic       sweep_write_hit;
+    logic       param_sweep_write;
     logic       param_enable;
     logic       param_write;
     logic [7:0] param_address;
@@ -72,9 +74,10 @@
     assign sweep_read_hit = sweep_read[LANE] & (int'(sweep_read_entry[LANE][10-LANES:8]) == LANE_PAIR);
     assign sweep_write_hit = sweep_write[LANE] & (int'(sweep_write_entry[LANE][10-LANES:8]) == LANE_PAIR);
 
-    // parameter SRAM
-    assign param_enable = lookup_hit | ((entry_read | entry_write) & entry_hit) | sweep_read_hit | sweep_write_hit;
-    assign param_write = (entry_write & entry_hit) | sweep_write_hit;
+    // parameter SRAM, not written by a discard sweep
+    assign param_sweep_write = sweep_write_hit & ~sweep_discard;
+    assign param_enable = lookup_hit | ((entry_read | entry_write) & entry_hit) | sweep_read_hit | param_sweep_write;
+    assign param_write = (entry_write & entry_hit) | param_sweep_write;
     assign param_address = ({8{lookup_hit | ((entry_read | entry_write) & entry_hit)}} & front_address)
                          | ({8{sweep_read_hit}} & sweep_read_entry[LANE][7:0])
                          | ({8{sweep_write_hit}} & sweep_write_entry[LANE][7:0]);
diff -ru a/rtl/top/lathe_command_sequencer.sv b/rtl/top/lathe_command_sequencer.sv
--- a/rtl/top/lathe_command_sequencer.sv	2026-12-26 08:03:39.548654346 +0000
+++ b/rtl/top/lathe_command_sequencer.sv	2026-12-26 08:03:39.698768861 +0000
@@ -4,6 +4,7 @@
   input  logic             scan_en,
   input  logic             request,
   input  logic [1:0]       held_code,
+  input  logic             held_discard,
   input  logic [12:0]      held_index,
   input  logic [6:0][31:0] held_words,
   output logic             busy,
@@ -65,6 +66,7 @@
   logic [6:0][31:0] words;
   logic [12:0]      index;
   logic [1:0]       code;
+  logic             discard;
 
   lathe_sync u_request_sync (
     .clk      (clk),
@@ -95,6 +97,7 @@
             send_broadcast = 1'b1;
             if (count == 5'd4) begin
               cmd_op = OP_SWEEP;
+              cmd_data = {words[0][31:1], discard};
               send_last = 1'b1;
             end else begin
               cmd_addr = count[3:0];
@@ -237,6 +240,7 @@
       words <= held_words;
       index <= held_index;
       code <= held_code;
+      discard <= held_discard;
     end else if (rst_n && shift) begin
       words <= {status_data, words[6:1]};
     end
diff -ru a/rtl/top/lathe_gsu.sv b/rtl/top/lathe_gsu.sv
--- a/rtl/top/lathe_gsu.sv	2026-12-26 08:03:39.548736110 +0000
+++ b/rtl/top/lathe_gsu.sv	2026-12-26 08:03:39.698975007 +0000
@@ -53,6 +53,7 @@
 
   logic             request;
   logic [1:0]       held_code;
+  logic             held_discard;
   logic [12:0]      held_index;
   logic [6:0][31:0] held_words;
 
@@ -147,6 +148,7 @@
     .scan_en        (scan_en),
     .request        (request),
     .held_code      (held_code),
+    .held_discard   (held_discard),
     .held_index     (held_index),
     .held_words     (held_words),
     .busy           (core_busy),
@@ -454,6 +456,7 @@
     .ring_out_ready (ring_out_ready),
     .request        (request),
     .held_code      (held_code),
+    .held_discard   (held_discard),
     .held_index     (held_index),
     .held_words     (held_words),
     .core_busy      (core_busy),
diff -ru a/rtl/top/lathe_ring_station.sv b/rtl/top/lathe_ring_station.sv
--- a/rtl/top/lathe_ring_station.sv	2026-12-26 08:03:39.548919033 +0000
+++ b/rtl/top/lathe_ring_station.sv	2026-12-26 08:03:39.698550291 +0000
@@ -11,6 +11,7 @@
   output logic             ring_out_ready,
   output logic             request,
   output logic [1:0]       held_code,
+  output logic             held_discard,
   output logic [12:0]      held_index,
   output logic [6:0][31:0] held_words,
   input  logic             core_busy,
@@ -19,7 +20,7 @@
   input  logic [6:0][31:0] returned_words
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C470001;
+  localparam logic [31:0] ID_VALUE = 32'h4C470002;
 
   localparam logic [1:0] CODE_SWEEP = 2'd1;
   localparam logic [1:0] CODE_READ = 2'd2;
@@ -56,6 +57,8 @@
   logic             abort;
 
   logic [1:0]       command_code;
+  logic             command_discard;
+  logic             discard;
   logic             command_accepted;
   logic             done;
   logic             aborted;
@@ -146,12 +149,14 @@
 
   // command acceptance and handshake
   assign accept = rst_n && write && select_command && write_data[1:0] != 2'd0 && ready;
+  assign discard = write_data[2] && write_data[1:0] == CODE_SWEEP;
   assign complete = request && ack_sync;
   assign abort = request && !ack_sync && core_in_reset;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       command_code <= 2'd0;
+      command_discard <= 1'b0;
       command_accepted <= 1'b0;
       request <= 1'b0;
       done <= 1'b0;
@@ -159,8 +164,10 @@
     end else begin
       if (write && select_command) begin
         command_accepted <= accept;
-        if (accept)
+        if (accept) begin
           command_code <= write_data[1:0];
+          command_discard <= discard;
+        end
       end
       if (accept) begin
         request <= 1'b1;
@@ -270,6 +277,7 @@
   always_ff @(posedge held_clk) begin
     if (accept) begin
       held_code <= write_data[1:0];
+      held_discard <= discard;
       held_index <= index;
       for (int k = 0; k < 7; k++) begin
         if (k < 4 && write_data[1:0] == CODE_SWEEP)
@@ -286,7 +294,7 @@
     if (select_id)
       read_value = ID_VALUE;
     if (select_command)
-      read_value = {command_accepted, 29'd0, command_code};
+      read_value = {command_accepted, 28'd0, command_discard, command_code};
     if (select_status)
       read_value = {27'd0, ready, core_in_reset, aborted, done, request};
     if (select_constant)
@@ -305,7 +313,7 @@
     response_value = read_value;
     if (write) begin
       if (select_command)
-        response_value = {accept, 29'd0, accept ? write_data[1:0] : command_code};
+        response_value = {accept, 28'd0, accept ? discard : command_discard, accept ? write_data[1:0] : command_code};
       if (select_constant || select_wdata)
         response_value = write_data;
       if (select_index)
