{
  "top": "aru_top",
  "files": [
    "rtl/aru_pkg.sv",
    "rtl/aru_ahb_slave.sv",
    "rtl/aru_clock_gate.sv",
    "rtl/aru_control.sv",
    "rtl/aru_core_regs.sv",
    "rtl/aru_counters.sv",
    "rtl/aru_decision_port.sv",
    "rtl/aru_front_end.sv",
    "rtl/aru_gated_register.sv",
    "rtl/aru_load_merge.sv",
    "rtl/aru_mbist.sv",
    "rtl/aru_reset_tree.sv",
    "rtl/aru_sync.sv",
    "rtl/aru_table_ram.sv",
    "rtl/aru_tap.sv",
    "rtl/aru_tile.sv",
    "rtl/aru_tile_inflight.sv",
    "rtl/aru_tile_lane.sv",
    "rtl/aru_tile_load_copy.sv",
    "rtl/aru_tile_pick.sv",
    "rtl/aru_tile_port_cost.sv",
    "rtl/aru_tile_value.sv",
    "rtl/aru_tile_weights.sv",
    "rtl/aru_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "aru_tb",
    "files": [
      "tb/aru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=hotport",
      "+test=pick",
      "+test=table_access",
      "+test=fab_reset",
      "+test=core_reset",
      "+test=mbist_tap",
      "+test=resets",
      "+test=registers",
      "+test=mbist_fault +fakeram_stuck_bit=37"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aru_model.py",
  "macros": [
    "fakeram_256x64",
    "aru_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aru_top/config.mk",
    "sdc": [
      "constraints/aru_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
