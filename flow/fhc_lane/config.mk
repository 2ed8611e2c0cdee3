# fhc_lane flow settings

ifeq ($(FHC_ROOT),)
  $(error FHC_ROOT is not set; run the flow from the project's Makefile)
endif

export PLATFORM = asap7
export DESIGN_NAME = fhc_lane
export DESIGN_NICKNAME = fhc_lane

# Sources
# FHC_RTL names another RTL tree, such as a frozen copy, and defaults to the checkout.
FHC_RTL ?= $(FHC_ROOT)/rtl
export VERILOG_FILES = $(FHC_RTL)/common/fhc_clkgate.sv \
                       $(FHC_RTL)/common/fhc_sync.sv \
                       $(FHC_RTL)/common/fhc_rstsync.sv \
                       $(sort $(wildcard $(FHC_RTL)/lane/*.sv))
export SDC_FILE = $(FHC_ROOT)/flow/fhc_lane/flow.sdc
export FHC_FUNC_SDC = $(FHC_ROOT)/constraints/fhc_lane.func.sdc

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FHC_ROOT)/flow/common/synth_canonicalize.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941.18
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Corners for repair and timing
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Floorplan
# Sized from the first synthesis, so that the scan netlist fills 58% of the core.
export DIE_AREA = 0 0 123.984 123.930
export CORE_AREA = 1.08 1.08 122.904 122.850
export POST_FLOORPLAN_TCL = $(FHC_ROOT)/flow/fhc_lane/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(FHC_ROOT)/flow/fhc_lane/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(FHC_ROOT)/flow/fhc_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FHC_ROOT)/flow/fhc_lane/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FHC_ROOT)/flow/fhc_lane/pool_release.tcl
export POST_DETAIL_PLACE_TCL = $(FHC_ROOT)/flow/common/place_repair.tcl
export PLACE_DENSITY = 0.66
# The pool's placement regions stop timing-driven global placement: its rebuffering failed with
# RSZ-2008 (wire step options empty) on a port buffer. Placement then repairs timing on its own.
export GPL_TIMING_DRIVEN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FHC_ROOT)/flow/fhc_lane/cts.tcl
export POST_CTS_TCL = $(FHC_ROOT)/flow/fhc_lane/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

export SKIP_REPORT_METRICS = 1
