{
  "top": "sws_solver",
  "files": [
    "rtl/sws_pkg.sv",
    "rtl/sws_clock_gate.sv",
    "rtl/sws_sram_256x48.sv",
    "rtl/sws_sram_256x64.sv",
    "rtl/sws_sram_256x32.sv",
    "rtl/sws_sram_256x16.sv",
    "rtl/sws_link_rx.sv",
    "rtl/sws_step_seq.sv",
    "rtl/sws_ontime.sv",
    "rtl/sws_segloop_step.sv",
    "rtl/sws_segloop_core.sv",
    "rtl/sws_segloop.sv",
    "rtl/sws_weight.sv",
    "rtl/sws_inject.sv",
    "rtl/sws_mac_lane.sv",
    "rtl/sws_mac_array.sv",
    "rtl/sws_writeback.sv",
    "rtl/sws_history.sv",
    "rtl/sws_frame_tx.sv",
    "rtl/sws_solver.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "sws_solver_tb",
    "files": ["tb/sws_solver_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=switching", "+test=early", "+test=reset", "+test=commit",
                 "+test=gap", "+test=errors", "+test=saturation", "+test=random"]
  },
  "spec": "doc/specification.rst",
  "model": "model/sws_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
             "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/sws_solver/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_step_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
