{
  "top": "fhc_top",
  "files": [
    "rtl/common/fhc_clkgate.sv",
    "rtl/common/fhc_sync.sv",
    "rtl/common/fhc_rstsync.sv",
    "rtl/common/fhc_sram_256x128.sv",
    "rtl/common/fhc_sram_256x64.sv",
    "rtl/lane/lane_rx.sv",
    "rtl/lane/lane_unpack.sv",
    "rtl/lane/lane_energy.sv",
    "rtl/lane/lane_pool_buffer.sv",
    "rtl/lane/lane_stage.sv",
    "rtl/lane/lane_widthsel.sv",
    "rtl/lane/lane_bfp.sv",
    "rtl/lane/lane_packer.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/fhc_lane.sv",
    "rtl/top/top_apb.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/top_ctab.sv",
    "rtl/top/top_qmgr.sv",
    "rtl/top/top_framer.sv",
    "rtl/top/top_rate.sv",
    "rtl/top/top_axis.sv",
    "rtl/top/fhc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.94118, "target_ns": 0.94118},
    {"port": "dfe_clk0", "period_ns": 2.03451, "target_ns": 2.03451},
    {"port": "dfe_clk1", "period_ns": 2.03451, "target_ns": 2.03451},
    {"port": "dfe_clk2", "period_ns": 2.03451, "target_ns": 2.03451},
    {"port": "dfe_clk3", "period_ns": 2.03451, "target_ns": 2.03451},
    {"port": "mac_clk", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "dfe_rst_n0", "active": "low", "sync": false},
    {"port": "dfe_rst_n1", "active": "low", "sync": false},
    {"port": "dfe_rst_n2", "active": "low", "sync": false},
    {"port": "dfe_rst_n3", "active": "low", "sync": false},
    {"port": "mac_rst_n", "active": "low", "sync": false},
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "fhc_top_tb", "files": ["tb/top/fhc_top_tb.sv"], "inc": ["tb/top"], "data": ["tests/cases/top"], "seconds": 40, "timescale": "1ns/1ps", "plusargs": ["+test=ordinary", "+test=extremes", "+test=widths", "+test=overflow", "+test=first_symbol", "+test=reset_core", "+test=reset_dfe_mac", "+test=reset_min", "+test=apb", "+test=workload", "+test=apb_reset"]},
  "spec": "doc/plan.rst",
  "model": "model/fhc_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fhc_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/fhc_top/config.mk", "sdc": ["constraints/fhc_top.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
