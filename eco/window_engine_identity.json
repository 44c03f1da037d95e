{
  "top": "window_engine",
  "files": [
    "build/identity/src/rtl/common/window_pkg.sv",
    "build/identity/src/rtl/common/clock_gate.sv",
    "build/identity/src/rtl/common/regfile_128x64.sv",
    "build/identity/src/rtl/common/march_engine.sv",
    "build/identity/src/rtl/common/sync_2ff.sv",
    "build/identity/src/rtl/common/reset_sync.sv",
    "build/identity/src/rtl/common/lockup_latch.sv",
    "build/identity/src/rtl/common/tie_strap.sv",
    "build/identity/src/rtl/common/regfile_64x64.sv",
    "build/identity/src/rtl/bank/bank_ingress.sv",
    "build/identity/src/rtl/bank/header_buffer.sv",
    "build/identity/src/rtl/bank/bitmap_pipe.sv",
    "build/identity/src/rtl/bank/done_store.sv",
    "build/identity/src/rtl/bank/bank_bist.sv",
    "build/identity/src/rtl/bank/window_bank.sv",
    "build/identity/src/rtl/top/onehot_mux.sv",
    "build/identity/src/rtl/top/issue_arbiter.sv",
    "build/identity/src/rtl/top/header_lane.sv",
    "build/identity/src/rtl/top/pointer_store.sv",
    "build/identity/src/rtl/top/mask_store.sv",
    "build/identity/src/rtl/top/window_state.sv",
    "build/identity/src/rtl/top/header_path.sv",
    "build/identity/src/rtl/top/config_unit.sv",
    "build/identity/src/rtl/top/bank_link.sv",
    "build/identity/src/rtl/top/advance_unit.sv",
    "build/identity/src/rtl/top/completion_port.sv",
    "build/identity/src/rtl/top/tap_controller.sv",
    "build/identity/src/rtl/top/bist_controller.sv",
    "build/identity/src/rtl/top/window_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "window_engine_tb",
    "files": [
      "build/identity/src/tb/models/macro_fault_pkg.sv",
      "build/identity/src/tb/models/fakeregfile_128x64.sv",
      "build/identity/src/tb/models/fakeregfile_64x64.sv",
      "build/identity/src/tb/window_random.sv",
      "build/identity/src/tb/window_stimulus.sv",
      "build/identity/src/tb/window_ref.sv",
      "build/identity/src/tb/window_traffic.sv",
      "build/identity/src/tb/window_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random",
      "+test=lockstep",
      "+test=repeats",
      "+test=drops",
      "+test=open",
      "+test=counters",
      "+test=edges",
      "+test=resets",
      "+test=crossings",
      "+test=tap",
      "+test=bist",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "window_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/window_engine.tcl",
    "sdc": [
      "constraints/window_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
