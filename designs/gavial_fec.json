{
  "top": "gavial_fec",
  "files": [
    "rtl/common/*.v",
    "rtl/top/*.v",
    "rtl/staging/*.v",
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
    },
    {
      "port": "clk_ref",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gavial_fec_tb",
    "files": [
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/gavial_fec_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fec_slice",
    "fec_staging"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gavial_fec.func.sdc"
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
