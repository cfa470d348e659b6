{
  "top": "fwe_top",
  "files": [
    "build/1ghz/eco/src/rtl/common/fwe_pkg.sv",
    "build/1ghz/eco/src/rtl/slice/fwe_entry_pkg.sv",
    "build/1ghz/eco/src/rtl/common/fwe_clock_gate.sv",
    "build/1ghz/eco/src/rtl/common/fwe_sram_rf128x64.sv",
    "build/1ghz/eco/src/rtl/common/fwe_sram_256x128.sv",
    "build/1ghz/eco/src/rtl/slice/fwe_ingress.sv",
    "build/1ghz/eco/src/rtl/slice/fwe_match.sv",
    "build/1ghz/eco/src/rtl/slice/fwe_walk_queue.sv",
    "build/1ghz/eco/src/rtl/slice/fwe_walker.sv",
    "build/1ghz/eco/src/rtl/slice/fwe_wake_output.sv",
    "build/1ghz/eco/src/rtl/slice/fwe_free_map.sv",
    "build/1ghz/eco/src/rtl/slice/fwe_slice.sv",
    "build/1ghz/eco/src/rtl/common/fwe_sync.sv",
    "build/1ghz/eco/src/rtl/common/fwe_sram_256x64.sv",
    "build/1ghz/eco/src/rtl/top/fwe_input.sv",
    "build/1ghz/eco/src/rtl/top/fwe_distribute.sv",
    "build/1ghz/eco/src/rtl/top/fwe_flag_queue.sv",
    "build/1ghz/eco/src/rtl/top/fwe_barrier.sv",
    "build/1ghz/eco/src/rtl/top/fwe_wake_lane.sv",
    "build/1ghz/eco/src/rtl/top/fwe_wake_merge.sv",
    "build/1ghz/eco/src/rtl/top/fwe_csr_port.sv",
    "build/1ghz/eco/src/rtl/top/fwe_csr.sv",
    "build/1ghz/eco/src/rtl/top/fwe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/1ghz/eco/src/tb/fwe_tb_pkg.sv",
      "build/1ghz/eco/src/tb/fwe_model_pkg.sv",
      "build/1ghz/eco/src/tb/fwe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed +period_ns=1.0",
      "+test=random +seed=1 +period_ns=1.0",
      "+test=random +seed=2 +period_ns=1.0",
      "+test=workload +period_ns=1.0",
      "+test=reset_core +period_ns=1.0",
      "+test=reset_csr +period_ns=1.0",
      "+test=reset_both +period_ns=1.0",
      "+test=barrier +period_ns=1.0",
      "+test=registers +period_ns=1.0",
      "+test=sweeps +period_ns=1.0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/1ghz/eco/src/tb/fwe_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fwe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fwe_top/1ghz.tcl",
    "sdc": [
      "constraints/fwe_top_1ghz_func.sdc"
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
