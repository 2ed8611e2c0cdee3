# fhc_top flow settings

ifeq ($(FHC_ROOT),)
  $(error FHC_ROOT is not set; run the flow from the project's Makefile)
endif

export PLATFORM = asap7
export DESIGN_NAME = fhc_top
export DESIGN_NICKNAME = fhc_top

# Sources
# FHC_RTL names another RTL tree, such as a frozen copy, and defaults to the checkout.
FHC_RTL ?= $(FHC_ROOT)/rtl
# The lane is hardened: synthesis takes its ports from the lane's Liberty view, as for the SRAMs.
export VERILOG_FILES = $(FHC_RTL)/common/fhc_clkgate.sv \
                       $(FHC_RTL)/common/fhc_sync.sv \
                       $(FHC_RTL)/common/fhc_rstsync.sv \
                       $(FHC_RTL)/common/fhc_sram_256x128.sv \
                       $(FHC_RTL)/common/fhc_sram_256x64.sv \
                       $(sort $(wildcard $(FHC_RTL)/top/*.sv))
export SDC_FILE = $(FHC_ROOT)/flow/fhc_top/flow.sdc
export FHC_FUNC_SDC = $(FHC_ROOT)/constraints/fhc_top.func.sdc

# Macros: the kit's SRAMs and the lane's views from its own run
# The lane's folder sits beside the top's in the same build folder.
FHC_LANE_VIEWS = $(abspath $(WORK_HOME)/../fhc_lane/results/asap7/fhc_lane/base)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(FHC_LANE_VIEWS)/fhc_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(FHC_LANE_VIEWS)/fhc_lane_slow.lib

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
FHC_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FHC_SRAM_LIBS) $(FHC_LANE_VIEWS)/fhc_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FHC_SRAM_LIBS) $(FHC_LANE_VIEWS)/fhc_lane_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(FHC_SRAM_LIBS) $(FHC_LANE_VIEWS)/fhc_lane_typ.lib

# Floorplan
# Four lanes and three channels set the width, a lane, an SRAM and the framer strip the height.
export DIE_AREA = 0 0 530.388 236.520
export CORE_AREA = 2.16 2.16 528.228 234.360
export POST_FLOORPLAN_TCL = $(FHC_ROOT)/flow/fhc_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FHC_ROOT)/flow/fhc_top/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FHC_ROOT)/flow/fhc_top/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(FHC_ROOT)/flow/fhc_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FHC_ROOT)/flow/fhc_top/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FHC_ROOT)/flow/common/connect.tcl
export POST_DETAIL_PLACE_TCL = $(FHC_ROOT)/flow/common/place_repair.tcl
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FHC_ROOT)/flow/fhc_top/cts.tcl
export POST_CTS_TCL = $(FHC_ROOT)/flow/fhc_top/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

export SKIP_REPORT_METRICS = 1
