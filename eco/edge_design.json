{
  "top": "lca",
  "files": [
    "build/lca_compact_edge/src/rtl/lca_icg.sv",
    "build/lca_compact_edge/src/rtl/lca_sync.sv",
    "build/lca_compact_edge/src/rtl/lca_rst_sync.sv",
    "build/lca_compact_edge/src/rtl/lca_pulse_sync.sv",
    "build/lca_compact_edge/src/rtl/lca_toggle_sync.sv",
    "build/lca_compact_edge/src/rtl/lca_gray_fifo.sv",
    "build/lca_compact_edge/src/rtl/lca_sram.sv",
    "build/lca_compact_edge/src/rtl/lca_input.sv",
    "build/lca_compact_edge/src/rtl/lca_seq.sv",
    "build/lca_compact_edge/src/rtl/lca_slice.sv",
    "build/lca_compact_edge/src/rtl/lca_collect.sv",
    "build/lca_compact_edge/src/rtl/lca_ofifo.sv",
    "build/lca_compact_edge/src/rtl/lca_drop_record.sv",
    "build/lca_compact_edge/src/rtl/lca_ring.sv",
    "build/lca_compact_edge/src/rtl/lca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lca_tb",
    "files": [
      "build/lca_compact_edge/src/tb/fakeram_256x64.sv",
      "build/lca_compact_edge/src/tb/lca_model.sv",
      "build/lca_compact_edge/src/tb/lca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gates +seed=2",
      "+test=saturate +seed=3",
      "+test=ready +seed=4",
      "+test=burst +seed=5",
      "+test=gaps +seed=6",
      "+test=gaps +seed=7",
      "+test=ring +seed=8",
      "+test=reset +seed=9",
      "+test=reset +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=drain +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/lca_compact_edge/src/tb/lca_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/grade_1600.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
