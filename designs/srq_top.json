{
  "top": "srq_top",
  "files": ["rtl/srq_pkg.sv", "rtl/srq_top_pkg.sv", "rtl/srq_mstep_tables.sv", "rtl/srq_clock_gate.sv",
            "rtl/srq_param_file.sv", "rtl/srq_qf_eval.sv", "rtl/srq_lse.sv", "rtl/srq_quantizer.sv",
            "rtl/srq_shot_buffer.sv", "rtl/srq_tile.sv", "rtl/srq_tie_cell.sv",
            "rtl/srq_sync.sv", "rtl/srq_reset_sync.sv", "rtl/srq_sram_sp_128x64.sv", "rtl/srq_sram_1r1w_128x64.sv",
            "rtl/srq_spine_stage.sv", "rtl/srq_booth_multiplier.sv", "rtl/srq_stats_update.sv", "rtl/srq_mstep.sv",
            "rtl/srq_update_seq.sv", "rtl/srq_core_regs.sv", "rtl/srq_ahb_slave.sv", "rtl/srq_top.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
             {"port": "fabric_clk", "period_ns": 4.0, "target_ns": 4.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "srq_top_tb", "files": ["tb/srq_top_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 30,
            "plusargs": ["+test=workload", "+test=rounds +fabric_ns=2.0", "+test=overrun +fabric_ns=2.0",
                         "+test=overlap +fabric_ns=2.0", "+test=suspend +fabric_ns=2.0",
                         "+test=reset_core +fabric_ns=2.0", "+test=reset_fabric +fabric_ns=2.0",
                         "+test=reset_both +fabric_ns=2.0", "+test=ahb", "+test=refit +fabric_ns=2.0",
                         "+test=window_wait +fabric_ns=2.0", "+test=status_busy +fabric_ns=2.0"]},
  "spec": "doc/specification.rst",
  "model": "model/srq_model.py",
  "macros": ["srq_tile", "fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/srq_top/config.mk", "sdc": ["constraints/srq_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
