{
  "top": "srq_tile",
  "files": ["rtl/srq_pkg.sv", "rtl/srq_clock_gate.sv", "rtl/srq_param_file.sv", "rtl/srq_qf_eval.sv",
            "rtl/srq_lse.sv", "rtl/srq_quantizer.sv", "rtl/srq_shot_buffer.sv", "rtl/srq_tile.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {"top": "srq_tile_tb", "files": ["tb/srq_tile_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 20,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=updates", "+test=rounds", "+test=sends", "+test=reset", "+test=edges",
                         "+test=random1", "+test=random2"]},
  "spec": "doc/specification.rst",
  "model": "model/srq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/srq_tile/config.mk", "sdc": ["constraints/srq_tile.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
