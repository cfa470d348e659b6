{
  "top": "fwe_top",
  "files": [
    "rtl/common/fwe_pkg.sv",
    "rtl/slice/fwe_entry_pkg.sv",
    "rtl/common/fwe_clock_gate.sv",
    "rtl/common/fwe_sram_rf128x64.sv",
    "rtl/common/fwe_sram_256x128.sv",
    "rtl/slice/fwe_ingress.sv",
    "rtl/slice/fwe_match.sv",
    "rtl/slice/fwe_walk_queue.sv",
    "rtl/slice/fwe_walker.sv",
    "rtl/slice/fwe_wake_output.sv",
    "rtl/slice/fwe_free_map.sv",
    "rtl/slice/fwe_slice.sv",
    "rtl/common/fwe_sync.sv",
    "rtl/common/fwe_sram_256x64.sv",
    "rtl/top/fwe_input.sv",
    "rtl/top/fwe_distribute.sv",
    "rtl/top/fwe_flag_queue.sv",
    "rtl/top/fwe_barrier.sv",
    "rtl/top/fwe_wake_lane.sv",
    "rtl/top/fwe_wake_merge.sv",
    "rtl/top/fwe_csr_port.sv",
    "rtl/top/fwe_csr.sv",
    "rtl/top/fwe_top.sv"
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
      "tb/fwe_tb_pkg.sv",
      "tb/fwe_model_pkg.sv",
      "tb/fwe_tb.sv"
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
  "model": "tb/fwe_model_pkg.sv",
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
