{
  "top": "fhc_lane",
  "files": [
    "rtl/common/fhc_clkgate.sv",
    "rtl/common/fhc_sync.sv",
    "rtl/common/fhc_rstsync.sv",
    "rtl/lane/lane_rx.sv",
    "rtl/lane/lane_unpack.sv",
    "rtl/lane/lane_energy.sv",
    "rtl/lane/lane_pool_buffer.sv",
    "rtl/lane/lane_stage.sv",
    "rtl/lane/lane_widthsel.sv",
    "rtl/lane/lane_bfp.sv",
    "rtl/lane/lane_packer.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/fhc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.94118, "target_ns": 0.94118},
    {"port": "dfe_clk", "period_ns": 2.03451, "target_ns": 2.03451}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "dfe_rst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "fhc_lane_tb", "files": ["tb/lane/fhc_lane_tb.sv"], "inc": [], "data": ["tests/cases/lane"], "timescale": "1ns/1fs", "seconds": 10, "plusargs": ["+test=interleave", "+test=interleave +seed=2", "+test=extremes", "+test=threshold", "+test=first_symbol", "+test=rl_offset", "+test=registers", "+test=reset_core", "+test=reset_dfe +seed=4", "+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+3", "+test=saturate", "+test=reset_dfe +seed=5 +test_mode"]},
  "spec": "doc/plan.rst",
  "model": "model/fhc_lane_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/fhc_lane/config.mk", "sdc": ["constraints/fhc_lane.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
