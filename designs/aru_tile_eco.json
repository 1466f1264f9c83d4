{
  "top": "aru_tile",
  "files": [
    "build/eco/src/rtl/aru_pkg.sv",
    "build/eco/src/rtl/aru_clock_gate.sv",
    "build/eco/src/rtl/aru_tile_inflight.sv",
    "build/eco/src/rtl/aru_tile_lane.sv",
    "build/eco/src/rtl/aru_tile_load_copy.sv",
    "build/eco/src/rtl/aru_tile_pick.sv",
    "build/eco/src/rtl/aru_tile_port_cost.sv",
    "build/eco/src/rtl/aru_tile_value.sv",
    "build/eco/src/rtl/aru_tile_weights.sv",
    "build/eco/src/rtl/aru_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aru_tb",
    "files": [
      "build/eco/src/rtl/aru_pkg.sv",
      "build/eco/src/rtl/aru_ahb_slave.sv",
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
      "build/eco/src/rtl/aru_top.sv",
      "build/eco/src/tb/aru_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": {
      "test=workload": "+test=workload +cases=build/eco/src/tests/cases",
      "test=pick": "+test=pick +cases=build/eco/src/tests/cases"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/aru_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/aru_tile/config.mk",
    "sdc": [
      "constraints/aru_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
