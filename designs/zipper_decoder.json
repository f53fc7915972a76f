{
  "top": "zipper_decoder",
  "files": [
    "rtl/common/*.sv",
    "rtl/engine/zipper_engine_pkg.sv",
    "rtl/engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dec_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "dsp_clk",
      "period_ns": 1.066,
      "target_ns": 1.066
    }
  ],
  "reset": {
    "port": "dec_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dsp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zipper_decoder_tb",
    "files": [
      "tb/zipper_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "plusargs": [
      "+test=workload",
      "+test=clean",
      "+test=clean +test_mode=1",
      "+test=errors +gaps=1",
      "+test=status",
      "+test=restart",
      "+test=dsp_reset",
      "+test=dsp_reset_traffic",
      "+test=dec_reset",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "zipper_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zipper_decoder/setup.tcl",
    "sdc": [
      "constraints/zipper_decoder_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coded_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
