diff -ru a/tb/lathe_gsu_tb.sv b/tb/lathe_gsu_tb.sv
--- a/tb/lathe_gsu_tb.sv	2026-12-26 08:14:05.905371955 +0000
+++ b/tb/lathe_gsu_tb.sv	2026-12-26 08:30:40.560325787 +0000
@@ -8,7 +8,7 @@
   localparam int POOL = 65536;
   localparam int NEVER = -1000000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C470001;
+  localparam logic [31:0] ID_VALUE = 32'h4C470002;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_COMMAND = 10'h001;
@@ -28,6 +28,9 @@
   localparam logic [1:0] CODE_READ = 2'd2;
   localparam logic [1:0] CODE_WRITE = 2'd3;
 
+  // COMMAND bit 2 turns a sweep into a discard sweep
+  localparam logic [31:2] DISCARD_BIT = 30'h1;
+
   localparam int CORE_RESET_CYCLES = 64;
   localparam int RING_RESET_CYCLES = 8;
   localparam int DRAIN_CYCLES = 16;
@@ -257,9 +260,18 @@
   bit         window_open = 1'b0;
   bit         window_unresolved = 1'b0;
   logic [1:0] window_code = 2'd0;
+  bit         window_discard = 1'b0;
   entry_t     window_state [int];
   bit         window_parameters_known [int];
 
+  // set from a discard sweep's acceptance to the next command's
+  bit         discard_running = 1'b0;
+  longint     discard_sweeps = 0;
+
+  // SRAM reads in order of edge, for comparing two sweeps
+  bit         walk_recording = 1'b0;
+  longint     walk [$];
+
   function automatic void reset_entry_model();
     for (int i = 0; i < ENTRIES; i++) begin
       entry_state[i] = '0;
@@ -626,8 +638,9 @@
     end
     // a write or sweep cut by the reset may have reached only part of its entries
     if (window_open) begin
-      foreach (window_state[index])
-        parameters_known[index] = 1'b0;
+      if (!(window_code == CODE_SWEEP && window_discard))
+        foreach (window_state[index])
+          parameters_known[index] = 1'b0;
       window_open = 1'b0;
       window_unresolved = 1'b0;
       window_state.delete();
