{
  "top": "window_bank",
  "files": [
    "rtl/common/window_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/march_engine.sv",
    "rtl/bank/bank_ingress.sv",
    "rtl/bank/header_buffer.sv",
    "rtl/bank/bitmap_pipe.sv",
    "rtl/bank/done_store.sv",
    "rtl/bank/bank_bist.sv",
    "rtl/bank/window_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "window_engine_tb",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/lockup_latch.sv",
      "rtl/common/regfile_64x64.sv",
      "rtl/top/onehot_mux.sv",
      "rtl/top/issue_arbiter.sv",
      "rtl/top/header_lane.sv",
      "rtl/top/pointer_store.sv",
      "rtl/top/mask_store.sv",
      "rtl/top/window_state.sv",
      "rtl/top/header_path.sv",
      "rtl/top/config_unit.sv",
      "rtl/top/bank_link.sv",
      "rtl/top/advance_unit.sv",
      "rtl/top/completion_port.sv",
      "rtl/top/tap_controller.sv",
      "rtl/top/bist_controller.sv",
      "rtl/top/window_engine.sv",
      "tb/models/macro_fault_pkg.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/window_random.sv",
      "tb/window_stimulus.sv",
      "tb/window_ref.sv",
      "tb/window_traffic.sv",
      "tb/window_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/window_bank.tcl",
    "sdc": [
      "constraints/window_bank_func.sdc"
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
