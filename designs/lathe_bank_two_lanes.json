{
  "top": "lathe_bank",
  "files": [
    "build/two_lanes/src/rtl/common/lathe_clock_gate.sv",
    "build/two_lanes/src/rtl/common/lathe_reset_sync.sv",
    "build/two_lanes/src/rtl/common/lathe_sync.sv",
    "build/two_lanes/src/rtl/arith/lathe_bf16_round.sv",
    "build/two_lanes/src/rtl/arith/lathe_fp32_add.sv",
    "build/two_lanes/src/rtl/arith/lathe_fp32_add_align.sv",
    "build/two_lanes/src/rtl/arith/lathe_fp32_add_round.sv",
    "build/two_lanes/src/rtl/arith/lathe_fp32_mul.sv",
    "build/two_lanes/src/rtl/arith/lathe_fp32_mul_product.sv",
    "build/two_lanes/src/rtl/arith/lathe_fp32_mul_round.sv",
    "build/two_lanes/src/rtl/arith/lathe_recip16.sv",
    "build/two_lanes/src/rtl/arith/lathe_sqrt16.sv",
    "build/two_lanes/src/rtl/bank/lathe_accumulate_unit.sv",
    "build/two_lanes/src/rtl/bank/lathe_adam_lane.sv",
    "build/two_lanes/src/rtl/bank/lathe_bank.sv",
    "build/two_lanes/src/rtl/bank/lathe_bank_input.sv",
    "build/two_lanes/src/rtl/bank/lathe_bank_memory.sv",
    "build/two_lanes/src/rtl/bank/lathe_bank_registers.sv",
    "build/two_lanes/src/rtl/bank/lathe_dirty_flags.sv",
    "build/two_lanes/src/rtl/bank/lathe_entry_access.sv",
    "build/two_lanes/src/rtl/bank/lathe_lookup_path.sv",
    "build/two_lanes/src/rtl/bank/lathe_sram_256x128.sv",
    "build/two_lanes/src/rtl/bank/lathe_sram_256x64.sv",
    "build/two_lanes/src/rtl/bank/lathe_sweep_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1764,
      "target_ns": 1.1764
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lathe_gsu_tb",
    "files": [
      "build/two_lanes/src/rtl/top/lathe_bank_arbiter.sv",
      "build/two_lanes/src/rtl/top/lathe_command_sequencer.sv",
      "build/two_lanes/src/rtl/top/lathe_crossbar.sv",
      "build/two_lanes/src/rtl/top/lathe_gsu.sv",
      "build/two_lanes/src/rtl/top/lathe_lane_buffer.sv",
      "build/two_lanes/src/rtl/top/lathe_pipe.sv",
      "build/two_lanes/src/rtl/top/lathe_return_collector.sv",
      "build/two_lanes/src/rtl/top/lathe_ring_station.sv",
      "build/two_lanes/src/rtl/top/lathe_status_return.sv",
      "build/two_lanes/src/tb/lathe_tb_monitor_pkg.sv",
      "build/two_lanes/src/tb/lathe_tb_arith_pkg.sv",
      "build/two_lanes/src/tb/lathe_gsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sweep_discard",
      "+test=arithmetic",
      "+test=registers",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_minimum +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=sweep_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=lane_split",
      "+test=sweep_random +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lathe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lathe_bank/settings.tcl",
    "sdc": [
      "constraints/lathe_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
