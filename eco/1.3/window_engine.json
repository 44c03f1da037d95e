{
  "top": "window_engine",
  "files": [
    "build/eco13/src/rtl/common/window_pkg.sv",
    "build/eco13/src/rtl/common/clock_gate.sv",
    "build/eco13/src/rtl/common/regfile_128x64.sv",
    "build/eco13/src/rtl/common/march_engine.sv",
    "build/eco13/src/rtl/common/sync_2ff.sv",
    "build/eco13/src/rtl/common/reset_sync.sv",
    "build/eco13/src/rtl/common/lockup_latch.sv",
    "build/eco13/src/rtl/common/tie_strap.sv",
    "build/eco13/src/rtl/common/regfile_64x64.sv",
    "build/eco13/src/rtl/bank/bank_ingress.sv",
    "build/eco13/src/rtl/bank/header_buffer.sv",
    "build/eco13/src/rtl/bank/bitmap_pipe.sv",
    "build/eco13/src/rtl/bank/done_store.sv",
    "build/eco13/src/rtl/bank/bank_bist.sv",
    "build/eco13/src/rtl/bank/window_bank.sv",
    "build/eco13/src/rtl/top/onehot_mux.sv",
    "build/eco13/src/rtl/top/issue_arbiter.sv",
    "build/eco13/src/rtl/top/header_lane.sv",
    "build/eco13/src/rtl/top/pointer_store.sv",
    "build/eco13/src/rtl/top/mask_store.sv",
    "build/eco13/src/rtl/top/window_state.sv",
    "build/eco13/src/rtl/top/header_path.sv",
    "build/eco13/src/rtl/top/config_unit.sv",
    "build/eco13/src/rtl/top/bank_link.sv",
    "build/eco13/src/rtl/top/advance_unit.sv",
    "build/eco13/src/rtl/top/completion_port.sv",
    "build/eco13/src/rtl/top/tap_controller.sv",
    "build/eco13/src/rtl/top/bist_controller.sv",
    "build/eco13/src/rtl/top/window_engine.sv"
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
      "build/eco13/src/tb/models/macro_fault_pkg.sv",
      "build/eco13/src/tb/models/fakeregfile_128x64.sv",
      "build/eco13/src/tb/models/fakeregfile_64x64.sv",
      "build/eco13/src/tb/window_random.sv",
      "build/eco13/src/tb/window_stimulus.sv",
      "build/eco13/src/tb/window_ref.sv",
      "build/eco13/src/tb/window_traffic.sv",
      "build/eco13/src/tb/window_engine_tb.sv"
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
