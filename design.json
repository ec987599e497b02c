{
  "top": "join_engine",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/register_file.sv",
    "rtl/sequencer.sv",
    "rtl/ingest.sv",
    "rtl/correlator.sv",
    "rtl/coefficient_in.sv",
    "rtl/coefficient_out.sv",
    "rtl/complex_multiplier.sv",
    "rtl/reciprocal.sv",
    "rtl/lane_slice.sv",
    "rtl/lane_control.sv",
    "rtl/lane.sv",
    "rtl/join_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 6.29, "target_ns": 6.29}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "join_engine_tb",
    "files": ["tb/join_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=one_joiner", "+test=six_lines", "+test=backpressure +seed=7",
                 "+test=core_reset", "+test=axi_reset", "+test=beat_faults", "+test=full_scale",
                 "+test=saturation_singular", "+test=commands", "+test=registers", "+test=two_joins"]
  },
  "spec": "doc/specification.rst",
  "model": "model/join_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_join_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
