{
  "top": "srq_tile",
  "files": [
    "build/release_1.1/src/rtl/srq_pkg.sv",
    "build/release_1.1/src/rtl/srq_clock_gate.sv",
    "build/release_1.1/src/rtl/srq_param_file.sv",
    "build/release_1.1/src/rtl/srq_qf_eval.sv",
    "build/release_1.1/src/rtl/srq_lse.sv",
    "build/release_1.1/src/rtl/srq_quantizer.sv",
    "build/release_1.1/src/rtl/srq_shot_buffer.sv",
    "build/release_1.1/src/rtl/srq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "srq_tile_tb",
    "files": [
      "build/release_1.1/src/tb/srq_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release_1.1/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=rounds",
      "+test=sends",
      "+test=reset",
      "+test=edges",
      "+test=random1",
      "+test=random2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release_1.1/src/model/srq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/srq_tile/config.mk",
    "sdc": [
      "constraints/srq_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
