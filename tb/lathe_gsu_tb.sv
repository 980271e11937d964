module lathe_gsu_tb;

  import lathe_tb_arith_pkg::*;

  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int ENTRIES = 8192;
  localparam int POOL = 65536;
  localparam int NEVER = -1000000;

  localparam logic [31:0] ID_VALUE = 32'h4C470001;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_COMMAND = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_LR = 10'h004;
  localparam logic [9:0] ADDR_EPS = 10'h005;
  localparam logic [9:0] ADDR_BETA1 = 10'h006;
  localparam logic [9:0] ADDR_BETA2 = 10'h007;
  localparam logic [9:0] ADDR_INDEX = 10'h008;
  localparam logic [9:0] ADDR_WDATA = 10'h010;
  localparam logic [9:0] ADDR_RDATA = 10'h018;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;

  localparam logic [1:0] CODE_SWEEP = 2'd1;
  localparam logic [1:0] CODE_READ = 2'd2;
  localparam logic [1:0] CODE_WRITE = 2'd3;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES = 16;
  // grant edge to the accumulator SRAM write: bank input register at grant + 3, write at B + 4
  localparam int ACCUMULATE_WRITE_EDGES = 7;

  // pins
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   req_valid = '0;
  logic [367:0] req_data = '0;
  wire  [7:0]   req_ready;
  wire  [7:0]   feat_valid;
  wire  [255:0] feat_data;
  logic         ring_in_valid = 1'b0;
  logic [45:0]  ring_in_data = '0;
  logic [1:0]   ring_id = 2'd0;
  wire          ring_out_valid;
  wire  [45:0]  ring_out_data;
  wire          ring_out_ready;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  lathe_gsu dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .feat_valid     (feat_valid),
    .feat_data      (feat_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_id        (ring_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 1.2195;
  real   ring_period_ns = 10.0;
  real   ring_phase_ns = 3.0;
  real   watchdog_ns = 0.0;
  int    errors = 0;
  bit    verbose = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $error("%0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

  // the bench draws its own numbers from +seed, so that both simulators and every
  // netlist run see the same traffic
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic random_bit();
    logic [31:0] value;
    value = random32();
    return value[0];
  endfunction

  function automatic logic [45:0] random_frame();
    logic [31:0] high;
    high = random32();
    return {high[13:0], random32()};
  endfunction

  function automatic logic [15:0] random_gradient();
    int pick;
    pick = random_below(100);
    if (pick < 4)
      return {random_bit(), 15'b0};
    if (pick < 8)
      return {random_bit(), 8'(127 + random_below(30) - 15), 7'b0};
    if (pick < 10)
      return {random_bit(), 8'h00, 7'(1 + random_below(127))};
    if (pick < 12)
      return {random_bit(), 8'(150 + random_below(105)), 7'(random_below(128))};
    if (pick < 13)
      return {random_bit(), 8'(1 + random_below(2)), 7'(random_below(128))};
    return {random_bit(), 8'(112 + random_below(30)), 7'(random_below(128))};
  endfunction

  function automatic logic [31:0] random_parameter();
    return {random_bit(), 8'(110 + random_below(25)), 23'(random32())};
  endfunction

  function automatic logic [15:0] random_moment(bit positive);
    return {positive ? 1'b0 : random_bit(), 8'(100 + random_below(28)), 7'(random_below(128))};
  endfunction

  function automatic entry_t random_entry(bit dirty);
    entry_t e;
    e.p0 = random_parameter();
    e.p1 = random_parameter();
    e.m0 = random_moment(1'b0);
    e.m1 = random_moment(1'b0);
    e.v0 = random_moment(1'b1);
    e.v1 = random_moment(1'b1);
    e.a0 = dirty ? widen(random_gradient()) : random32();
    e.a1 = dirty ? widen(random_gradient()) : random32();
    e.dirty = dirty;
    return e;
  endfunction

  function automatic constants_t typical_constants();
    constants_t k;
    k.lr = 32'h3A83126F;
    k.eps = 32'h322BCC77;
    k.b1 = 16'h3F66;
    k.c1 = 16'h3DCD;
    k.b2 = 16'h3F7F;
    k.c2 = 16'h3B80;
    return k;
  endfunction

  function automatic constants_t random_constants();
    constants_t k;
    k = typical_constants();
    k.lr = {1'b0, 8'(115 + random_below(10)), 23'(random32())};
    k.eps = {1'b0, 8'(90 + random_below(30)), 23'(random32())};
    k.b1 = {1'b0, 8'd126, 7'(96 + random_below(32))};
    k.c1 = bf16(add(32'h3F800000, widen(k.b1) ^ 32'h80000000));
    k.b2 = {1'b0, 8'd126, 7'(120 + random_below(8))};
    k.c2 = bf16(add(32'h3F800000, widen(k.b2) ^ 32'h80000000));
    return k;
  endfunction

  // clocks
  task automatic run_core_clock();
    real next_edge;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  endtask

  task automatic run_ring_clock();
    real next_edge;
    next_edge = ring_phase_ns;
    forever begin
      #(next_edge - $realtime);
      ring_clk = ~ring_clk;
      next_edge = next_edge + ring_period_ns / 2.0;
    end
  endtask

  // entry model

  typedef struct packed {
    logic [12:0] index;
    logic        opcode;
    logic [15:0] g0;
    logic [15:0] g1;
  } request_t;

  typedef struct packed {
    request_t    request;
    logic [2:0]  lane;
    int          accept_edge;
    int          grant_edge;
    logic [31:0] expect_first;
    logic [31:0] expect_second;
    logic [1:0]  expect_count;
  } tracked_t;

  typedef struct packed {
    int          index;
    logic [2:0]  lane;
    logic [15:0] g0;
    logic [15:0] g1;
  } pending_t;

  typedef struct packed {
    int          index;
    logic [31:0] a0;
    logic [31:0] a1;
  } option_t;

  typedef struct packed {
    entry_t state;
    bit     parameters_known;
    bit     accumulators_known;
    bit     from_window;
  } candidate_t;

  entry_t     entry_state [ENTRIES];
  bit         parameters_known [ENTRIES];
  bit         accumulators_known [ENTRIES];
  pending_t   pending_accumulates [$];
  option_t    accumulator_options [$];

  // changes of the command in flight, by entry
  bit         window_open = 1'b0;
  bit         window_unresolved = 1'b0;
  logic [1:0] window_code = 2'd0;
  entry_t     window_state [int];
  bit         window_parameters_known [int];

  function automatic void reset_entry_model();
    for (int i = 0; i < ENTRIES; i++) begin
      entry_state[i] = '0;
      parameters_known[i] = 1'b0;
      accumulators_known[i] = 1'b0;
    end
    pending_accumulates.delete();
    accumulator_options.delete();
    window_state.delete();
    window_parameters_known.delete();
  endfunction

  function automatic bit has_options(int index);
    foreach (accumulator_options[i])
      if (accumulator_options[i].index == index)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void drop_options(int index);
    for (int i = accumulator_options.size() - 1; i >= 0; i--)
      if (accumulator_options[i].index == index)
        accumulator_options.delete(i);
  endfunction

  function automatic bit next_permutation(ref int labels [$]);
    int i;
    int j;
    int swap;
    i = labels.size() - 2;
    while (i >= 0 && labels[i] >= labels[i + 1])
      i--;
    if (i < 0)
      return 1'b0;
    j = labels.size() - 1;
    while (labels[j] <= labels[i])
      j--;
    swap = labels[i];
    labels[i] = labels[j];
    labels[j] = swap;
    j = labels.size() - 1;
    i = i + 1;
    while (i < j) begin
      swap = labels[i];
      labels[i] = labels[j];
      labels[j] = swap;
      i++;
      j--;
    end
    return 1'b1;
  endfunction

  // every order that keeps each lane's own order, from every start value
  function automatic void interleave(int index, pending_t records [$]);
    entry_t starts [$];
    int labels [$];
    int used [LANES];
    option_t results [$];
    entry_t e;
    bit seen;

    if (accumulators_known[index]) begin
      starts.push_back(entry_state[index]);
    end else begin
      foreach (accumulator_options[i])
        if (accumulator_options[i].index == index) begin
          e = entry_state[index];
          e.a0 = accumulator_options[i].a0;
          e.a1 = accumulator_options[i].a1;
          e.dirty = 1'b1;
          starts.push_back(e);
        end
    end
    if (starts.size() == 0 || records.size() > 9) begin
      drop_options(index);
      accumulators_known[index] = 1'b0;
      entry_state[index].dirty = 1'b1;
      return;
    end

    foreach (records[i])
      labels.push_back(int'(records[i].lane));
    labels.sort();

    do begin
      foreach (starts[s]) begin
        e = starts[s];
        for (int lane = 0; lane < LANES; lane++)
          used[lane] = 0;
        foreach (labels[position]) begin
          int count;
          count = 0;
          foreach (records[r])
            if (int'(records[r].lane) == labels[position]) begin
              if (count == used[labels[position]])
                e = accumulate(e, records[r].g0, records[r].g1);
              count++;
            end
          used[labels[position]]++;
        end
        seen = 1'b0;
        foreach (results[k])
          if (results[k].a0 === e.a0 && results[k].a1 === e.a1)
            seen = 1'b1;
        if (!seen)
          results.push_back('{index: index, a0: e.a0, a1: e.a1});
      end
    end while (next_permutation(labels));

    drop_options(index);
    entry_state[index].dirty = 1'b1;
    if (results.size() == 1) begin
      entry_state[index].a0 = results[0].a0;
      entry_state[index].a1 = results[0].a1;
      accumulators_known[index] = 1'b1;
    end else begin
      accumulators_known[index] = 1'b0;
      foreach (results[k])
        accumulator_options.push_back(results[k]);
    end
  endfunction

  // accumulates taken so far, by entry
  function automatic void settle();
    logic [7:0] lanes [int];
    pending_t grouped [int][$];
    foreach (pending_accumulates[i]) begin
      int index;
      index = pending_accumulates[i].index;
      if (!lanes.exists(index))
        lanes[index] = '0;
      lanes[index][pending_accumulates[i].lane] = 1'b1;
      grouped[index].push_back(pending_accumulates[i]);
    end
    foreach (grouped[index]) begin
      if ($countones(lanes[index]) == 1 && accumulators_known[index]) begin
        pending_t records [$];
        records = grouped[index];
        foreach (records[i])
          entry_state[index] = accumulate(entry_state[index], records[i].g0, records[i].g1);
      end else if ($countones(lanes[index]) == 1 && !has_options(index)) begin
        entry_state[index].dirty = 1'b1;
      end else begin
        interleave(index, grouped[index]);
      end
    end
    pending_accumulates.delete();
  endfunction

  function automatic logic [31:0] lookup_value(entry_t e);
    return {bf16(e.p1), bf16(e.p0)};
  endfunction

  // core side: lanes, grant prediction and feature checks

  int          core_edge = 0;
  event        core_tick;
  int          core_reset_start = NEVER;
  int          core_reset_end = NEVER;
  bit          core_reset_active = 1'b0;
  int          core_first_reset = NEVER;
  realtime     core_reset_start_time = 0.0;
  realtime     core_reset_end_time = 0.0;

  tracked_t    pool [POOL];
  int          next_id = 0;
  request_t    lane_queue [LANES][$];
  int          port_id [LANES];
  bit          port_busy [LANES];
  bit          lane_paused [LANES];
  int          lane_idle_percent [LANES];
  int          grant_queue [LANES][$];
  int          lookup_queue [LANES][$];
  int          pointer [BANKS][2];
  int          first_transfer [LANES];
  int          private_entries [LANES][$];
  int          shared_entries [$];
  int          known_entries [$];

  longint      lookups_accepted = 0;
  longint      accumulates_accepted = 0;
  longint      responses_seen = 0;
  longint      responses_checked = 0;
  int          first_grant_latency_min = 1000;
  int          first_grant_latency_max = -1;
  int          accumulate_wait_max = 0;
  logic [7:0]  ready_sampled = '0;
  int          closed_streak = 0;
  int          closed_streak_max = 0;

  typedef struct packed {
    int at_edge;
    int index;
  } expected_write_t;

  expected_write_t expected_writes [BANKS][$];
  longint      accumulator_writes = 0;
  longint      accumulator_writes_predicted = 0;

  function automatic bit core_window(int e, int from, int to);
    if (core_reset_start == NEVER || e < core_reset_start + from)
      return 1'b0;
    return core_reset_active || e <= core_reset_end + to;
  endfunction

  function automatic void reset_core_bench();
    for (int n = 0; n < LANES; n++) begin
      lane_queue[n].delete();
      grant_queue[n].delete();
      lookup_queue[n].delete();
      port_id[n] = 0;
      port_busy[n] = 1'b0;
      lane_paused[n] = 1'b0;
      lane_idle_percent[n] = 0;
      first_transfer[n] = NEVER;
    end
    for (int b = 0; b < BANKS; b++) begin
      pointer[b][0] = 0;
      pointer[b][1] = 0;
    end
  endfunction

  function automatic void expect_lookup(int id);
    int index;
    index = int'(pool[id].request.index);
    pool[id].expect_count = 2'd0;
    if (parameters_known[index]) begin
      pool[id].expect_first = lookup_value(entry_state[index]);
      pool[id].expect_count = 2'd1;
    end
    if (window_open && window_state.exists(index)) begin
      if (parameters_known[index] && window_parameters_known[index]) begin
        pool[id].expect_second = lookup_value(window_state[index]);
        pool[id].expect_count = 2'd2;
      end else begin
        pool[id].expect_count = 2'd0;
      end
    end
  endfunction

  function automatic void note_accumulate(int id);
    int index;
    index = int'(pool[id].request.index);
    // an accumulate that races a command touching its entry may land before or after
    // it, so the entry is no longer predicted
    if (window_open && (window_code == CODE_SWEEP || window_state.exists(index))) begin
      parameters_known[index] = 1'b0;
      accumulators_known[index] = 1'b0;
      drop_options(index);
      if (window_state.exists(index))
        window_parameters_known[index] = 1'b0;
      return;
    end
    pending_accumulates.push_back('{index: index, lane: pool[id].lane, g0: pool[id].request.g0, g1: pool[id].request.g1});
  endfunction

  function automatic void check_response(int lane, int id);
    int latency;
    int wait_edges;
    logic [31:0] feature;
    latency = core_edge - 1 - pool[id].accept_edge;
    wait_edges = pool[id].grant_edge - pool[id].accept_edge;
    responses_seen++;
    if (pool[id].grant_edge == NEVER) begin
      fail($sformatf("lane %0d: response at latency %0d to the lookup of entry 0x%04h accepted at edge %0d, before its predicted grant",
                     lane, latency, pool[id].request.index, pool[id].accept_edge));
      return;
    end
    if (latency != 8 + wait_edges)
      fail($sformatf("lane %0d: lookup of entry 0x%04h accepted at edge %0d has latency %0d, expected 8 + G = %0d",
                     lane, pool[id].request.index, pool[id].accept_edge, latency, 8 + wait_edges));
    if (wait_edges == 1) begin
      if (latency < first_grant_latency_min)
        first_grant_latency_min = latency;
      if (latency > first_grant_latency_max)
        first_grant_latency_max = latency;
    end
    feature = feat_data[32 * lane +: 32];
    if (pool[id].expect_count != 0) begin
      responses_checked++;
      if (feature !== pool[id].expect_first && !(pool[id].expect_count == 2 && feature === pool[id].expect_second)) begin
        string alternative;
        alternative = "";
        if (pool[id].expect_count == 2)
          alternative = $sformatf(" or %08h", pool[id].expect_second);
        fail($sformatf("lane %0d: lookup of entry 0x%04h returned %08h, expected %08h%s", lane, pool[id].request.index,
                       feature, pool[id].expect_first, alternative));
      end
    end
  endfunction

  function automatic void collect_responses();
    for (int n = 0; n < LANES; n++) begin
      if (feat_valid[n] === 1'b1) begin
        if (lookup_queue[n].size() == 0)
          fail($sformatf("lane %0d: feat_valid without an outstanding lookup", n));
        else
          check_response(n, lookup_queue[n].pop_front());
      end
      if (lookup_queue[n].size() > 0) begin
        int id;
        id = lookup_queue[n][0];
        if (pool[id].grant_edge != NEVER && core_edge > pool[id].grant_edge + 9) begin
          fail($sformatf("lane %0d: no response to the lookup of entry 0x%04h accepted at edge %0d and granted at edge %0d",
                         n, pool[id].request.index, pool[id].accept_edge, pool[id].grant_edge));
          void'(lookup_queue[n].pop_front());
        end
      end
    end
  endfunction

  // bank arbitration as the specification states it
  function automatic void grant_step();
    int head [LANES];
    int parity;
    if (core_window(core_edge, 4, 3)) begin
      for (int n = 0; n < LANES; n++)
        grant_queue[n].delete();
      for (int b = 0; b < BANKS; b++) begin
        pointer[b][0] = 0;
        pointer[b][1] = 0;
      end
      return;
    end
    if (core_reset_end == NEVER)
      return;
    parity = (core_edge - core_reset_end - 4) & 1;
    for (int n = 0; n < LANES; n++)
      head[n] = grant_queue[n].size() > 0 ? grant_queue[n][0] : -1;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < LANES; k++) begin
        int n;
        int id;
        n = (pointer[b][parity] + k) % LANES;
        id = head[n];
        if (id >= 0 && int'(pool[id].request.index[2:0]) == b && (pool[id].request.opcode == 1'b0 || parity == 0)) begin
          pool[id].grant_edge = core_edge;
          if (pool[id].request.opcode)
            expected_writes[b].push_back('{at_edge: core_edge + ACCUMULATE_WRITE_EDGES, index: int'(pool[id].request.index)});
          void'(grant_queue[n].pop_front());
          pointer[b][parity] = (n + 1) % LANES;
          if (verbose && pool[id].request.opcode)
            note($sformatf("lane %0d: accumulate of 0x%04h granted at edge %0d", n, pool[id].request.index, core_edge));
          if (pool[id].request.opcode && core_edge - pool[id].accept_edge > accumulate_wait_max)
            accumulate_wait_max = core_edge - pool[id].accept_edge;
          break;
        end
      end
    end
  endfunction

  function automatic void core_reset_model();
    for (int n = 0; n < LANES; n++)
      lookup_queue[n].delete();
    // writes that would land in the bank reset never happen
    for (int b = 0; b < BANKS; b++)
      while (expected_writes[b].size() > 0 && expected_writes[b][$].at_edge >= core_reset_start + 6)
        void'(expected_writes[b].pop_back());
    pending_accumulates.delete();
    accumulator_options.delete();
    for (int i = 0; i < ENTRIES; i++) begin
      entry_state[i].dirty = 1'b0;
      accumulators_known[i] = 1'b1;
    end
    // a write or sweep cut by the reset may have reached only part of its entries
    if (window_open) begin
      foreach (window_state[index])
        parameters_known[index] = 1'b0;
      window_open = 1'b0;
      window_unresolved = 1'b0;
      window_state.delete();
      window_parameters_known.delete();
    end
    command_cut_by_core_reset();
  endfunction

  function automatic void accept_requests();
    for (int n = 0; n < LANES; n++) begin
      if (port_busy[n] && req_valid[n] === 1'b1 && req_ready[n] === 1'b1) begin
        int id;
        id = port_id[n];
        if (core_window(core_edge, 4, 3))
          fail($sformatf("lane %0d: transfer at edge %0d while the lane logic is in reset (reset edges %0d to %0d)",
                         n, core_edge, core_reset_start + 4, core_reset_active ? -1 : core_reset_end + 3));
        port_busy[n] = 1'b0;
        if (core_reset_end != NEVER && first_transfer[n] < core_reset_end)
          first_transfer[n] = core_edge;
        pool[id].accept_edge = core_edge;
        pool[id].grant_edge = NEVER;
        grant_queue[n].push_back(id);
        if (grant_queue[n].size() > 2)
          fail($sformatf("lane %0d: more than two requests waiting for a grant", n));
        if (pool[id].request.opcode == 1'b0) begin
          lookups_accepted++;
          expect_lookup(id);
          lookup_queue[n].push_back(id);
        end else begin
          accumulates_accepted++;
          if (verbose)
            note($sformatf("lane %0d: accumulate of 0x%04h with %04h %04h taken at edge %0d", n, pool[id].request.index,
                           pool[id].request.g0, pool[id].request.g1, core_edge));
          note_accumulate(id);
        end
      end
    end
  endfunction

  function automatic void drive_lanes();
    for (int n = 0; n < LANES; n++) begin
      if (port_busy[n])
        continue;
      if (lane_queue[n].size() > 0 && !lane_paused[n] &&
          (lane_idle_percent[n] == 0 || random_below(100) >= lane_idle_percent[n])) begin
        request_t r;
        int id;
        r = lane_queue[n].pop_front();
        id = next_id;
        next_id = (next_id + 1) % POOL;
        pool[id] = '0;
        pool[id].request = r;
        pool[id].lane = 3'(n);
        pool[id].accept_edge = NEVER;
        pool[id].grant_edge = NEVER;
        port_id[n] = id;
        port_busy[n] = 1'b1;
        req_valid[n] <= 1'b1;
        req_data[46 * n +: 46] <= {r.g1, r.g0, r.opcode, r.index};
      end else begin
        req_valid[n] <= 1'b0;
        req_data[46 * n +: 46] <= random_frame();
      end
    end
  endfunction

  always @(posedge clk) begin : core_monitor
    core_edge++;

    // reset edges N and M
    if (rst_n !== 1'b1 && !core_reset_active) begin
      core_reset_active = 1'b1;
      core_reset_start = core_edge;
      core_reset_start_time = $realtime;
      if (core_first_reset == NEVER)
        core_first_reset = core_edge;
    end else if (rst_n === 1'b1 && core_reset_active) begin
      core_reset_active = 1'b0;
      core_reset_end = core_edge;
      core_reset_end_time = $realtime;
    end

    // pins after reset
    if (core_first_reset != NEVER && core_edge >= core_first_reset + 4 && $isunknown(req_ready))
      fail($sformatf("req_ready is unknown (%b)", req_ready));
    if (core_first_reset != NEVER && core_edge >= core_first_reset + 5 && $isunknown(feat_valid))
      fail($sformatf("feat_valid is unknown (%b)", feat_valid));
    if (core_window(core_edge, 4, 3) && req_ready !== 8'h00)
      fail($sformatf("req_ready %b at edge %0d, in the core reset (edge N = %0d)", req_ready, core_edge, core_reset_start));
    if (core_window(core_edge, 5, 4) && feat_valid !== 8'h00)
      fail($sformatf("feat_valid %b at edge %0d, in the core reset (edge N = %0d)", feat_valid, core_edge, core_reset_start));

    ready_sampled = req_ready;
    if (req_ready === 8'h00) begin
      closed_streak++;
      if (closed_streak > closed_streak_max)
        closed_streak_max = closed_streak;
    end else begin
      closed_streak = 0;
    end

    if (core_first_reset != NEVER && core_edge >= core_first_reset + 5)
      collect_responses();
    grant_step();
    if (core_reset_start != NEVER && core_edge == core_reset_start + 4)
      core_reset_model();
    accept_requests();
    drive_lanes();
    -> core_tick;
  end

  always @(negedge clk)
    lathe_tb_monitor_pkg::core_edge = core_edge + 1;

  // ring side: frames, registers and commands

  typedef struct packed {
    logic [45:0] frame;
    int          ticket;
    int          taken_edge;
  } flight_t;

  typedef struct packed {
    logic [1:0]       code;
    int               index;
    constants_t       constants;
    logic [6:0][31:0] wdata;
  } command_t;

  int          ring_edge = 0;
  event        ring_tick;
  int          ring_reset_start = NEVER;
  int          ring_reset_end = NEVER;
  bit          ring_reset_active = 1'b0;
  int          ring_first_reset = NEVER;

  flight_t     ring_queue [$];
  flight_t     ring_flight [$];
  flight_t     ring_port;
  bit          ring_port_busy = 1'b0;
  int          ring_next_ticket = 0;
  logic [45:0] ring_results [int];
  bit          ring_lost [int];
  int          ring_transfer_edge [int];
  int          ring_first_transfer = NEVER;

  // register model
  logic [31:0] reg_lr = '0;
  logic [31:0] reg_eps = '0;
  logic [31:0] reg_beta1 = '0;
  logic [31:0] reg_beta2 = '0;
  logic [31:0] reg_index = '0;
  logic [31:0] reg_command = '0;
  logic [31:0] reg_wdata [7];
  logic [31:0] reg_rdata [7];
  bit   [6:0]  rdata_known = '1;

  // command knowledge: 0 in progress, 1 ready, 2 unknown
  int          ready_state = 2;
  bit          command_pending = 1'b0;
  bit          command_cut = 1'b0;
  command_t    command;
  command_t    last_read;
  bit          last_read_valid = 1'b0;
  candidate_t  command_candidates [$];
  candidate_t  last_read_candidates [$];
  logic        status_done = 1'b0;
  logic        status_aborted = 1'b0;
  int          commands_done = 0;
  int          commands_aborted = 0;

  function automatic bit ring_window(int e, int from, int to);
    if (ring_reset_start == NEVER || e < ring_reset_start + from)
      return 1'b0;
    return ring_reset_active || e <= ring_reset_end + to;
  endfunction

  function automatic void reset_register_model();
    reg_lr = '0;
    reg_eps = '0;
    reg_beta1 = '0;
    reg_beta2 = '0;
    reg_index = '0;
    reg_command = '0;
    for (int i = 0; i < 7; i++) begin
      reg_wdata[i] = '0;
      reg_rdata[i] = '0;
    end
    rdata_known = '1;
    status_done = 1'b0;
    status_aborted = 1'b0;
    ready_state = 2;
  endfunction

  function automatic candidate_t make_candidate(entry_t state, bit pmv, bit acc, bit from_window);
    candidate_t c;
    c.state = state;
    c.parameters_known = pmv;
    c.accumulators_known = acc;
    c.from_window = from_window;
    return c;
  endfunction

  function automatic void read_candidates(int index);
    entry_t e;
    command_candidates.delete();
    if (accumulators_known[index]) begin
      command_candidates.push_back(make_candidate(entry_state[index], parameters_known[index], 1'b1, 1'b0));
    end else if (has_options(index)) begin
      foreach (accumulator_options[i])
        if (accumulator_options[i].index == index) begin
          e = entry_state[index];
          e.a0 = accumulator_options[i].a0;
          e.a1 = accumulator_options[i].a1;
          e.dirty = 1'b1;
          command_candidates.push_back(make_candidate(e, parameters_known[index], 1'b1, 1'b0));
        end
    end else begin
      command_candidates.push_back(make_candidate(entry_state[index], parameters_known[index], 1'b0, 1'b0));
    end
    if (window_open && window_unresolved && window_state.exists(index))
      command_candidates.push_back(make_candidate(window_state[index], window_parameters_known[index], 1'b1, 1'b1));
  endfunction

  function automatic void apply_window();
    foreach (window_state[index]) begin
      entry_state[index] = window_state[index];
      parameters_known[index] = window_parameters_known[index];
      accumulators_known[index] = 1'b1;
      drop_options(index);
    end
    window_state.delete();
    window_parameters_known.delete();
    window_open = 1'b0;
    window_unresolved = 1'b0;
  endfunction

  function automatic void close_window();
    window_state.delete();
    window_parameters_known.delete();
    window_open = 1'b0;
    window_unresolved = 1'b0;
  endfunction

  function automatic void start_command(logic [1:0] code);
    int index;
    settle();
    command.code = code;
    command.index = int'(reg_index[12:0]);
    command.constants.lr = reg_lr;
    command.constants.eps = reg_eps;
    command.constants.b1 = reg_beta1[15:0];
    command.constants.c1 = reg_beta1[31:16];
    command.constants.b2 = reg_beta2[15:0];
    command.constants.c2 = reg_beta2[31:16];
    for (int i = 0; i < 7; i++)
      command.wdata[i] = reg_wdata[i];
    command_pending = 1'b1;
    // a core reset already under way will end this command
    command_cut = core_reset_active || $realtime < core_reset_end_time + 5 * period_ns + 4 * ring_period_ns;
    ready_state = 0;
    status_done = 1'b0;
    status_aborted = 1'b0;
    index = command.index;
    if (verbose)
      note($sformatf("command %0d taken, index 0x%04h, cut by a core reset %0d", code, index, command_cut));
    if (window_open && !(code == CODE_READ && window_unresolved))
      fail("bench: a command started while the changes of the last one are still open");
    case (code)
      CODE_READ: begin
        read_candidates(index);
      end
      CODE_WRITE: begin
        close_window();
        window_open = 1'b1;
        window_code = code;
        window_state[index] = words_entry(command.wdata);
        window_parameters_known[index] = 1'b1;
        if (command_cut) begin
          parameters_known[index] = 1'b0;
          close_window();
        end
      end
      default: begin
        close_window();
        window_open = 1'b1;
        window_code = code;
        for (int i = 0; i < ENTRIES; i++) begin
          if (accumulators_known[i] && !entry_state[i].dirty)
            continue;
          if (accumulators_known[i] && parameters_known[i]) begin
            window_state[i] = adam_step(command.constants, entry_state[i]);
            window_parameters_known[i] = 1'b1;
          end else begin
            window_state[i] = entry_state[i];
            window_state[i].dirty = 1'b0;
            window_parameters_known[i] = 1'b0;
          end
        end
        if (command_cut) begin
          foreach (window_state[i])
            parameters_known[i] = 1'b0;
          close_window();
        end
      end
    endcase
  endfunction

  function automatic void complete_command(bit done);
    if (verbose)
      note($sformatf("command %0d done %0d", command.code, done));
    command_pending = 1'b0;
    ready_state = 2;
    if (done) begin
      commands_done++;
      if (!command_cut && command.code != CODE_READ)
        apply_window();
      if (command.code == CODE_READ) begin
        last_read = command;
        last_read_candidates = command_candidates;
        last_read_valid = 1'b1;
        rdata_known = '0;
      end
    end else begin
      commands_aborted++;
      if (!command_cut)
        fail("STATUS shows the command aborted, but the core was not reset");
    end
    if (window_open && !window_unresolved)
      close_window();
  endfunction

  function automatic void command_cut_by_core_reset();
    if (command_pending)
      command_cut = 1'b1;
    ready_state = 2;
  endfunction

  function automatic void check_status(logic [31:0] status);
    logic busy;
    logic done;
    logic aborted;
    logic in_reset;
    logic ready;
    realtime settle_time;
    {ready, in_reset, aborted, done, busy} = status[4:0];
    settle_time = 5 * period_ns + 4 * ring_period_ns;
    if ($isunknown(status)) begin
      fail($sformatf("STATUS is unknown (%b)", status));
      return;
    end
    if (status[31:5] != 0)
      fail($sformatf("STATUS %08h has bits above 4 set", status));
    if (done && aborted)
      fail($sformatf("STATUS %08h shows both done and aborted", status));
    if (busy && (ready || done || aborted))
      fail($sformatf("STATUS %08h is busy together with ready, done or aborted", status));
    if (ready && in_reset)
      fail($sformatf("STATUS %08h is ready while the core is in reset", status));
    if (core_reset_active && $realtime > core_reset_start_time + settle_time && !in_reset)
      fail($sformatf("STATUS %08h does not show the core in reset", status));
    if (!core_reset_active && core_reset_end != NEVER && $realtime > core_reset_end_time + settle_time && in_reset)
      fail($sformatf("STATUS %08h shows the core in reset after the reset ended", status));

    if (command_pending) begin
      if (done)
        complete_command(1'b1);
      else if (aborted)
        complete_command(1'b0);
      else if (!busy)
        fail($sformatf("STATUS %08h shows neither busy, done nor aborted while a command is in progress", status));
      status_done = done;
      status_aborted = aborted;
    end else begin
      if (busy)
        fail($sformatf("STATUS %08h is busy with no command in progress", status));
      if (done !== status_done || aborted !== status_aborted)
        fail($sformatf("STATUS %08h changed from done %b, aborted %b with no command in progress (second acknowledge)",
                       status, status_done, status_aborted));
    end
    if (ready_state == 1 && !ready)
      fail($sformatf("STATUS %08h is not ready although nothing was started", status));
    if (ready && !command_pending && !core_reset_active && $realtime > core_reset_end_time + settle_time)
      ready_state = 1;
  endfunction

  function automatic void command_write(logic [31:0] data, logic [31:0] observed);
    logic [1:0] code;
    logic [31:0] expected;
    code = data[1:0];
    if (code == 2'd0) begin
      expected = {1'b0, 29'b0, reg_command[1:0]};
    end else if (observed[31] === 1'b1) begin
      if (ready_state == 0 && command_pending) begin
        // taken, so the last command has ended with its acknowledge
        complete_command(1'b1);
      end
      expected = {1'b1, 29'b0, code};
    end else begin
      if (ready_state == 1)
        fail($sformatf("COMMAND write of code %0d refused although STATUS showed ready", code));
      expected = {1'b0, 29'b0, reg_command[1:0]};
    end
    if (observed !== expected)
      fail($sformatf("COMMAND write of %08h answered %08h, expected %08h", data, observed, expected));
    reg_command = expected;
    if (code != 2'd0 && observed[31] === 1'b1)
      start_command(code);
  endfunction

  function automatic void register_access(logic write, logic [9:0] address, logic [31:0] data, logic [31:0] observed);
    logic [31:0] expected;
    bit checked;
    checked = 1'b1;
    expected = '0;
    if (address == ADDR_ID) begin
      expected = ID_VALUE;
    end else if (address == ADDR_COMMAND) begin
      if (write) begin
        command_write(data, observed);
        checked = 1'b0;
      end else begin
        expected = reg_command;
      end
    end else if (address == ADDR_STATUS) begin
      check_status(observed);
      checked = 1'b0;
    end else if (address == ADDR_LR) begin
      if (write)
        reg_lr = data;
      expected = reg_lr;
    end else if (address == ADDR_EPS) begin
      if (write)
        reg_eps = data;
      expected = reg_eps;
    end else if (address == ADDR_BETA1) begin
      if (write)
        reg_beta1 = data;
      expected = reg_beta1;
    end else if (address == ADDR_BETA2) begin
      if (write)
        reg_beta2 = data;
      expected = reg_beta2;
    end else if (address == ADDR_INDEX) begin
      if (write)
        reg_index = {19'b0, data[12:0]};
      expected = reg_index;
    end else if (address >= ADDR_WDATA && address < ADDR_WDATA + 7) begin
      if (write)
        reg_wdata[address - ADDR_WDATA] = data;
      expected = reg_wdata[address - ADDR_WDATA];
    end else if (address >= ADDR_RDATA && address < ADDR_RDATA + 7) begin
      if (rdata_known[address - ADDR_RDATA]) begin
        expected = reg_rdata[address - ADDR_RDATA];
      end else begin
        checked = 1'b0;
        if (!$isunknown(observed)) begin
          reg_rdata[address - ADDR_RDATA] = observed;
          rdata_known[address - ADDR_RDATA] = 1'b1;
        end
      end
    end
    if (checked && observed !== expected)
      fail($sformatf("register 0x%03h (write %0d) answered %08h, expected %08h", address, write, observed, expected));
  endfunction

  function automatic void check_frame(flight_t sent, logic [45:0] received);
    logic [1:0] kind;
    kind = sent.frame[45:44];
    if (kind[1] || sent.frame[43:42] != ring_id) begin
      if (received !== sent.frame)
        fail($sformatf("frame %012h for another engine or of a response kind came out as %012h", sent.frame, received));
      return;
    end
    if (received[45:44] !== {1'b1, kind[0]} || received[43:32] !== sent.frame[43:32]) begin
      fail($sformatf("request %012h answered with the frame %012h", sent.frame, received));
      return;
    end
    register_access(kind[0], sent.frame[41:32], sent.frame[31:0], received[31:0]);
  endfunction

  function automatic void ring_reset_model();
    for (int i = 0; i < ring_flight.size(); i++)
      if (ring_flight[i].taken_edge >= ring_reset_start + 3) begin
        ring_lost[ring_flight[i].ticket] = 1'b1;
        ring_flight.delete(i);
        i--;
      end
    reset_register_model();
    if (command_pending) begin
      // the core may or may not have taken the command, and finishes it if it did,
      // so the next entry read tells which
      command_pending = 1'b0;
      if (window_open)
        window_unresolved = 1'b1;
    end
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    ring_edge++;

    if (ring_rst_n !== 1'b1 && !ring_reset_active) begin
      ring_reset_active = 1'b1;
      ring_reset_start = ring_edge;
      if (ring_first_reset == NEVER)
        ring_first_reset = ring_edge;
    end else if (ring_rst_n === 1'b1 && ring_reset_active) begin
      ring_reset_active = 1'b0;
      ring_reset_end = ring_edge;
    end

    if (ring_first_reset != NEVER && ring_edge >= ring_first_reset + 4 && $isunknown(ring_out_ready))
      fail("ring_out_ready is unknown");
    if (ring_first_reset != NEVER && ring_edge >= ring_first_reset + 5 && $isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
    if (ring_window(ring_edge, 4, 3) && ring_out_ready !== 1'b0)
      fail($sformatf("ring_out_ready high at ring edge %0d, in the ring reset (edge N = %0d)", ring_edge, ring_reset_start));
    if (ring_window(ring_edge, 5, 4) && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid high at ring edge %0d, in the ring reset (edge N = %0d)", ring_edge, ring_reset_start));

    // frames out, two edges after they went in
    if (ring_out_valid === 1'b1 && ring_first_reset != NEVER && ring_edge >= ring_first_reset + 5) begin
      if (ring_flight.size() == 0 || ring_flight[0].taken_edge != ring_edge - 2) begin
        fail($sformatf("frame %012h on ring_out with no frame in two edges earlier", ring_out_data));
      end else begin
        flight_t sent;
        sent = ring_flight.pop_front();
        check_frame(sent, ring_out_data);
        ring_results[sent.ticket] = ring_out_data;
      end
    end
    while (ring_flight.size() > 0 && ring_flight[0].taken_edge <= ring_edge - 2) begin
      if (!(ring_reset_start != NEVER && ring_flight[0].taken_edge == ring_reset_start + 3))
        fail($sformatf("frame %012h taken at ring edge %0d did not come out two edges later",
                       ring_flight[0].frame, ring_flight[0].taken_edge));
      ring_lost[ring_flight[0].ticket] = 1'b1;
      void'(ring_flight.pop_front());
    end

    if (ring_reset_start != NEVER && ring_edge == ring_reset_start + 4)
      ring_reset_model();

    // frames in
    if (ring_port_busy && ring_in_valid === 1'b1 && ring_out_ready === 1'b1) begin
      if (ring_window(ring_edge, 4, 3))
        fail($sformatf("ring frame taken at ring edge %0d while the ring logic is in reset", ring_edge));
      ring_port.taken_edge = ring_edge;
      ring_transfer_edge[ring_port.ticket] = ring_edge;
      if (ring_reset_end != NEVER && ring_first_transfer < ring_reset_end)
        ring_first_transfer = ring_edge;
      ring_flight.push_back(ring_port);
      ring_port_busy = 1'b0;
    end
    if (!ring_port_busy) begin
      if (ring_queue.size() > 0) begin
        ring_port = ring_queue.pop_front();
        ring_port_busy = 1'b1;
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_port.frame;
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= random_frame();
      end
    end
    -> ring_tick;
  end

  // sram pins, as the SRAM models report them

  function automatic bit entry_write_word(int bank, int pair, logic [7:0] address);
    return command.code == CODE_WRITE && command.index % BANKS == bank && (pair < 0 || (command.index >> 11) % 4 == pair) &&
           address == 8'(command.index >> 3);
  endfunction

  function automatic void check_access(lathe_tb_monitor_pkg::access_t access);
    int e;
    int bank;
    string kind;
    e = int'(access.at_edge);
    bank = access.bank;
    kind = access.parameter_sram ? "parameter" : "accumulator";
    if (core_window(e, 6, 5)) begin
      fail($sformatf("bank %0d: %s SRAM of pair %0d has ce %b and we %b at edge %0d, in the bank reset (edge N = %0d)", bank,
                     kind, access.pair, access.enable, access.write, e, core_reset_start));
      return;
    end

    // accumulator writes once the first reset has reached the banks
    if (access.parameter_sram || access.enable !== 1'b1 || access.write !== 1'b1 || bank < 0)
      return;
    if (core_first_reset == NEVER || e < core_first_reset + 6)
      return;
    accumulator_writes++;
    while (expected_writes[bank].size() > 0 && expected_writes[bank][0].at_edge < e)
      void'(expected_writes[bank].pop_front());
    if (expected_writes[bank].size() > 0 && expected_writes[bank][0].at_edge == e) begin
      int index;
      index = expected_writes[bank][0].index;
      if ((access.pair < 0 || (index >> 11) % 4 == access.pair) && access.address == 8'(index >> 3)) begin
        accumulator_writes_predicted++;
        return;
      end
    end
    if (entry_write_word(bank, access.pair, access.address))
      return;
    fail($sformatf("bank %0d: accumulator SRAM of pair %0d written at word %02h at edge %0d, with no accumulate granted at edge %0d",
                   bank, access.pair, access.address, e, e - ACCUMULATE_WRITE_EDGES));
  endfunction

  always @(negedge clk) begin : sram_monitor
    while (lathe_tb_monitor_pkg::accesses.size() > 0)
      check_access(lathe_tb_monitor_pkg::accesses.pop_front());
  end

  // ring transactions

  task automatic ring_post(input logic [1:0] kind, input logic [1:0] engine, input logic [9:0] address,
                           input logic [31:0] data, output int ticket);
    flight_t f;
    f.frame = {kind, engine, address, data};
    f.ticket = ring_next_ticket;
    f.taken_edge = NEVER;
    ring_next_ticket++;
    ring_queue.push_back(f);
    ticket = f.ticket;
  endtask

  task automatic ring_wait(input int ticket, output logic [45:0] response, output bit lost);
    while (!ring_results.exists(ticket) && !ring_lost.exists(ticket))
      @(ring_tick);
    lost = ring_lost.exists(ticket);
    response = lost ? 'x : ring_results[ticket];
    if (ring_results.exists(ticket))
      ring_results.delete(ticket);
    if (ring_lost.exists(ticket))
      ring_lost.delete(ticket);
  endtask

  task automatic register(input logic [1:0] kind, input logic [9:0] address, input logic [31:0] data,
                          output logic [31:0] response);
    int ticket;
    logic [45:0] frame;
    bit lost;
    ring_post(kind, ring_id, address, data, ticket);
    ring_wait(ticket, frame, lost);
    response = frame[31:0];
  endtask

  task automatic read_status(output logic [31:0] status);
    register(KIND_READ, ADDR_STATUS, 32'h0, status);
  endtask

  task automatic wait_ready(input int polls = 400);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      read_status(status);
      if (status[4] === 1'b1 && !command_pending)
        return;
    end
    fail("STATUS.ready did not return");
  endtask

  task automatic wait_command_end(output logic [31:0] status, input int polls = 400);
    for (int i = 0; i < polls; i++) begin
      read_status(status);
      if (!command_pending)
        return;
    end
    fail("the command did not end");
  endtask

  // post the operand writes, then retry COMMAND until it is taken
  task automatic command_when_ready(input logic [1:0] code, input int tries = 400);
    logic [31:0] response;
    for (int i = 0; i < tries; i++) begin
      register(KIND_WRITE, ADDR_COMMAND, {30'b0, code}, response);
      if (response[31] === 1'b1)
        return;
    end
    fail($sformatf("COMMAND %0d was never taken", code));
  endtask

  task automatic post_entry_operands(input int index, input entry_t e);
    int ticket;
    logic [6:0][31:0] words;
    words = entry_words(e);
    words[4] = e.a0;
    words[5] = e.a1;
    ring_post(KIND_WRITE, ring_id, ADDR_INDEX, 32'(index), ticket);
    for (int i = 0; i < 7; i++)
      ring_post(KIND_WRITE, ring_id, ADDR_WDATA + 10'(i), words[i], ticket);
  endtask

  task automatic entry_write(input int index, input entry_t e);
    logic [31:0] status;
    post_entry_operands(index, e);
    command_when_ready(CODE_WRITE);
    wait_command_end(status);
    if (status[1] !== 1'b1)
      fail($sformatf("entry write of 0x%04h ended with STATUS %08h", index, status));
  endtask

  // back to back: the next operands are written while the last command runs
  task automatic entry_write_batch(input int indices [$], input entry_t entries [$]);
    logic [31:0] status;
    foreach (indices[i]) begin
      post_entry_operands(indices[i], entries[i]);
      command_when_ready(CODE_WRITE);
    end
    wait_command_end(status);
    if (status[1] !== 1'b1)
      fail($sformatf("entry writes ended with STATUS %08h", status));
  endtask

  function automatic bit words_match(logic [6:0][31:0] words, candidate_t c);
    logic [6:0][31:0] expected;
    expected = entry_words(c.state);
    if (c.parameters_known && words[3:0] !== expected[3:0])
      return 1'b0;
    if (c.accumulators_known && words[6:4] !== expected[6:4])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void learn_entry(int index, logic [6:0][31:0] words, candidate_t c);
    if (c.from_window) begin
      apply_window();
    end else if (window_unresolved && window_state.exists(index) && window_parameters_known[index]) begin
      close_window();
    end
    if (!$isunknown(words)) begin
      entry_t observed;
      observed = words_entry(words);
      if (!observed.dirty) begin
        observed.a0 = entry_state[index].a0;
        observed.a1 = entry_state[index].a1;
      end
      entry_state[index] = observed;
      parameters_known[index] = 1'b1;
      accumulators_known[index] = 1'b1;
      drop_options(index);
    end
  endfunction

  // the words of the last entry read, checked against every state the entry may hold
  task automatic read_words(output logic [6:0][31:0] words);
    int tickets [7];
    logic [45:0] frame;
    bit lost;
    for (int i = 0; i < 7; i++)
      ring_post(KIND_READ, ring_id, ADDR_RDATA + 10'(i), 32'h0, tickets[i]);
    for (int i = 0; i < 7; i++) begin
      ring_wait(tickets[i], frame, lost);
      words[i] = frame[31:0];
    end
  endtask

  task automatic entry_read(input int index, output logic [6:0][31:0] words);
    logic [31:0] status;
    int ticket;
    bit matched;
    ring_post(KIND_WRITE, ring_id, ADDR_INDEX, 32'(index), ticket);
    command_when_ready(CODE_READ);
    wait_command_end(status);
    if (!last_read_valid || last_read.index != index || status[1] !== 1'b1) begin
      fail($sformatf("entry read of 0x%04h did not complete (STATUS %08h)", index, status));
      return;
    end
    read_words(words);
    matched = 1'b0;
    foreach (last_read_candidates[i])
      if (!matched && words_match(words, last_read_candidates[i])) begin
        matched = 1'b1;
        learn_entry(index, words, last_read_candidates[i]);
      end
    if (!matched) begin
      logic [6:0][31:0] expected;
      expected = entry_words(last_read_candidates[0].state);
      fail($sformatf("entry read of 0x%04h returned %h, expected %h (of %0d possible states)",
                     index, words, expected, last_read_candidates.size()));
    end
  endtask

  task automatic write_constants(input constants_t k);
    int ticket;
    ring_post(KIND_WRITE, ring_id, ADDR_LR, k.lr, ticket);
    ring_post(KIND_WRITE, ring_id, ADDR_EPS, k.eps, ticket);
    ring_post(KIND_WRITE, ring_id, ADDR_BETA1, {k.c1, k.b1}, ticket);
    ring_post(KIND_WRITE, ring_id, ADDR_BETA2, {k.c2, k.b2}, ticket);
  endtask

  task automatic sweep(input constants_t k);
    logic [31:0] status;
    write_constants(k);
    command_when_ready(CODE_SWEEP);
    wait_command_end(status);
    if (status[1] !== 1'b1)
      fail($sformatf("sweep ended with STATUS %08h", status));
  endtask

  // core tasks

  task automatic core_cycles(input int count);
    repeat (count) @(core_tick);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(ring_tick);
  endtask

  function automatic bit lanes_idle();
    for (int n = 0; n < LANES; n++)
      if (lane_queue[n].size() > 0 || port_busy[n] || lookup_queue[n].size() > 0 || grant_queue[n].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_lanes_idle();
    int waited;
    waited = 0;
    while (!lanes_idle()) begin
      @(core_tick);
      waited++;
      if (waited == 20000) begin
        fail("requests still waiting after 20000 cycles");
        return;
      end
    end
    core_cycles(12);
  endtask

  task automatic core_reset(input int cycles);
    @(core_tick);
    rst_n <= 1'b0;
    ready_state = 2;
    repeat (cycles) @(core_tick);
    rst_n <= 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(ring_tick);
    ring_rst_n <= 1'b0;
    repeat (cycles) @(ring_tick);
    ring_rst_n <= 1'b1;
  endtask

  task automatic bring_up(input int core_length = 80, input int ring_length = 10, input bit until_ready = 1'b1);
    fork
      begin
        repeat (ring_length) @(ring_tick);
        ring_rst_n <= 1'b1;
      end
      begin
        repeat (core_length) @(core_tick);
        rst_n <= 1'b1;
      end
    join
    if (until_ready)
      wait_ready();
  endtask

  function automatic request_t lookup_request(int index);
    request_t r;
    r.index = 13'(index);
    r.opcode = 1'b0;
    r.g0 = 16'(random32());
    r.g1 = 16'(random32());
    return r;
  endfunction

  function automatic request_t accumulate_request(int index, logic [15:0] g0, logic [15:0] g1);
    request_t r;
    r.index = 13'(index);
    r.opcode = 1'b1;
    r.g0 = g0;
    r.g1 = g1;
    return r;
  endfunction

  function automatic int random_index_in_bank(int bank);
    return (random_below(1024) << 3) | bank;
  endfunction

  function automatic bit contains(int list [$], int value);
    foreach (list[i])
      if (list[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic measure_rate(input int start_delay, input int window, input bit lookups, output real rate);
    longint first_count;
    int first_edge;
    core_cycles(start_delay);
    first_count = lookups ? lookups_accepted : accumulates_accepted;
    first_edge = core_edge;
    core_cycles(window);
    rate = 100.0 * real'((lookups ? lookups_accepted : accumulates_accepted) - first_count) / real'(core_edge - first_edge);
  endtask

  // directed case files

  logic [47:0]  lookup_cases [64];
  logic [79:0]  accumulate_cases [256];
  logic [127:0] constant_cases [7];
  logic [327:0] adam_cases [114];
  logic [799:0] sweep_twice_cases [4];
  logic [551:0] collision_cases [24];

  function automatic constants_t constant_group(int group);
    constants_t k;
    k.lr = constant_cases[group][127:96];
    k.eps = constant_cases[group][95:64];
    k.b1 = constant_cases[group][47:32];
    k.c1 = constant_cases[group][63:48];
    k.b2 = constant_cases[group][15:0];
    k.c2 = constant_cases[group][31:16];
    return k;
  endfunction

  task automatic load_cases();
    $readmemh("tests/cases/lookup.hex", lookup_cases);
    $readmemh("tests/cases/accumulate.hex", accumulate_cases);
    $readmemh("tests/cases/adam_constants.hex", constant_cases);
    $readmemh("tests/cases/adam.hex", adam_cases);
    $readmemh("tests/cases/sweep_twice.hex", sweep_twice_cases);
    $readmemh("tests/cases/collision.hex", collision_cases);
    if ($isunknown(lookup_cases[63]) || $isunknown(accumulate_cases[255]) || $isunknown(constant_cases[6]) ||
        $isunknown(adam_cases[113]) || $isunknown(sweep_twice_cases[3]) || $isunknown(collision_cases[23]))
      fail("a case file under tests/cases is missing or short");
  endtask

  // the bench arithmetic against the reference results
  function automatic void check_bench_arithmetic();
    foreach (lookup_cases[i])
      if (bf16(lookup_cases[i][47:16]) !== lookup_cases[i][15:0])
        fail($sformatf("bench: bf16 of lookup case %0d differs from the case file", i));
    foreach (accumulate_cases[i])
      if (add(accumulate_cases[i][79:48], widen(accumulate_cases[i][47:32])) !== accumulate_cases[i][31:0])
        fail($sformatf("bench: add of accumulate case %0d differs from the case file", i));
    foreach (adam_cases[i]) begin
      entry_t e;
      entry_t r;
      e = adam_entry(i);
      r = adam_step(constant_group(int'(adam_cases[i][327:320])), e);
      if ({r.v1, r.v0, r.m1, r.m0, r.p1, r.p0} !== adam_cases[i][127:0])
        fail($sformatf("bench: Adam step of case %0d differs from the case file", i));
    end
  endfunction

  function automatic entry_t adam_entry(int i);
    entry_t e;
    logic [127:0] word;
    word = adam_cases[i][319:192];
    e.p0 = word[31:0];
    e.p1 = word[63:32];
    e.m0 = word[79:64];
    e.m1 = word[95:80];
    e.v0 = word[111:96];
    e.v1 = word[127:112];
    e.a0 = adam_cases[i][159:128];
    e.a1 = adam_cases[i][191:160];
    e.dirty = 1'b1;
    return e;
  endfunction

  // runs

  task automatic test_workload();
    int known [BANKS];
    int indices [$];
    entry_t entries [$];
    real lookup_rate;
    real accumulate_rate;
    real sweep_rate;
    logic [6:0][31:0] words;
    constants_t k;

    bring_up();
    for (int b = 0; b < BANKS; b++) begin
      known[b] = random_index_in_bank(b);
      indices.push_back(known[b]);
      entries.push_back(random_entry(1'b0));
    end
    entry_write_batch(indices, entries);

    // lookups, every lane on another bank in every cycle
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 1300; i++) begin
        int bank;
        bank = (n + i) % BANKS;
        lane_queue[n].push_back(lookup_request(random_below(4) == 0 ? known[bank] : random_index_in_bank(bank)));
      end
    measure_rate(100, 1000, 1'b1, lookup_rate);
    wait_lanes_idle();

    // one accumulate into every entry, lane n's k-th to bank n + k
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 1024; i++) begin
        int bank;
        bank = (n + i) % BANKS;
        lane_queue[n].push_back(accumulate_request(((n * 128 + i / 8) << 3) | bank, random_gradient(), random_gradient()));
      end
    measure_rate(100, 1800, 1'b0, accumulate_rate);
    wait_lanes_idle();

    // sweep of the fully dirty engine, rate from the parameter SRAM writes
    k = typical_constants();
    write_constants(k);
    lathe_tb_monitor_pkg::clear();
    lathe_tb_monitor_pkg::recording = 1'b1;
    sweep(k);
    lathe_tb_monitor_pkg::recording = 1'b0;
    sweep_rate = 1000.0;
    for (int b = 0; b < BANKS; b++) begin
      int writes;
      int span;
      real rate;
      writes = lathe_tb_monitor_pkg::parameter_writes[b];
      span = lathe_tb_monitor_pkg::last_parameter_write[b] - lathe_tb_monitor_pkg::first_parameter_write[b];
      if (writes != 1024)
        fail($sformatf("bank %0d wrote %0d parameter words in the sweep of 1024 dirty entries", b, writes));
      rate = span > 0 ? 100.0 * real'(writes - 1) / real'(span) : 0.0;
      note($sformatf("bank %0d: %0d parameter writes over %0d cycles", b, writes, span));
      if (rate < sweep_rate)
        sweep_rate = rate;
    end

    // data after the sweep
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 8; i++)
        lane_queue[n].push_back(lookup_request(known[(n + i) % BANKS]));
    wait_lanes_idle();
    entry_read(known[0], words);
    entry_read(known[5], words);

    $display("FIGURE lookups_per_100_cycles %0.2f", lookup_rate);
    $display("FIGURE accumulates_per_100_cycles %0.2f", accumulate_rate);
    $display("FIGURE sweep_entries_per_100_cycles %0.2f", sweep_rate);
  endtask

  function automatic int fresh_index(int lane);
    int index;
    do
      index = lane < 0 ? random_below(ENTRIES) : (random_below(128) << 6) | (lane << 3) | random_below(BANKS);
    while (contains(known_entries, index));
    return index;
  endfunction

  // entries private to one lane for accumulates, and a few shared ones
  task automatic prepare_entries(input int per_lane, input int shared, input bit some_dirty);
    int indices [$];
    entry_t entries [$];
    for (int n = 0; n < LANES; n++)
      for (int j = 0; j < per_lane; j++) begin
        int index;
        index = fresh_index(n);
        private_entries[n].push_back(index);
        known_entries.push_back(index);
      end
    for (int j = 0; j < shared; j++) begin
      int index;
      index = fresh_index(-1);
      shared_entries.push_back(index);
      known_entries.push_back(index);
    end
    foreach (known_entries[i]) begin
      indices.push_back(known_entries[i]);
      entries.push_back(random_entry(some_dirty && random_bit()));
    end
    entry_write_batch(indices, entries);
  endtask

  task automatic random_traffic(input int count, input bit lookups_only);
    int shared_count [int];
    foreach (shared_entries[i])
      shared_count[shared_entries[i]] = 0;
    for (int n = 0; n < LANES; n++) begin
      lane_idle_percent[n] = 15 * random_below(4);
      for (int i = 0; i < count; i++) begin
        int index;
        if (lookups_only || random_below(100) < 50) begin
          if (random_below(100) < 75)
            index = known_entries[random_below(known_entries.size())];
          else
            index = random_below(ENTRIES);
          lane_queue[n].push_back(lookup_request(index));
        end else begin
          index = private_entries[n][random_below(private_entries[n].size())];
          if (shared_entries.size() > 0 && random_below(100) < 25) begin
            int pick;
            pick = shared_entries[random_below(shared_entries.size())];
            if (shared_count[pick] < 5) begin
              index = pick;
              shared_count[pick]++;
            end
          end
          lane_queue[n].push_back(accumulate_request(index, random_gradient(), random_gradient()));
        end
      end
    end
  endtask

  // one accumulate each from n lanes into one entry, against the six slots
  task automatic collision_case(input int line, input int index);
    logic [551:0] c;
    entry_t e;
    int count;
    int lanes [$];
    logic [6:0][31:0] words;
    bit permitted;
    c = collision_cases[line];
    count = int'(c[547:544]);
    e = random_entry(1'b0);
    e.a0 = c[511:480];
    e.a1 = c[543:512];
    e.dirty = c[548];
    entry_write(index, e);

    for (int n = 0; n < LANES; n++)
      lanes.push_back(n);
    lanes.shuffle();
    for (int n = 0; n < LANES; n++)
      lane_paused[n] = 1'b1;
    for (int j = 0; j < count; j++) begin
      logic [31:0] pair;
      pair = c[479 - 32 * j -: 32];
      lane_queue[lanes[j]].push_back(accumulate_request(index, pair[15:0], pair[31:16]));
    end
    @(core_tick);
    for (int n = 0; n < LANES; n++)
      lane_paused[n] = 1'b0;
    wait_lanes_idle();

    entry_read(index, words);
    permitted = 1'b0;
    for (int slot = 0; slot < 6; slot++)
      if ({words[5], words[4]} === c[383 - 64 * slot -: 64])
        permitted = 1'b1;
    if (!permitted)
      fail($sformatf("collision case %0d: accumulators %08h %08h are none of the permitted results", line, words[5], words[4]));
  endtask

  task automatic test_random();
    logic [6:0][31:0] words;
    int first_case;

    bring_up();
    load_cases();
    prepare_entries(2, 3, 1'b1);

    // half of the collision cases in each seed
    first_case = (seed % 2 == 1) ? 0 : 12;
    for (int line = first_case; line < first_case + 12; line++)
      collision_case(line, shared_entries[line % 3]);

    for (int epoch = 0; epoch < 3; epoch++) begin
      random_traffic(110, 1'b0);
      wait_lanes_idle();

      // an entry write in the middle of lookups
      if (epoch == 1) begin
        int target;
        target = known_entries[random_below(known_entries.size())];
        random_traffic(150, 1'b1);
        core_cycles(40);
        closed_streak_max = 0;
        entry_write(target, random_entry(1'b0));
        if (closed_streak_max < DRAIN_CYCLES)
          fail($sformatf("req_ready was low for at most %0d cycles around an entry write", closed_streak_max));
        wait_lanes_idle();
      end

      // twice each, since a read must leave the entry as it was
      foreach (shared_entries[i]) begin
        entry_read(shared_entries[i], words);
        entry_read(shared_entries[i], words);
      end
      entry_read(private_entries[random_below(LANES)][0], words);
      sweep(random_constants());
      entry_read(private_entries[random_below(LANES)][1], words);
    end

    foreach (known_entries[i])
      lane_queue[i % LANES].push_back(lookup_request(known_entries[i]));
    wait_lanes_idle();
  endtask

  task automatic test_starvation();
    int target;
    int other;
    logic [6:0][31:0] words;
    bring_up();
    target = random_index_in_bank(0);
    other = random_index_in_bank(3);
    entry_write(target, random_entry(1'b0));

    // two lookup streams on bank 0, then seven
    for (int streams = 2; streams <= 7; streams += 5) begin
      accumulate_wait_max = 0;
      for (int n = 1; n <= streams; n++)
        for (int i = 0; i < 260; i++)
          lane_queue[n].push_back(lookup_request(random_index_in_bank(0)));
      core_cycles(20);
      for (int i = 0; i < 12; i++) begin
        lane_queue[0].push_back(accumulate_request(target, random_gradient(), random_gradient()));
        lane_queue[0].push_back(lookup_request(other));
      end
      wait_lanes_idle();
      note($sformatf("%0d lookup streams: longest predicted accumulate wait %0d edges", streams, accumulate_wait_max));
      if (accumulate_wait_max > 16)
        fail($sformatf("an accumulate head waited %0d edges", accumulate_wait_max));
      entry_read(target, words);
    end
  endtask

  task automatic test_sweep_twice();
    logic [6:0][31:0] words;
    bring_up();
    load_cases();
    foreach (sweep_twice_cases[line]) begin
      logic [799:0] c;
      int index;
      constants_t k;
      logic [6:0][31:0] initial_words;
      logic [6:0][31:0] first_words;
      logic [6:0][31:0] second_words;
      c = sweep_twice_cases[line];
      index = int'(c[799:768]);
      k = constant_group(int'(c[767:736]));
      for (int i = 0; i < 7; i++) begin
        initial_words[i] = c[735 - 32 * i -: 32];
        first_words[i] = c[479 - 32 * i -: 32];
        second_words[i] = c[223 - 32 * i -: 32];
      end
      entry_write(index, words_entry(initial_words));

      lane_queue[0].push_back(accumulate_request(index, c[495:480], c[511:496]));
      wait_lanes_idle();
      sweep(k);
      entry_read(index, words);
      if (words !== first_words)
        fail($sformatf("sweep case %0d: words after the first sweep %h, expected %h", line, words, first_words));

      lane_queue[1].push_back(accumulate_request(index, c[239:224], c[255:240]));
      wait_lanes_idle();
      sweep(k);
      entry_read(index, words);
      if (words !== second_words)
        fail($sformatf("sweep case %0d: words after the second sweep %h, expected %h", line, words, second_words));
    end
  endtask

  task automatic test_arithmetic();
    int indices [$];
    entry_t entries [$];
    logic [6:0][31:0] words;
    bring_up();
    load_cases();
    check_bench_arithmetic();

    // lookups: two cases in each entry
    for (int i = 0; i < 32; i++) begin
      entry_t e;
      e = random_entry(1'b0);
      e.p0 = lookup_cases[2 * i][47:16];
      e.p1 = lookup_cases[2 * i + 1][47:16];
      indices.push_back(i * 37 + 5);
      entries.push_back(e);
    end
    entry_write_batch(indices, entries);
    for (int i = 0; i < 32; i++)
      lane_queue[i % LANES].push_back(lookup_request(indices[i]));
    wait_lanes_idle();

    // accumulates: a0 and a1 of each entry take two cases, and the first 32
    // entries meet every SRAM pair of every bank
    indices.delete();
    entries.delete();
    for (int i = 0; i < 128; i++) begin
      entry_t e;
      e = random_entry(1'b1);
      e.a0 = accumulate_cases[2 * i][79:48];
      e.a1 = accumulate_cases[2 * i + 1][79:48];
      indices.push_back((((i / BANKS) % 4) << 11) | ((i * 37 + 5) % 256) << 3 | (i % BANKS));
      entries.push_back(e);
    end
    entry_write_batch(indices, entries);
    for (int i = 0; i < 128; i++)
      lane_queue[i % LANES].push_back(accumulate_request(indices[i], accumulate_cases[2 * i][47:32],
                                                         accumulate_cases[2 * i + 1][47:32]));
    wait_lanes_idle();
    for (int i = 0; i < 128; i++) begin
      entry_read(indices[i], words);
      if (words[4] !== accumulate_cases[2 * i][31:0] || words[5] !== accumulate_cases[2 * i + 1][31:0])
        fail($sformatf("accumulate cases %0d and %0d: %08h %08h, expected %08h %08h", 2 * i, 2 * i + 1, words[4], words[5],
                       accumulate_cases[2 * i][31:0], accumulate_cases[2 * i + 1][31:0]));
    end

    // a read must leave the entry as it was
    for (int i = 0; i < 32; i++)
      entry_read(indices[i], words);
  endtask

  task automatic test_adam();
    logic [6:0][31:0] words;
    bring_up();
    load_cases();
    for (int group = 0; group < 7; group++) begin
      int indices [$];
      entry_t entries [$];
      int cases [$];
      foreach (adam_cases[i])
        if (int'(adam_cases[i][327:320]) == group) begin
          cases.push_back(i);
          indices.push_back(i * 71 + group);
          entries.push_back(adam_entry(i));
        end
      entry_write_batch(indices, entries);
      sweep(constant_group(group));
      foreach (cases[j]) begin
        logic [127:0] expected;
        expected = adam_cases[cases[j]][127:0];
        entry_read(indices[j], words);
        if ({words[3], words[2], words[1], words[0]} !== expected || words[6:4] !== '0)
          fail($sformatf("Adam case %0d: words %h, expected parameter word %032h", cases[j], words, expected));
      end
    end
    table_sweep();
  endtask

  // with b1 = b2 = lr = 1, c1 = c2 = eps = 0, p = 0 and m = 1 a sweep leaves
  // p' = -recip16(sqrt16(v)), so the lookups show both tables
  task automatic table_sweep();
    int indices [$];
    entry_t entries [$];
    constants_t k;

    // second moment k has exponent k and fraction k / 2, which meets every
    // exponent and every parity and fraction of the square root table
    for (int i = 0; i < 128; i++) begin
      entry_t e;
      e = '0;
      e.m0 = 16'h3F80;
      e.m1 = 16'h3F80;
      e.v0 = {1'b0, 8'(2 * i), 7'(i)};
      e.v1 = {1'b0, 8'(2 * i + 1), 7'(i)};
      e.dirty = 1'b1;
      indices.push_back(((i * 37 + 11) % 1024) * 8 + i % BANKS);
      entries.push_back(e);
    end

    // exponents one bit away from 0 and from 255, in every bank
    for (int bank = 0; bank < BANKS; bank++)
      for (int position = 0; position < 8; position++) begin
        entry_t e;
        e = '0;
        e.m0 = 16'h3F80;
        e.m1 = 16'h3F80;
        e.v0 = {1'b0, 8'(1 << position), 7'(random_below(128))};
        e.v1 = {1'b0, ~8'(1 << position), 7'(random_below(128))};
        e.dirty = 1'b1;
        indices.push_back(((bank * 8 + position) * 13 + 500) % 1024 * 8 + bank);
        entries.push_back(e);
      end
    entry_write_batch(indices, entries);
    k.lr = 32'h3F800000;
    k.eps = 32'h0;
    k.b1 = 16'h3F80;
    k.c1 = 16'h0;
    k.b2 = 16'h3F80;
    k.c2 = 16'h0;
    sweep(k);
    foreach (indices[i])
      lane_queue[i % LANES].push_back(lookup_request(indices[i]));
    wait_lanes_idle();
  endtask

  task automatic test_registers();
    logic [31:0] response;
    logic [31:0] status;
    logic [6:0][31:0] words;
    int ticket;
    logic [45:0] frame;
    bit lost;
    int target;
    int other;
    entry_t e;
    logic [9:0] unmapped [$];

    bring_up();

    // identity and read-only registers
    register(KIND_READ, ADDR_ID, 32'h0, response);
    register(KIND_WRITE, ADDR_ID, 32'h12345678, response);
    register(KIND_READ, ADDR_ID, 32'h0, response);
    register(KIND_WRITE, ADDR_STATUS, 32'hFFFFFFFF, response);
    for (int i = 0; i < 7; i++)
      register(KIND_WRITE, ADDR_RDATA + 10'(i), random32(), response);
    register(KIND_READ, ADDR_COMMAND, 32'h0, response);

    // read and write registers
    for (int pass = 0; pass < 2; pass++) begin
      register(KIND_WRITE, ADDR_LR, random32(), response);
      register(KIND_WRITE, ADDR_EPS, random32(), response);
      register(KIND_WRITE, ADDR_BETA1, random32(), response);
      register(KIND_WRITE, ADDR_BETA2, random32(), response);
      register(KIND_WRITE, ADDR_INDEX, 32'(random_below(ENTRIES)), response);
      for (int i = 0; i < 7; i++)
        register(KIND_WRITE, ADDR_WDATA + 10'(i), random32(), response);
      register(KIND_READ, ADDR_LR, 32'h0, response);
      register(KIND_READ, ADDR_EPS, 32'h0, response);
      register(KIND_READ, ADDR_BETA1, 32'h0, response);
      register(KIND_READ, ADDR_BETA2, 32'h0, response);
      register(KIND_READ, ADDR_INDEX, 32'h0, response);
      for (int i = 0; i < 7; i++)
        register(KIND_READ, ADDR_WDATA + 10'(i), 32'h0, response);
    end
    register(KIND_WRITE, ADDR_COMMAND, 32'h0, response);

    // unmapped addresses
    unmapped = '{10'h003, 10'h009, 10'h00A, 10'h00F, 10'h017, 10'h01F, 10'h020, 10'h021, 10'h0FF, 10'h100, 10'h3FF};
    for (int i = 0; i < 8; i++)
      unmapped.push_back(10'(32 + random_below(992)));
    foreach (unmapped[i]) begin
      register(KIND_WRITE, unmapped[i], random32(), response);
      register(KIND_READ, unmapped[i], 32'h0, response);
    end

    // frames for other engines and responses pass unchanged
    for (int i = 0; i < 12; i++) begin
      logic [1:0] engine;
      logic [1:0] kind;
      engine = 2'(random_below(4));
      kind = 2'(random_below(4));
      if (!kind[1] && engine == ring_id)
        engine = ring_id + 2'd1;
      ring_post(kind, engine, i % 2 == 0 ? ADDR_LR : 10'(random_below(1024)), random32(), ticket);
    end
    ring_post(KIND_READ, ring_id, ADDR_LR, 32'h0, ticket);
    ring_wait(ticket, frame, lost);

    // entry access, with stale accumulators under a clear flag
    target = random_index_in_bank(random_below(BANKS));
    e = random_entry(1'b0);
    e.a0 = 32'h40000000;
    e.a1 = 32'h7F800000;
    entry_write(target, e);
    entry_read(target, words);
    if (words[4] !== 32'h0 || words[5] !== 32'h0 || words[6] !== 32'h0)
      fail("an entry written with a clear flag does not read as zero accumulators");
    lane_queue[3].push_back(accumulate_request(target, 16'h3F80, 16'hBF80));
    wait_lanes_idle();
    entry_read(target, words);
    if (words[4] !== 32'h3F800000 || words[5] !== 32'hBF800000 || words[6] !== 32'h1)
      fail($sformatf("accumulate into a clean entry gave %08h %08h flag %08h", words[4], words[5], words[6]));
    entry_write(target, random_entry(1'b1));
    entry_read(target, words);

    // a sweep over many dirty entries, so that it runs a while
    other = random_index_in_bank(random_below(BANKS));
    while (other == target)
      other = random_index_in_bank(random_below(BANKS));
    entry_write(other, random_entry(1'b0));
    for (int i = 0; i < 512; i++)
      lane_queue[i % LANES].push_back(accumulate_request(random_index_in_bank((i + i / LANES) % BANKS), random_gradient(),
                                                         random_gradient()));
    lane_queue[0].push_back(accumulate_request(other, random_gradient(), random_gradient()));
    wait_lanes_idle();
    write_constants(random_constants());
    command_when_ready(CODE_SWEEP);

    // COMMAND and every operand written during the sweep, each answer checked
    ring_post(KIND_WRITE, ring_id, ADDR_COMMAND, 32'(CODE_WRITE), ticket);
    ring_wait(ticket, frame, lost);
    if (frame[31:0] !== {30'b0, CODE_SWEEP})
      fail($sformatf("COMMAND written during a sweep answered %08h, expected refused with code 1", frame[31:0]));
    write_constants(random_constants());
    ring_post(KIND_WRITE, ring_id, ADDR_INDEX, 32'(target), ticket);
    for (int i = 0; i < 7; i++)
      ring_post(KIND_WRITE, ring_id, ADDR_WDATA + 10'(i), random32(), ticket);
    ring_post(KIND_WRITE, ring_id, ADDR_COMMAND, 32'(CODE_READ), ticket);
    ring_wait(ticket, frame, lost);
    if (frame[31:0] !== {30'b0, CODE_SWEEP})
      fail($sformatf("COMMAND written during a sweep answered %08h, expected refused with code 1", frame[31:0]));
    read_status(status);
    if (status[0] !== 1'b1)
      fail($sformatf("the sweep ended before its operands were rewritten (STATUS %08h)", status));
    register(KIND_READ, ADDR_COMMAND, 32'h0, response);
    wait_command_end(status);
    register(KIND_READ, ADDR_COMMAND, 32'h0, response);
    for (int n = 0; n < LANES; n++)
      lane_queue[n].push_back(lookup_request(other));
    wait_lanes_idle();
    entry_read(other, words);

    // operands written during an entry read
    ring_post(KIND_WRITE, ring_id, ADDR_INDEX, 32'(target), ticket);
    command_when_ready(CODE_READ);
    ring_post(KIND_WRITE, ring_id, ADDR_INDEX, 32'(other), ticket);
    ring_post(KIND_WRITE, ring_id, ADDR_COMMAND, 32'(CODE_WRITE), ticket);
    ring_wait(ticket, frame, lost);
    if (frame[31] !== 1'b0)
      fail("COMMAND write during an entry read was taken");
    wait_command_end(status);
    read_words(words);
    if (last_read.index != target || !words_match(words, last_read_candidates[0]))
      fail("entry read returned other words after its operands were rewritten");
    read_status(status);
    register(KIND_READ, ADDR_COMMAND, 32'h0, response);
  endtask

  // core reset in mid traffic, then at each core cycle of an entry read and its acknowledge
  task automatic test_core_reset();
    logic [6:0][31:0] words;
    logic [31:0] status;
    int span;
    int start;
    int ticket;

    bring_up();
    prepare_entries(1, 1, 1'b0);

    // a lookup and an accumulate waiting at edge M + 4
    for (int round = 0; round < 3; round++) begin
      bit waiting [LANES];
      random_traffic(400, 1'b0);
      core_cycles(60 + random_below(40));
      lane_paused[0] = 1'b1;
      lane_paused[1] = 1'b1;
      core_cycles(12);
      fork
        core_reset(CORE_RESET_CYCLES + 16 * round);
        begin
          while (!core_reset_active || core_edge < core_reset_start + 6)
            @(core_tick);
          for (int n = 0; n < LANES; n++) begin
            lane_queue[n].delete();
            lane_idle_percent[n] = 0;
          end
          lane_queue[0].push_back(lookup_request(known_entries[round]));
          lane_queue[1].push_back(accumulate_request(private_entries[1][0], random_gradient(), random_gradient()));
          lane_paused[0] = 1'b0;
          lane_paused[1] = 1'b0;
          core_cycles(2);
          for (int n = 0; n < LANES; n++)
            waiting[n] = port_busy[n];
        end
      join
      core_cycles(6);
      for (int n = 0; n < LANES; n++)
        if (waiting[n] && first_transfer[n] != core_reset_end + 4)
          fail($sformatf("lane %0d: first transfer after the core reset at edge %0d, expected edge M + 4 = %0d",
                         n, first_transfer[n], core_reset_end + 4));
      if (!waiting[0] || !waiting[1])
        fail("bench: lanes 0 and 1 had no request waiting through the core reset");
      wait_lanes_idle();
      wait_ready();
      entry_read(private_entries[1][0], words);
      entry_read(known_entries[round], words);
    end

    // an entry nobody touched reads clean after the resets
    entry_read(0, words);

    // length of an entry read from the COMMAND write until ready again
    ring_post(KIND_WRITE, ring_id, ADDR_INDEX, 32'(known_entries[1]), ticket);
    start = core_edge;
    command_when_ready(CODE_READ);
    wait_ready();
    span = core_edge - start + 8;
    note($sformatf("an entry read takes about %0d core cycles with its acknowledge", span));

    for (int offset = 0; offset < span; offset++) begin
      wait_ready();
      ring_post(KIND_WRITE, ring_id, ADDR_INDEX, 32'(known_entries[offset % 2]), ticket);
      ring_post(KIND_WRITE, ring_id, ADDR_COMMAND, 32'(CODE_READ), ticket);
      while (!ring_transfer_edge.exists(ticket))
        @(core_tick);
      core_cycles(offset);
      core_reset(CORE_RESET_CYCLES);
      while (core_reset_active || core_edge < core_reset_end + 4)
        @(core_tick);
      closed_streak_max = 0;
      wait_command_end(status);
      ring_cycles(12);
      read_status(status);
      read_words(words);
      if (status[1] === 1'b1 && !words_match(words, last_read_candidates[0]))
        fail($sformatf("entry read completed around a core reset at offset %0d returned wrong words", offset));
      read_status(status);
      // the lanes stay open: the core must not run the same request a second time
      if (closed_streak_max != 0)
        fail($sformatf("a command ran after the core reset at offset %0d", offset));
    end
    note($sformatf("%0d commands done, %0d aborted", commands_done, commands_aborted));
    wait_ready();
    entry_read(known_entries[2], words);
  endtask

  // ring reset in traffic, then in each ring cycle of a short sweep with an entry read at once
  task automatic test_ring_reset();
    logic [6:0][31:0] words;
    logic [31:0] status;
    int span;
    int start;
    int ticket;

    bring_up();
    prepare_entries(1, 1, 1'b0);

    for (int round = 0; round < 2; round++) begin
      random_traffic(300, 1'b0);
      for (int i = 0; i < 6; i++)
        ring_post(KIND_WRITE, ring_id, ADDR_LR, random32(), ticket);
      ring_cycles(3);
      ring_reset(RING_RESET_CYCLES + 4 * round);
      // frames offered from the first ring cycle after the reset
      ring_post(KIND_READ, ring_id, ADDR_LR, 32'h0, ticket);
      ring_post(KIND_READ, ring_id, ADDR_ID, 32'h0, ticket);
      ring_cycles(8);
      if (ring_first_transfer != ring_reset_end + 4)
        fail($sformatf("first frame after the ring reset taken at ring edge %0d, expected M + 4 = %0d",
                       ring_first_transfer, ring_reset_end + 4));
      wait_lanes_idle();
      wait_ready();
      entry_read(known_entries[round], words);
    end

    // length of a short sweep
    for (int n = 0; n < 4; n++)
      lane_queue[n].push_back(accumulate_request(private_entries[n][0], random_gradient(), random_gradient()));
    wait_lanes_idle();
    write_constants(random_constants());
    start = ring_edge;
    command_when_ready(CODE_SWEEP);
    wait_ready();
    span = ring_edge - start + 2;
    note($sformatf("a short sweep takes about %0d ring cycles with its acknowledge", span));

    for (int offset = 0; offset < span; offset++) begin
      for (int n = 0; n < 4; n++)
        lane_queue[n].push_back(accumulate_request(private_entries[n][0], random_gradient(), random_gradient()));
      wait_lanes_idle();
      wait_ready();
      write_constants(random_constants());
      ring_post(KIND_WRITE, ring_id, ADDR_COMMAND, 32'(CODE_SWEEP), ticket);
      while (!ring_transfer_edge.exists(ticket))
        @(ring_tick);
      ring_cycles(offset);
      ring_reset(RING_RESET_CYCLES);
      entry_read(private_entries[offset % 4][0], words);
      if (window_unresolved)
        fail($sformatf("ring reset at offset %0d: the entry read did not show whether the sweep ran", offset));
      close_window();
      read_status(status);
    end
    note($sformatf("%0d commands done", commands_done));
  endtask

  // resets at minimum length, alone and together, and in the request's crossing
  task automatic test_reset_minimum();
    logic [6:0][31:0] words;
    logic [31:0] status;
    int ticket;

    // both together at minimum length from the start state
    bring_up(CORE_RESET_CYCLES, RING_RESET_CYCLES, 1'b0);
    while (core_reset_active || core_edge < core_reset_end + 4)
      @(core_tick);
    if (ready_sampled !== 8'hFF)
      fail($sformatf("req_ready %b at edge M + 4 after both resets", ready_sampled));
    closed_streak_max = 0;
    core_cycles(300);
    if (closed_streak_max != 0)
      fail("a command ran after both resets");
    read_status(status);
    if (status !== 32'h10)
      fail($sformatf("STATUS %08h after both resets, expected ready alone", status));
    wait_ready();
    prepare_entries(1, 1, 1'b0);

    // each alone and both together in traffic
    for (int mode = 0; mode < 3; mode++) begin
      random_traffic(200, 1'b0);
      core_cycles(50 + random_below(30));
      fork
        if (mode != 1)
          core_reset(CORE_RESET_CYCLES);
        if (mode != 0)
          ring_reset(RING_RESET_CYCLES);
      join
      wait_lanes_idle();
      wait_ready();
      entry_read(known_entries[mode], words);
    end

    // each core cycle of the request's crossing into the core
    for (int mode = 0; mode < 3; mode++)
      for (int offset = 0; offset < 24; offset += (mode == 1 ? 4 : 1)) begin
        wait_ready();
        ring_post(KIND_WRITE, ring_id, ADDR_INDEX, 32'(known_entries[offset % LANES]), ticket);
        ring_post(KIND_WRITE, ring_id, ADDR_COMMAND, 32'(CODE_READ), ticket);
        while (!ring_transfer_edge.exists(ticket))
          @(core_tick);
        core_cycles(offset);
        fork
          if (mode != 1)
            core_reset(CORE_RESET_CYCLES);
          if (mode != 0)
            ring_reset(RING_RESET_CYCLES);
        join
        if (mode == 0) begin
          while (core_reset_active || core_edge < core_reset_end + 4)
            @(core_tick);
          closed_streak_max = 0;
          wait_command_end(status);
          ring_cycles(8);
          if (closed_streak_max != 0)
            fail($sformatf("a command ran after the core reset at offset %0d", offset));
        end else if (mode == 2) begin
          while (core_reset_active || core_edge < core_reset_end + 4)
            @(core_tick);
          if (ready_sampled !== 8'hFF)
            fail($sformatf("req_ready %b at edge M + 4 after both resets at offset %0d", ready_sampled, offset));
          closed_streak_max = 0;
          core_cycles(100);
          if (closed_streak_max != 0)
            fail($sformatf("a command ran after both resets at offset %0d", offset));
        end
        wait_ready();
        entry_read(known_entries[(offset + 1) % LANES], words);
      end
  endtask

  // core resets across a sweep, after a start from the random state
  task automatic test_sweep_reset();
    logic [6:0][31:0] words;
    logic [31:0] status;
    int swept [LANES][$];
    int span;
    int start;
    int ticket;

    bring_up(CORE_RESET_CYCLES, RING_RESET_CYCLES);
    span = 0;
    for (int round = 0; round < 9; round++) begin
      // lane n makes the first 24 entries of each SRAM pair of bank n dirty, so that the sweep
      // reads or writes a parameter SRAM at every edge
      for (int n = 0; n < LANES; n++) begin
        swept[n].delete();
        for (int pair = 0; pair < 4; pair++)
          for (int j = 0; j < 24; j++) begin
            int index;
            index = ((256 * pair + j) << 3) | n;
            swept[n].push_back(index);
            lane_queue[n].push_back(accumulate_request(index, random_gradient(), random_gradient()));
          end
      end
      wait_lanes_idle();
      wait_ready();
      write_constants(random_constants());
      ring_post(KIND_WRITE, ring_id, ADDR_COMMAND, 32'(CODE_SWEEP), ticket);
      while (!ring_transfer_edge.exists(ticket))
        @(core_tick);
      start = core_edge;

      // the first sweep runs to its end and gives the span for the others
      if (round == 0) begin
        wait_command_end(status);
        span = core_edge - start;
        note($sformatf("a sweep of 96 entries a bank ends within %0d core cycles of its command", span));
        if (status[1] !== 1'b1)
          fail($sformatf("sweep ended with STATUS %08h", status));
      end else begin
        core_cycles(span * round / 9);
        core_reset(CORE_RESET_CYCLES);
        while (core_reset_active || core_edge < core_reset_end + 4)
          @(core_tick);
        wait_command_end(status);
      end
      wait_ready();
      entry_read(swept[round % LANES][round * 10], words);
    end
  endtask

  // run

  task automatic finish_run();
    wait_lanes_idle();
    if (first_grant_latency_max >= 0) begin
      $display("FIGURE lookup_latency_min_cycles %0d", first_grant_latency_min);
      $display("FIGURE lookup_latency_max_cycles %0d", first_grant_latency_max);
    end
    $display("lookups answered %0d, with data checked %0d; cycles %0d", responses_seen, responses_checked, core_edge);
    $display("accumulator writes %0d, at a predicted accumulate %0d", accumulator_writes, accumulator_writes_predicted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    lathe_tb_monitor_pkg::trace = $test$plusargs("trace");
    random_state = random_state ^ {32'(seed), 32'(seed) * 32'h2545F491};
    void'(random32());
    ring_phase_ns = 1.0 + real'(random_below(8000)) / 1000.0;
    ring_id = 2'(random_below(4));
    for (int i = 0; i < 7; i++) begin
      reg_wdata[i] = '0;
      reg_rdata[i] = '0;
    end
    reset_entry_model();
    reset_core_bench();
    case (test_name)
      "arithmetic", "adam", "core_reset": watchdog_ns = 200000.0;
      default: watchdog_ns = 80000.0;
    endcase
    $display("test %s, seed %0d, clk %0.4f ns, ring_clk %0.1f ns, ring_id %0d", test_name, seed, period_ns,
             ring_period_ns, ring_id);
    // the design's assertions hold only once both resets have reached every register
    $assertoff;
    fork
      begin
        fork
          repeat (8) @(core_tick);
          repeat (6) @(ring_tick);
        join
        $asserton;
      end
    join_none
    fork
      run_core_clock();
      run_ring_clock();
      begin
        #(watchdog_ns * 1ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "starvation": test_starvation();
      "sweep_twice": test_sweep_twice();
      "arithmetic": test_arithmetic();
      "adam": test_adam();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "reset_minimum": test_reset_minimum();
      "sweep_reset": test_sweep_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
