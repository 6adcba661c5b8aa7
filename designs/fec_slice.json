{
  "top": "fec_slice",
  "files": [
    "rtl/common/*.v",
    "rtl/slice/*.v"
  ],
  "inc": [
    "rtl/include"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gavial_fec_tb",
    "files": [
      "rtl/top/*.v",
      "rtl/staging/*.v",
      "tb/gavial_fec_model_pkg.sv",
      "tb/gavial_fec_model_check.sv",
      "tb/gavial_fec_tb.sv"
    ],
    "inc": [
      "rtl/include"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=delimiters",
      "+test=shortened_eob",
      "+test=extremes",
      "+test=miscorrect",
      "+test=grants",
      "+test=ring_counters",
      "+test=mpcp",
      "+test=resets",
      "+test=reset_crossing",
      "+test=random_start +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_slice[0].u_slice"
  },
  "spec": "doc/plan.rst",
  "model": "tb/gavial_fec_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fec_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
