{
  "top": "aru_top",
  "files": [
    "build/eco/src/rtl/aru_pkg.sv",
    "build/eco/src/rtl/aru_ahb_slave.sv",
    "build/eco/src/rtl/aru_clock_gate.sv",
    "build/eco/src/rtl/aru_control.sv",
    "build/eco/src/rtl/aru_core_regs.sv",
    "build/eco/src/rtl/aru_counters.sv",
    "build/eco/src/rtl/aru_decision_port.sv",
    "build/eco/src/rtl/aru_front_end.sv",
    "build/eco/src/rtl/aru_gated_register.sv",
    "build/eco/src/rtl/aru_load_merge.sv",
    "build/eco/src/rtl/aru_mbist.sv",
    "build/eco/src/rtl/aru_reset_tree.sv",
    "build/eco/src/rtl/aru_sync.sv",
    "build/eco/src/rtl/aru_table_ram.sv",
    "build/eco/src/rtl/aru_tap.sv",
    "build/eco/src/rtl/aru_tile.sv",
    "build/eco/src/rtl/aru_tile_inflight.sv",
    "build/eco/src/rtl/aru_tile_lane.sv",
    "build/eco/src/rtl/aru_tile_load_copy.sv",
    "build/eco/src/rtl/aru_tile_pick.sv",
    "build/eco/src/rtl/aru_tile_port_cost.sv",
    "build/eco/src/rtl/aru_tile_value.sv",
    "build/eco/src/rtl/aru_tile_weights.sv",
    "build/eco/src/rtl/aru_top.sv"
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
      "build/eco/src/tb/aru_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": {
      "test=workload": "+test=workload +cases=build/eco/src/tests/cases",
      "test=partial": "+test=partial +cases=build/eco/src/tests/cases",
      "test=idle": "+test=idle +cases=build/eco/src/tests/cases",
      "test=hotport": "+test=hotport +cases=build/eco/src/tests/cases",
      "test=pick": "+test=pick +cases=build/eco/src/tests/cases",
      "test=table_access": "+test=table_access +cases=build/eco/src/tests/cases",
      "test=fab_reset": "+test=fab_reset +cases=build/eco/src/tests/cases",
      "test=core_reset": "+test=core_reset +cases=build/eco/src/tests/cases",
      "test=mbist": "+test=mbist +cases=build/eco/src/tests/cases",
      "test=resets": "+test=resets +cases=build/eco/src/tests/cases",
      "test=registers": "+test=registers +cases=build/eco/src/tests/cases",
      "test=mbist_fault,fakeram_stuck_bit=37": "+test=mbist_fault +fakeram_stuck_bit=37 +cases=build/eco/src/tests/cases"
    }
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