@@ -752,6 +765,7 @@
 
   typedef struct packed {
     logic [1:0]       code;
+    logic             discard;
     int               index;
     constants_t       constants;
     logic [6:0][31:0] wdata;
@@ -872,10 +886,12 @@
     window_unresolved = 1'b0;
   endfunction
 
-  function automatic void start_command(logic [1:0] code);
+  function automatic void start_command(logic [1:0] code, logic discard);
     int index;
     settle();
     command.code = code;
+    command.discard = discard;
+    discard_running = discard;
     command.index = int'(reg_index[12:0]);
     command.constants.lr = reg_lr;
     command.constants.eps = reg_eps;
@@ -893,7 +909,8 @@
     status_aborted = 1'b0;
     index = command.index;
     if (verbose)
-      note($sformatf("command %0d taken, index 0x%04h, cut by a core reset %0d", code, index, command_cut));
+      note($sformatf("command %0d (discard %0d) taken, index 0x%04h, cut by a core reset %0d", code, discard, index,
+                     command_cut));
     if (window_open && !(code == CODE_READ && window_unresolved))
       fail("bench: a command started while the changes of the last one are still open");
     case (code)
@@ -915,21 +932,23 @@
         close_window();
         window_open = 1'b1;
         window_code = code;
+        window_discard = discard;
         for (int i = 0; i < ENTRIES; i++) begin
           if (accumulators_known[i] && !entry_state[i].dirty)
             continue;
-          if (accumulators_known[i] && parameters_known[i]) begin
+          if (accumulators_known[i] && parameters_known[i] && !discard) begin
             window_state[i] = adam_step(command.constants, entry_state[i]);
             window_parameters_known[i] = 1'b1;
           end else begin
             window_state[i] = entry_state[i];
             window_state[i].dirty = 1'b0;
-            window_parameters_known[i] = 1'b0;
+            window_parameters_known[i] = discard && parameters_known[i];
           end
         end
         if (command_cut) begin
-          foreach (window_state[i])
-            parameters_known[i] = 1'b0;
+          if (!discard)
+            foreach (window_state[i])
+              parameters_known[i] = 1'b0;
           close_window();
         end
       end
@@ -1016,26 +1035,28 @@
 
   function automatic void command_write(logic [31:0] data, logic [31:0] observed);
     logic [1:0] code;
+    logic discard;
     logic [31:0] expected;
     code = data[1:0];
+    discard = data[2] && code == CODE_SWEEP;
     if (code == 2'd0) begin
-      expected = {1'b0, 29'b0, reg_command[1:0]};
+      expected = {1'b0, 28'b0, reg_command[2:0]};
     end else if (observed[31] === 1'b1) begin
       if (ready_state == 0 && command_pending) begin
         // taken, so the last command has ended with its acknowledge
         complete_command(1'b1);
       end
-      expected = {1'b1, 29'b0, code};
+      expected = {1'b1, 28'b0, discard, code};
     end else begin
       if (ready_state == 1)
         fail($sformatf("COMMAND write of code %0d refused although STATUS showed ready", code));
-      expected = {1'b0, 29'b0, reg_command[1:0]};
+      expected = {1'b0, 28'b0, reg_command[2:0]};
     end
     if (observed !== expected)
       fail($sformatf("COMMAND write of %08h answered %08h, expected %08h", data, observed, expected));
     reg_command = expected;
     if (code != 2'd0 && observed[31] === 1'b1)
-      start_command(code);
+      start_command(code, discard);
   endfunction
 
   function automatic void register_access(logic write, logic [9:0] address, logic [31:0] data, logic [31:0] observed);
@@ -1209,6 +1230,13 @@
     e = int'(access.at_edge);
     bank = access.bank;
     kind = access.parameter_sram ? "parameter" : "accumulator";
+    if (access.parameter_sram && discard_running && access.enable === 1'b1 && access.write === 1'b1) begin
+      fail($sformatf("bank %0d: parameter SRAM of pair %0d written at word %02h at edge %0d, after a discard sweep was taken",
+                     bank, access.pair, access.address, e));
+      return;
+    end
+    if (walk_recording && access.enable === 1'b1 && access.write === 1'b0)
+      walk.push_back({32'(e), 8'(bank), 8'(access.pair), 7'(0), access.parameter_sram, access.address});
     if (core_window(e, 6, 5)) begin
       fail($sformatf("bank %0d: %s SRAM of pair %0d has ce %b and we %b at edge %0d, in the bank reset (edge N = %0d)", bank,
                      kind, access.pair, access.enable, access.write, e, core_reset_start));
@@ -1300,10 +1328,10 @@
   endtask
 
   // post the operand writes, then retry COMMAND until it is taken
-  task automatic command_when_ready(input logic [1:0] code, input int tries = 400);
+  task automatic command_when_ready(input logic [1:0] code, input int tries = 400, input logic [31:2] high_bits = '0);
     logic [31:0] response;
     for (int i = 0; i < tries; i++) begin
-      register(KIND_WRITE, ADDR_COMMAND, {30'b0, code}, response);
+      register(KIND_WRITE, ADDR_COMMAND, {high_bits, code}, response);
       if (response[31] === 1'b1)
         return;
     end
@@ -1321,10 +1349,10 @@
       ring_post(KIND_WRITE, ring_id, ADDR_WDATA + 10'(i), words[i], ticket);
   endtask
 
-  task automatic entry_write(input int index, input entry_t e);
+  task automatic entry_write(input int index, input entry_t e, input logic [31:2] high_bits = '0);
     logic [31:0] status;
     post_entry_operands(index, e);
-    command_when_ready(CODE_WRITE);
+    command_when_ready(CODE_WRITE, 400, high_bits);
     wait_command_end(status);
     if (status[1] !== 1'b1)
       fail($sformatf("entry write of 0x%04h ended with STATUS %08h", index, status));
@@ -1385,12 +1413,12 @@
     end
   endtask
 
-  task automatic entry_read(input int index, output logic [6:0][31:0] words);
+  task automatic entry_read(input int index, output logic [6:0][31:0] words, input logic [31:2] high_bits = '0);
     logic [31:0] status;
     int ticket;
     bit matched;
     ring_post(KIND_WRITE, ring_id, ADDR_INDEX, 32'(index), ticket);
-    command_when_ready(CODE_READ);
+    command_when_ready(CODE_READ, 400, high_bits);
     wait_command_end(status);
     if (!last_read_valid || last_read.index != index || status[1] !== 1'b1) begin
       fail($sformatf("entry read of 0x%04h did not complete (STATUS %08h)", index, status));
@@ -1419,13 +1447,15 @@
     ring_post(KIND_WRITE, ring_id, ADDR_BETA2, {k.c2, k.b2}, ticket);
   endtask
 
-  task automatic sweep(input constants_t k);
+  task automatic sweep(input constants_t k, input bit discard = 1'b0);
     logic [31:0] status;
     write_constants(k);
-    command_when_ready(CODE_SWEEP);
+    command_when_ready(CODE_SWEEP, 400, discard ? DISCARD_BIT : '0);
     wait_command_end(status);
     if (status[1] !== 1'b1)
-      fail($sformatf("sweep ended with STATUS %08h", status));
+      fail($sformatf("%s ended with STATUS %08h", discard ? "discard sweep" : "sweep", status));
+    if (discard)
+      discard_sweeps++;
   endtask
 
   // core tasks
@@ -1536,6 +1566,7 @@
   logic [327:0] adam_cases [114];
   logic [799:0] sweep_twice_cases [4];
   logic [551:0] collision_cases [24];
+  logic [799:0] discard_cases [5];
 
   function automatic constants_t constant_group(int group);
     constants_t k;
@@ -1555,8 +1586,10 @@
     $readmemh("tests/cases/adam.hex", adam_cases);
     $readmemh("tests/cases/sweep_twice.hex", sweep_twice_cases);
     $readmemh("tests/cases/collision.hex", collision_cases);
+    $readmemh("tests/cases/discard.hex", discard_cases);
     if ($isunknown(lookup_cases[63]) || $isunknown(accumulate_cases[255]) || $isunknown(constant_cases[6]) ||
-        $isunknown(adam_cases[113]) || $isunknown(sweep_twice_cases[3]) || $isunknown(collision_cases[23]))
+        $isunknown(adam_cases[113]) || $isunknown(sweep_twice_cases[3]) || $isunknown(collision_cases[23]) ||
+        $isunknown(discard_cases[4]))
       fail("a case file under tests/cases is missing or short");
   endtask
 
@@ -2232,6 +2265,7 @@
   task automatic test_ring_reset();
     logic [6:0][31:0] words;
     logic [31:0] status;
+    logic [31:0] response;
     int span;
     int start;
     int ticket;
@@ -2274,11 +2308,12 @@
       wait_lanes_idle();
       wait_ready();
       write_constants(random_constants());
-      ring_post(KIND_WRITE, ring_id, ADDR_COMMAND, 32'(CODE_SWEEP), ticket);
+      ring_post(KIND_WRITE, ring_id, ADDR_COMMAND, {29'b0, 1'(offset % 2), CODE_SWEEP}, ticket);
       while (!ring_transfer_edge.exists(ticket))
         @(ring_tick);
       ring_cycles(offset);
       ring_reset(RING_RESET_CYCLES);
+      register(KIND_READ, ADDR_COMMAND, 32'h0, response);
       entry_read(private_entries[offset % 4][0], words);
       if (window_unresolved)
         fail($sformatf("ring reset at offset %0d: the entry read did not show whether the sweep ran", offset));
@@ -2414,6 +2449,261 @@
     end
   endtask
 
+  // discard revision
+
+  // the reads of the last sweep, edges counted from its first read
+  function automatic void take_walk(ref longint taken [$]);
+    longint first;
+    taken = walk;
+    walk.delete();
+    taken.sort();
+    if (taken.size() == 0)
+      return;
+    first = taken[0] & 64'hFFFFFFFF_00000000;
+    foreach (taken[i])
+      taken[i] = taken[i] - first;
+  endfunction
+
+  // a case of discard.hex, whose discard sweep drops the first gradients and whose sweep applies only the second
+  task automatic discard_case(input int line);
+    logic [799:0] c;
+    int index;
+    constants_t k;
+    logic [6:0][31:0] words;
+    logic [6:0][31:0] initial_words;
+    logic [6:0][31:0] discard_words;
+    logic [6:0][31:0] sweep_words;
+    c = discard_cases[line];
+    index = int'(c[799:768]);
+    k = constant_group(int'(c[767:736]));
+    for (int i = 0; i < 7; i++) begin
+      initial_words[i] = c[735 - 32 * i -: 32];
+      discard_words[i] = c[479 - 32 * i -: 32];
+      sweep_words[i] = c[223 - 32 * i -: 32];
+    end
+    entry_write(index, words_entry(initial_words));
+
+    lane_queue[2].push_back(accumulate_request(index, c[495:480], c[511:496]));
+    wait_lanes_idle();
+    sweep(k, 1'b1);
+    for (int n = 0; n < LANES; n++)
+      lane_queue[n].push_back(lookup_request(index));
+    wait_lanes_idle();
+    entry_read(index, words);
+    if (words !== discard_words)
+      fail($sformatf("discard case %0d: words after the discard sweep %h, expected %h", line, words, discard_words));
+
+    lane_queue[5].push_back(accumulate_request(index, c[239:224], c[255:240]));
+    wait_lanes_idle();
+    sweep(k);
+    entry_read(index, words);
+    if (words !== sweep_words)
+      fail($sformatf("discard case %0d: words after the sweep %h, expected %h", line, words, sweep_words));
+  endtask
+
+  // a discard sweep over two entries of every SRAM pair of every bank, one with index bit 3 set, then a sweep
+  // of fresh gradients into the same entries, each followed by lookups and reads of every entry
+  task automatic discard_set();
+    int indices [$];
+    entry_t entries [$];
+    longint discard_walk [$];
+    longint sweep_walk [$];
+    logic [6:0][31:0] words;
+
+    for (int bank = 0; bank < BANKS; bank++)
+      for (int pair = 0; pair < 4; pair++)
+        for (int odd = 0; odd < 2; odd++) begin
+          indices.push_back(((256 * pair + 2 * random_below(128) + odd) << 3) | bank);
+          entries.push_back(random_entry(random_bit()));
+        end
+    entry_write_batch(indices, entries);
+
+    for (int round = 0; round < 2; round++) begin
+      foreach (indices[i])
+        for (int j = 0; j <= i % 3; j++)
+          lane_queue[(i + round) % LANES].push_back(accumulate_request(indices[i], random_gradient(), random_gradient()));
+      wait_lanes_idle();
+      walk_recording = 1'b1;
+      sweep(random_constants(), round == 0);
+      walk_recording = 1'b0;
+      if (round == 0)
+        take_walk(discard_walk);
+      else
+        take_walk(sweep_walk);
+
+      foreach (indices[i])
+        lane_queue[(i + 3) % LANES].push_back(lookup_request(indices[i]));
+      wait_lanes_idle();
+      foreach (indices[i])
+        entry_read(indices[i], words);
+    end
+
+    // both walk the same entries at the same edges
+    if (discard_walk.size() != 2 * indices.size())
+      fail($sformatf("the discard sweep read %0d SRAM words for %0d dirty entries", discard_walk.size(), indices.size()));
+    if (sweep_walk.size() != discard_walk.size()) begin
+      fail($sformatf("the discard sweep read %0d SRAM words and the sweep %0d", discard_walk.size(), sweep_walk.size()));
+    end else begin
+      foreach (sweep_walk[i])
+        if (sweep_walk[i] != discard_walk[i]) begin
+          fail($sformatf("SRAM read %0d of the discard sweep (%016h) differs from the sweep's (%016h)", i, discard_walk[i],
+                         sweep_walk[i]));
+          break;
+        end
+    end
+  endtask
+
+  task automatic test_discard();
+    logic [31:0] response;
+    logic [6:0][31:0] words;
+    load_cases();
+    foreach (discard_cases[line])
+      discard_case(line);
+    discard_set();
+
+    // with no dirty entry the discard sweep reads no SRAM
+    walk_recording = 1'b1;
+    sweep(typical_constants(), 1'b1);
+    walk_recording = 1'b0;
+    if (walk.size() != 0)
+      fail($sformatf("a discard sweep with no dirty entry read %0d SRAM words", walk.size()));
+    walk.delete();
+    register(KIND_READ, ADDR_COMMAND, 32'h0, response);
+    if (response !== 32'h80000005)
+      fail($sformatf("COMMAND reads %08h after a discard sweep, expected 80000005", response));
+    entry_read(int'(discard_cases[0][799:768]), words);
+    note($sformatf("%0d discard sweeps", discard_sweeps));
+  endtask
+
+  // COMMAND bit 2 with every code, and entry commands whose index bit 3 and flag pass the sequencer unchanged
+  task automatic test_command_bits();
+    logic [31:0] response;
+    logic [31:0] status;
+    logic [6:0][31:0] words;
+    int ticket;
+    logic [45:0] frame;
+    bit lost;
+    int index;
+    entry_t e;
+
+    for (int code = 0; code < 4; code++)
+      for (int bit2 = 0; bit2 < 2; bit2++) begin
+        logic [31:2] high_bits;
+        high_bits = {29'(random32()), 1'(bit2)};
+        index = (random_below(1024) << 3) | 8 | random_below(BANKS);
+        wait_ready();
+        case (code)
+          0: register(KIND_WRITE, ADDR_COMMAND, {high_bits, 2'd0}, response);
+          1: begin
+            write_constants(random_constants());
+            command_when_ready(CODE_SWEEP, 400, high_bits);
+            wait_command_end(status);
+          end
+          2: entry_read(index, words, high_bits);
+          default: entry_write(index, random_entry(1'b1), high_bits);
+        endcase
+        register(KIND_READ, ADDR_COMMAND, 32'h0, response);
+        if (response[2] !== (code == 1 && bit2 == 1))
+          fail($sformatf("COMMAND reads %08h after a write of code %0d with bit 2 %0d", response, code, bit2));
+      end
+
+    // entries with index bit 3 set, written with the flag set, beside their even neighbours
+    for (int bank = 0; bank < BANKS; bank++) begin
+      index = (random_below(1024) << 3) | 8 | bank;
+      entry_write(index & ~8, random_entry(1'b0));
+      e = random_entry(1'b1);
+      entry_write(index, e, {29'(random32()), 1'b1});
+      entry_read(index, words, {29'(random32()), random_bit()});
+      if (words[6] !== 32'h1)
+        fail($sformatf("entry 0x%04h written with its flag set reads flag %08h", index, words[6]));
+      entry_read(index & ~8, words);
+      lane_queue[bank].push_back(lookup_request(index));
+      lane_queue[bank].push_back(lookup_request(index & ~8));
+    end
+    wait_lanes_idle();
+
+    // every code written during a discard sweep is refused and answered with bit 2 set, and during a sweep
+    // with bit 2 clear
+    for (int discard = 1; discard >= 0; discard--) begin
+      logic [31:0] answer;
+      answer = {29'b0, 1'(discard), CODE_SWEEP};
+      for (int i = 0; i < 1024; i++)
+        lane_queue[i % LANES].push_back(accumulate_request(random_index_in_bank((i + i / LANES) % BANKS), random_gradient(),
+                                                           random_gradient()));
+      wait_lanes_idle();
+      write_constants(random_constants());
+      command_when_ready(CODE_SWEEP, 400, discard ? DISCARD_BIT : '0);
+      for (int code = 0; code < 4; code++)
+        for (int bit2 = 0; bit2 < 2; bit2++) begin
+          ring_post(KIND_WRITE, ring_id, ADDR_COMMAND, {29'(random32()), 1'(bit2), 2'(code)}, ticket);
+          ring_wait(ticket, frame, lost);
+          if (frame[31:0] !== answer)
+            fail($sformatf("COMMAND written during a sweep (discard %0d) answered %08h, expected %08h", discard,
+                           frame[31:0], answer));
+        end
+      read_status(status);
+      if (status[0] !== 1'b1)
+        fail($sformatf("the sweep ended before every code was written (STATUS %08h)", status));
+      wait_command_end(status);
+      register(KIND_READ, ADDR_COMMAND, 32'h0, response);
+      if (response !== answer)
+        fail($sformatf("COMMAND reads %08h after the refused writes, expected %08h", response, answer));
+    end
+  endtask
+
+  // a core reset of minimum length at each core cycle of a discard sweep over entries of every bank and
+  // of every SRAM pair of bank 0
+  task automatic discard_reset();
+    int indices [$];
+    entry_t entries [$];
+    logic [6:0][31:0] words;
+    logic [31:0] status;
+    int span;
+    int start;
+    int ticket;
+
+    for (int bank = 0; bank < BANKS; bank++)
+      for (int pair = 0; pair < (bank == 0 ? 4 : 1); pair++) begin
+        indices.push_back(((256 * pair + random_below(256)) << 3) | bank);
+        entries.push_back(random_entry(1'b0));
+      end
+    entry_write_batch(indices, entries);
+
+    span = 0;
+    for (int offset = -1; offset < span; offset++) begin
+      foreach (indices[i])
+        lane_queue[i % LANES].push_back(accumulate_request(indices[i], random_gradient(), random_gradient()));
+      wait_lanes_idle();
+      wait_ready();
+      write_constants(random_constants());
+      ring_post(KIND_WRITE, ring_id, ADDR_COMMAND, {DISCARD_BIT, CODE_SWEEP}, ticket);
+      while (!ring_transfer_edge.exists(ticket))
+        @(core_tick);
+      start = core_edge;
+
+      // the first runs to its end and gives the span
+      if (offset < 0) begin
+        wait_command_end(status);
+        span = core_edge - start;
+        note($sformatf("a discard sweep of %0d entries ends within %0d core cycles of its command", indices.size(), span));
+        if (status[1] !== 1'b1)
+          fail($sformatf("discard sweep ended with STATUS %08h", status));
+      end else begin
+        core_cycles(offset);
+        core_reset(CORE_RESET_CYCLES);
+        while (core_reset_active || core_edge < core_reset_end + 4)
+          @(core_tick);
+        wait_command_end(status);
+      end
+      wait_ready();
+      entry_read(indices[(offset + 1) % indices.size()], words);
+      if (words[6] !== 32'h0)
+        fail($sformatf("entry 0x%04h is still dirty after a discard sweep and a core reset at offset %0d",
+                       indices[(offset + 1) % indices.size()], offset));
+    end
+    note($sformatf("%0d commands done, %0d aborted", commands_done, commands_aborted));
+  endtask
+
   // run
 
   task automatic finish_run();
@@ -2450,7 +2740,7 @@
     reset_entry_model();
     reset_core_bench();
     case (test_name)
-      "arithmetic", "adam", "core_reset": watchdog_ns = 200000.0;
+      "arithmetic", "adam", "core_reset", "sweep_discard", "sweep_reset": watchdog_ns = 200000.0;
       default: watchdog_ns = 80000.0;
     endcase
     $display("test %s, seed %0d, clk %0.4f ns, ring_clk %0.1f ns, ring_id %0d", test_name, seed, period_ns,
@@ -2477,18 +2767,31 @@
       end
     join_none
 
+    // where the discard revision's cases run: the ID and COMMAND bit 2 in registers, discard.hex, a dirty set
+    // with its lookups and reads and a discard sweep with no dirty entry in sweep_discard, ring resets across
+    // discard sweeps in ring_reset and core resets across them in sweep_reset
     case (test_name)
       "workload": test_workload();
       "random": test_random();
       "starvation": test_starvation();
       "sweep_twice": test_sweep_twice();
+      "sweep_discard": begin
+        test_sweep_twice();
+        test_discard();
+      end
       "arithmetic": test_arithmetic();
       "adam": test_adam();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        test_command_bits();
+      end
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
       "reset_minimum": test_reset_minimum();
-      "sweep_reset": test_sweep_reset();
+      "sweep_reset": begin
+        test_sweep_reset();
+        discard_reset();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
