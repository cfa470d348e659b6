{
  "top": "fwe_top",
  "files": [
    "build/eco/src/rtl/common/fwe_pkg.sv",
    "build/eco/src/rtl/slice/fwe_entry_pkg.sv",
    "build/eco/src/rtl/common/fwe_clock_gate.sv",
    "build/eco/src/rtl/common/fwe_sram_rf128x64.sv",
    "build/eco/src/rtl/common/fwe_sram_256x128.sv",
    "build/eco/src/rtl/slice/fwe_ingress.sv",
    "build/eco/src/rtl/slice/fwe_match.sv",
    "build/eco/src/rtl/slice/fwe_walk_queue.sv",
    "build/eco/src/rtl/slice/fwe_walker.sv",
    "build/eco/src/rtl/slice/fwe_wake_output.sv",
    "build/eco/src/rtl/slice/fwe_free_map.sv",
    "build/eco/src/rtl/slice/fwe_slice.sv",
    "build/eco/src/rtl/common/fwe_sync.sv",
    "build/eco/src/rtl/common/fwe_sram_256x64.sv",
    "build/eco/src/rtl/top/fwe_input.sv",
    "build/eco/src/rtl/top/fwe_distribute.sv",
    "build/eco/src/rtl/top/fwe_flag_queue.sv",
    "build/eco/src/rtl/top/fwe_barrier.sv",
    "build/eco/src/rtl/top/fwe_wake_lane.sv",
    "build/eco/src/rtl/top/fwe_wake_merge.sv",
    "build/eco/src/rtl/top/fwe_csr_port.sv",
    "build/eco/src/rtl/top/fwe_csr.sv",
    "build/eco/src/rtl/top/fwe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "csr_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fwe_tb",
    "files": [
      "build/eco/src/tb/fwe_tb_pkg.sv",
      "build/eco/src/tb/fwe_model_pkg.sv",
      "build/eco/src/tb/fwe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=reset_both",
      "+test=barrier",
      "+test=registers",
      "+test=sweeps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/fwe_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fwe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fwe_top/setup.tcl",
    "sdc": [
      "constraints/fwe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_store_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Verilog Combinational Equivalence Checking Based on SMT Constraint Solver"
    ]
  }
}
