# Ghaghara-FHC implementation

FHC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FHC_ROOT

FLOW_HOME ?= /opt/orfs/flow
# Thread counts are pinned by stage, since the router's results change with them: 4 through the
# clock tree, 12 for the lane's routing and ECO and for the top's. In make signoff each detailed
# route runs alone (the lane's sign-off, beside the top's flow, ends before the top's global
# route does); at 6 threads the two detailed routes took 50 and 87 minutes (route-7, route-5).
NUM_CORES ?= 4
LANE_ROUTE_CORES := NUM_CORES=12
TOP_ROUTE_CORES := NUM_CORES=12
BUILD := $(FHC_ROOT)/build
FHC_RTL ?= $(FHC_ROOT)/rtl
export FHC_RTL

# DFFHQx4 has no scan twin, and the platform's own list would drop the clock gate and scan
# flops that the flow places on purpose, so the list is given on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

orfs = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(FHC_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	'DONT_USE_CELLS=$(DONT_USE)'

LANE := $(BUILD)/fhc_lane/results/asap7/fhc_lane/base
TOP := $(BUILD)/fhc_top/results/asap7/fhc_top/base

.PHONY: help
help:
	@echo "lane-synth lane-place lane-cts lane-route lane-eco lane-final lane-abstract lane-sizes top-synth top-place top-cts top-cts-binary top-route top-eco top-final top-checks flow-ci signoff targets handoff handoff-shell"

# Lane synthesis
# A change of the settings in config.mk restarts the flow at the floorplan; run clean-lane to
# synthesize again after changing a synthesis setting.
LANE_SYNTH_INPUTS := flow/fhc_lane/flow.sdc constraints/fhc_lane.func.sdc \
	flow/common/synth_canonicalize.tcl flow/common/fhc_clkgate_icg.v

$(LANE)/1_synth.odb: $(LANE_SYNTH_INPUTS) $(wildcard $(FHC_RTL)/common/*.sv $(FHC_RTL)/lane/*.sv)
	$(call orfs,fhc_lane) clean_synth
	$(call orfs,fhc_lane) synth

.PHONY: lane-synth
lane-synth: $(LANE)/1_synth.odb
	@grep -E "Chip area|cells$$" $(BUILD)/fhc_lane/reports/asap7/fhc_lane/base/synth_stat.txt | tail -3

# Lane floorplan, power grid and placement
LANE_FLOORPLAN_INPUTS := flow/fhc_lane/config.mk flow/fhc_lane/floorplan.tcl flow/fhc_lane/pdn.tcl flow/common/scan.tcl
LANE_PLACE_INPUTS := flow/fhc_lane/pins.tcl flow/fhc_lane/stitch.tcl

$(LANE)/2_floorplan.odb: $(LANE)/1_synth.odb $(LANE_FLOORPLAN_INPUTS)
	$(call orfs,fhc_lane) clean_floorplan
	$(call orfs,fhc_lane) floorplan

$(LANE)/3_3_place_gp.odb: $(LANE)/2_floorplan.odb $(LANE_PLACE_INPUTS)
	$(call orfs,fhc_lane) clean_place
	$(call orfs,fhc_lane) 3_3_place_gp

$(LANE)/3_place.odb: $(LANE)/3_3_place_gp.odb
	$(call orfs,fhc_lane) place

.PHONY: lane-place
lane-place: $(LANE)/3_place.odb
	$(call orfs,fhc_lane) run RUN_SCRIPT=$(FHC_ROOT)/flow/common/report_timing.tcl \
		RUN_LOG_NAME_STEM=timing_3_place CORNERS=slow \
		FHC_STAGE=3_place FHC_REPORT=$(BUILD)/fhc_lane/timing_3_place.txt
	@head -40 $(BUILD)/fhc_lane/timing_3_place.txt

# Lane clock tree, routing and GDS
# Each stage starts from the database that the one before saved, so a change of a stage's
# scripts reruns that stage and the ones after it.
# Hold is repaired after the tree with no margin beyond the 8 ps of hold uncertainty. With the
# chains stitched by location, every scan hop between two leaf buffers carried the OCV derate on
# both branches, and even a 10 ps margin put a hold buffer on about 10,000 of them; the chains
# are now stitched again in tree order after the tree (flow/common/scan.tcl).
LANE_CTS_INPUTS := flow/fhc_lane/cts.tcl flow/fhc_lane/post_cts.tcl flow/fhc_lane/pool_margin.tcl \
	flow/common/scan.tcl
LANE_HOLD_MARGIN := HOLD_SLACK_MARGIN=0

# The routing hook is given here rather than in config.mk, whose every change restarts the
# lane at the floorplan.
LANE_ROUTE_HOOK := PRE_GLOBAL_ROUTE_TCL=$(FHC_ROOT)/flow/fhc_lane/route.tcl

$(LANE)/4_cts.odb: $(LANE)/3_place.odb $(LANE_CTS_INPUTS)
	$(call orfs,fhc_lane) clean_cts
	$(call orfs,fhc_lane) $(LANE_HOLD_MARGIN) cts

.PHONY: lane-cts
lane-cts: $(LANE)/4_cts.odb
	$(call orfs,fhc_lane) run RUN_SCRIPT=$(FHC_ROOT)/flow/common/report_timing.tcl \
		RUN_LOG_NAME_STEM=timing_4_cts CORNERS=slow \
		FHC_STAGE=4_cts FHC_REPORT=$(BUILD)/fhc_lane/timing_4_cts.txt
	$(call orfs,fhc_lane) run RUN_SCRIPT=$(FHC_ROOT)/flow/fhc_lane/clock_groups.tcl \
		RUN_LOG_NAME_STEM=clock_groups_4_cts CORNERS=slow \
		FHC_STAGE=4_cts FHC_REPORT=$(BUILD)/fhc_lane/clock_groups_4_cts.txt
	@head -40 $(BUILD)/fhc_lane/timing_4_cts.txt
	@cat $(BUILD)/fhc_lane/clock_groups_4_cts.txt

# The global route must end clean (flow/fhc_lane/route.tcl). The flow's repair after it reroutes
# each repaired net at once, which took hours with overflow left in the pool (grt-6) and three
# minutes without (grt-10), and the incremental routes after it accept no overflow.
LANE_ROUTE_SETTINGS := 'GLOBAL_ROUTE_ARGS=-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion'

# The repair after global routing keeps 30 ps of setup, 14 ps of hold and 30% of slew in hand,
# more setup on the paths across the pool (flow/fhc_lane/pool_margin.tcl) and more hold into the
# packer's output queue (flow/fhc_lane/queue_hold_margin.tcl). Detailed routing took back 62 ps
# of setup on the pool read, 10 ps of hold on the pool's scan hops and more than 10% of slew on
# the fanout groups (route-5, after 8 ps and 10%), 10.3 ps of hold into the packer's queue, which
# missed by 0.3 ps at FF after 10 ps (route-9), and put two u_stage pins at 0.322 ns of slew after
# 20% (route-10). With 20 ps of hold for every path, the repair had put 3.5% of the cell area in
# hold buffers, mostly on scan hops, and was stopped (grt-21).
LANE_ROUTE_MARGINS := SETUP_SLACK_MARGIN=30 HOLD_SLACK_MARGIN=14 SLEW_MARGIN=30

$(LANE)/5_3_fillcell.odb: $(LANE)/4_cts.odb flow/fhc_lane/route.tcl flow/fhc_lane/pool_margin.tcl \
	flow/fhc_lane/queue_hold_margin.tcl
	$(call orfs,fhc_lane) clean_route
	$(call orfs,fhc_lane) $(LANE_ROUTE_CORES) $(LANE_ROUTE_MARGINS) $(LANE_ROUTE_HOOK) $(LANE_ROUTE_SETTINGS) route

.PHONY: lane-route
lane-route: $(LANE)/5_3_fillcell.odb
	@grep -E "overflow|violations" $(BUILD)/fhc_lane/logs/asap7/fhc_lane/base/5_*.log | tail -6

# Timing ECO on the routed lane (flow/common/eco.tcl)
# It repairs on the extracted wires what the global route's estimate hid: the pool-read select
# nets across the bit slices, whose routed resistance left setup and slew misses at sign-off
# (route-6). Only new and resized cells move, and only the nets they touch are routed again
# globally; the detailed route runs again over the whole lane along the global routes. Since
# every wire is routed again, the repair keeps 25 ps of setup and 25% of slew in hand for the
# change from one detailed route to the next, and 4 ps of hold; the nets it changes are
# estimated pessimistically (flow/fhc_lane/eco_edits.tcl). Its result replaces 5_route.odb,
# from which the finishing steps run.
LANE_ECO_MARGINS := SETUP_SLACK_MARGIN=25 HOLD_SLACK_MARGIN=4 SLEW_MARGIN=25
LANE_ECO_INPUTS := flow/common/eco.tcl flow/fhc_lane/route.tcl flow/fhc_lane/eco_edits.tcl

$(LANE)/5_4_eco.odb: $(LANE)/5_3_fillcell.odb $(LANE_ECO_INPUTS)
	rm -f $@
	$(call orfs,fhc_lane) $(LANE_ROUTE_CORES) $(LANE_ECO_MARGINS) run \
		RUN_SCRIPT=$(FHC_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		FHC_ECO_ROUTE_TCL=$(FHC_ROOT)/flow/fhc_lane/route.tcl \
		FHC_ECO_EDITS=$(FHC_ROOT)/flow/fhc_lane/eco_edits.tcl
	cp $@ $(LANE)/5_route.odb

.PHONY: lane-eco
lane-eco: $(LANE)/5_4_eco.odb
	@grep -E "^ECO:|^(worst|tns)" $(BUILD)/fhc_lane/logs/asap7/fhc_lane/base/5_4_eco.log

# The lane is finished from its route unless LANE_ECO=1. Its ECO on route-8 (eco-6) took 44 of
# make signoff's minutes and left setup at -24.5 ps against -25.5 ps before it: its repair, with
# the changed nets estimated pessimistically, chased misses of its own estimate (lane routing
# record). The lane's misses are met instead in the margins of the repairs before the route.
LANE_ECO ?= 0
ifeq ($(LANE_ECO),1)
LANE_FINISH_FROM := $(LANE)/5_4_eco.odb
else
LANE_FINISH_FROM := $(LANE)/5_3_fillcell.odb
endif

# The finished lane gets a slew ECO by flavor on the final report's extraction
# (flow/common/flavor_eco.tcl). Detailed routing left two pins of one u_stage net at 0.3263 ns
# against the 0.32 ns limit at SS in the run on 548f2a9; a slew-only repair of the routed lane
# followed by a second detailed route of the whole lane left 110 pins over and setup at -45 ps
# (run record *make signoff*, "Lane slew fix on the run of 548f2a9"). The stage swaps the driver
# of each pin within 10% of the limit to the next faster flavor of its footprint, which moves no
# cell and no wire; when it swapped a cell, its database becomes 6_1_fill.odb and the final
# report and GDS are made again.
LANE_FLAVOR_SETTINGS := FHC_FLAVOR_SLEW_LIMIT=320 FHC_FLAVOR_SLEW_MARGIN=10

$(LANE)/6_final.gds: $(LANE_FINISH_FROM) flow/common/flavor_eco.tcl
	$(if $(filter 1,$(LANE_ECO)),,$(call orfs,fhc_lane) do-5_route)
	$(call orfs,fhc_lane) clean_finish
	$(call orfs,fhc_lane) finish
	$(call orfs,fhc_lane) $(LANE_FLAVOR_SETTINGS) run RUN_SCRIPT=$(FHC_ROOT)/flow/common/flavor_eco.tcl \
		RUN_LOG_NAME_STEM=6_flavor
	if test -f $(LANE)/6_flavor.odb; then \
		mv $(LANE)/6_flavor.odb $(LANE)/6_1_fill.odb && \
		$(call orfs,fhc_lane) do-6_report do-gds; \
	fi

$(LANE)/6_final.odb: $(LANE)/6_final.gds
	@test -f $@

.PHONY: lane-final
lane-final: $(LANE)/6_final.gds
	@ls -l $(LANE)/6_final.odb $(LANE)/6_final.gds

# Lane views for the top, one session a corner
# The top is built on the views of the finished lane (6_final, with its extracted parasitics),
# so a clean build runs the lane to GDS first. CI's early look at the top names the lane's global
# placement instead.
LANE_VIEW_STAGE ?= 6_final

.PHONY: lane-abstract
lane-abstract: $(LANE)/$(LANE_VIEW_STAGE).odb
	for corner in slow fast typ; do \
		$(call orfs,fhc_lane) run RUN_SCRIPT=$(FHC_ROOT)/flow/common/abstract.tcl \
			RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner FHC_STAGE=$(LANE_VIEW_STAGE) || exit 1; \
	done

$(LANE)/fhc_lane_slow.lib $(LANE)/fhc_lane.lef: $(LANE)/$(LANE_VIEW_STAGE).odb
	$(MAKE) --no-print-directory lane-abstract

# Top synthesis, with the lanes as black boxes from their views
# The flow's sessions ignore the reference registers' table, so the top is built again only when
# the rest of the constraints changes, and make signoff can write the table from its own layout.
TOP_FLOW_SDC := $(BUILD)/fhc_top_flow.sdc
TOP_SYNTH_INPUTS := flow/fhc_top/flow.sdc $(TOP_FLOW_SDC) \
	flow/common/synth_canonicalize.tcl flow/common/fhc_clkgate_icg.v $(LANE)/fhc_lane_slow.lib

$(TOP_FLOW_SDC): FORCE
	@mkdir -p $(dir $@)
	@sed '/^set fhc_reference_registers {/,/^}/d' constraints/fhc_top.func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(TOP)/1_synth.odb: $(TOP_SYNTH_INPUTS) $(wildcard $(FHC_RTL)/common/*.sv $(FHC_RTL)/top/*.sv)
	$(call orfs,fhc_top) clean_synth
	$(call orfs,fhc_top) synth

.PHONY: top-synth
top-synth: $(TOP)/1_synth.odb
	@grep -E "Chip area|cells$$" $(BUILD)/fhc_top/reports/asap7/fhc_top/base/synth_stat.txt | tail -3

# Top floorplan, macros, power grid and placement
TOP_FLOORPLAN_INPUTS := flow/fhc_top/config.mk flow/fhc_top/floorplan.tcl flow/fhc_top/macros.tcl \
	flow/fhc_top/pdn.tcl flow/common/scan.tcl $(LANE)/fhc_lane.lef
TOP_PLACE_INPUTS := flow/fhc_top/pins.tcl flow/fhc_top/stitch.tcl

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb $(TOP_FLOORPLAN_INPUTS)
	$(call orfs,fhc_top) clean_floorplan
	$(call orfs,fhc_top) floorplan

$(TOP)/3_3_place_gp.odb: $(TOP)/2_floorplan.odb $(TOP_PLACE_INPUTS)
	$(call orfs,fhc_top) clean_place
	$(call orfs,fhc_top) 3_3_place_gp

$(TOP)/3_place.odb: $(TOP)/3_3_place_gp.odb
	$(call orfs,fhc_top) place

.PHONY: top-place
top-place: $(TOP)/3_place.odb
	$(call orfs,fhc_top) run RUN_SCRIPT=$(FHC_ROOT)/flow/common/report_timing.tcl \
		RUN_LOG_NAME_STEM=timing_3_place CORNERS=slow \
		FHC_STAGE=3_place FHC_REPORT=$(BUILD)/fhc_top/timing_3_place.txt
	@head -40 $(BUILD)/fhc_top/timing_3_place.txt

# Top clock tree, routing and GDS
# The clock stage builds the core_clk trunk and the leaf trees, balances them, and hangs the
# lane and SRAM clock pins on them before it repairs setup and hold. Each later stage starts
# from the database that the one before saved.
TOP_CTS_INPUTS := flow/fhc_top/cts.tcl flow/fhc_top/clock_sinks.tcl flow/fhc_top/trunk.tcl \
	flow/fhc_top/binary_tree.tcl flow/fhc_top/post_cts.tcl

# Hold is repaired to zero slack, as in the lane: a scan hop between two leaf trees carries the
# OCV derate on both branches, and a margin would buffer thousands of them.
TOP_HOLD_MARGIN := HOLD_SLACK_MARGIN=0

# The lane's layout is merged into the top's GDS, given here rather than in config.mk, whose
# every change restarts the top at the floorplan.
# The flow's own drop analysis in the final report stops at the M8 and M9 mesh, which the
# platform gives no resistance (PSM-0021), so it is left to sign-off's ir check.
TOP_GDS_SETTINGS := ADDITIONAL_GDS=$(LANE)/6_final.gds PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(TOP_CTS_INPUTS)
	$(call orfs,fhc_top) clean_cts
	$(call orfs,fhc_top) $(TOP_HOLD_MARGIN) cts

.PHONY: top-cts
top-cts: $(TOP)/4_cts.odb
	@grep -E "^(Trunk|Clock tree):" $(BUILD)/fhc_top/logs/asap7/fhc_top/base/4_1_cts.log | grep -v "Trunk: clk_"
	$(call orfs,fhc_top) run RUN_SCRIPT=$(FHC_ROOT)/flow/common/report_timing.tcl \
		RUN_LOG_NAME_STEM=timing_4_cts CORNERS=slow \
		FHC_STAGE=4_cts FHC_REPORT=$(BUILD)/fhc_top/timing_4_cts.txt
	@head -40 $(BUILD)/fhc_top/timing_4_cts.txt

# The fifth insertion attempt's tree at the clock-tree stage, beside the top's own build
# It starts from the top's placement, builds core_clk's tree in flow/fhc_top/binary_tree.tcl
# (FHC_TOP_TREE=binary) into build/fhc_top_binary, and reads the windows on it and on the lane's
# clock-tree stage. The whole fifth attempt, the lane's hubs included, is the flow with
# FHC_CLOCK=fifth (top clock-tree record).
TOP_BINARY := $(BUILD)/fhc_top_binary/results/asap7/fhc_top/base

.PHONY: top-cts-binary
top-cts-binary: $(TOP)/3_place.odb $(LANE)/4_cts.odb
	mkdir -p $(TOP_BINARY)
	cp $(TOP)/1_synth.sdc $(TOP)/3_place.odb $(TOP)/3_place.sdc $(TOP)/clock_period.txt $(TOP_BINARY)/
	FHC_TOP_TREE=binary $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
		DESIGN_CONFIG=$(FHC_ROOT)/flow/fhc_top/config.mk WORK_HOME=$(BUILD)/fhc_top_binary \
		NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)' $(TOP_HOLD_MARGIN) do-cts
	python3 scripts/targets/clock_tree.py --stage 4_cts --top-db $(TOP_BINARY)/4_cts.odb \
		--work $(BUILD)/targets/clock_tree_binary

# The flow's repair after global routing buffers long wires over the lanes, and the legalizer
# is given the reach to move those buffers off them (flow/fhc_top/route.tcl).
TOP_ROUTE_SETTINGS := PRE_GLOBAL_ROUTE_TCL=$(FHC_ROOT)/flow/fhc_top/route.tcl \
	'GLOBAL_ROUTE_ARGS=-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion'

# The repair after global routing keeps 12 ps of hold and 20% of slew in hand. Detailed routing
# and extraction took back 4.6 ps of hold on the section table's write data at zero margin
# (route-2) and 10 ps at 5 ps (route-3), where the SRAM's clock wire came out 77 ps long at FF;
# long nets in u_qmgr and u_framer went up to 0.43 ns of slew at SS at 0% (route-2) and 0.35 ns
# at 15% (route-3).
TOP_ROUTE_MARGINS := HOLD_SLACK_MARGIN=12 SLEW_MARGIN=20

$(TOP)/5_3_fillcell.odb: $(TOP)/4_cts.odb flow/fhc_top/route.tcl
	$(call orfs,fhc_top) clean_route
	$(call orfs,fhc_top) $(TOP_ROUTE_CORES) $(TOP_ROUTE_MARGINS) $(TOP_ROUTE_SETTINGS) route

.PHONY: top-route
top-route: $(TOP)/5_3_fillcell.odb
	@grep -E "overflow|violations" $(BUILD)/fhc_top/logs/asap7/fhc_top/base/5_*.log | tail -6

# Timing ECO on the routed top (flow/common/eco.tcl), as in the lane
# Its edits (flow/fhc_top/eco_edits.tcl) put a repeater half-way on any slow branch from a large
# clock gate to a cluster driver, which the repair leaves alone as a clock net, move a register
# that its cluster driver reaches only by a wire around a macro to a nearer driver of the same
# gate, with FHC_TRUNK_CLOCK_ECO=1 delay each clock's early register groups to within 60 ps of its
# latest (flow/fhc_top/clock_eco.tcl; off by default, run record make signoff, "Trunk clock ECO
# on the route of commit 6daed13"), and read the constraints again so that the port budgets count
# from the register nearest the routed tree's mean arrival, as in sign-off; the repair then meets
# slew, setup and hold on the extracted wires. With 4 ps of hold in hand, eco-4 ended
# at +1.9 ps at FF in sign-off (u_regs table_low into u_ctab1's write data), so the repair keeps
# 8 ps. On the fifth clock attempt (eco-7), whose clock ECO delays early groups, a scan hop in
# u_ctab's answer registers ended at -0.03 ps at FF in sign-off, so with FHC_CLOCK=fifth or
# FHC_TRUNK_CLOCK_ECO=1 it keeps 12 ps.
ifneq ($(filter fifth,$(FHC_CLOCK))$(filter 1,$(FHC_TRUNK_CLOCK_ECO)),)
TOP_ECO_MARGINS := SETUP_SLACK_MARGIN=15 HOLD_SLACK_MARGIN=12 SLEW_MARGIN=25
else
TOP_ECO_MARGINS := SETUP_SLACK_MARGIN=15 HOLD_SLACK_MARGIN=8 SLEW_MARGIN=25
endif
TOP_ECO_INPUTS := flow/common/eco.tcl flow/fhc_top/route.tcl flow/fhc_top/eco_edits.tcl \
	flow/fhc_top/clock_eco.tcl

$(TOP)/5_4_eco.odb: $(TOP)/5_3_fillcell.odb $(TOP_ECO_INPUTS)
	rm -f $@
	$(call orfs,fhc_top) $(TOP_ROUTE_CORES) $(TOP_ECO_MARGINS) run \
		RUN_SCRIPT=$(FHC_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		FHC_ECO_ROUTE_TCL=$(FHC_ROOT)/flow/fhc_top/route.tcl \
		FHC_ECO_EDITS=$(FHC_ROOT)/flow/fhc_top/eco_edits.tcl
	cp $@ $(TOP)/5_route.odb

.PHONY: top-eco
top-eco: $(TOP)/5_4_eco.odb
	@grep -E "^ECO:|^(worst|tns)" $(BUILD)/fhc_top/logs/asap7/fhc_top/base/5_4_eco.log

# The top is finished from its timing ECO unless TOP_ECO=0. Finished from its route (route-6 in
# make signoff), it missed hold by 14.0 ps at FF into u_ctab1's write data and the slew limit on
# 14 pins in sign-off; its ECO on that route (eco-4: 13 branch repeaters, 51 slew buffers and 7
# hold buffers, then the whole top routed again in detail, 43 minutes at 12 threads) ended at
# +7.0 ps of setup and +1.9 ps of hold on its own extraction.
TOP_ECO ?= 1
ifeq ($(TOP_ECO),1)
TOP_FINISH_FROM := $(TOP)/5_4_eco.odb
else
TOP_FINISH_FROM := $(TOP)/5_3_fillcell.odb
endif

$(TOP)/6_final.gds: $(TOP_FINISH_FROM) $(LANE)/6_final.gds
	$(if $(filter 1,$(TOP_ECO)),,$(call orfs,fhc_top) do-5_route)
	$(call orfs,fhc_top) clean_finish
	$(call orfs,fhc_top) $(TOP_GDS_SETTINGS) finish

$(TOP)/6_final.odb: $(TOP)/6_final.gds
	@test -f $@

.PHONY: top-final
top-final: $(TOP)/6_final.gds
	@grep -A12 "report_worst_slack\|report_tns" $(BUILD)/fhc_top/logs/asap7/fhc_top/base/6_report.log | head -30

.PHONY: clean-top
clean-top:
	rm -rf $(BUILD)/fhc_top

# Lane size against its number of port contexts, in build variants of their own
.PHONY: lane-sizes
lane-sizes:
	for ports in 6 8 10; do \
		$(call orfs,fhc_lane) FLOW_VARIANT=ports$$ports 'VERILOG_TOP_PARAMS=LANE_PORTS '$$ports synth || exit 1; \
	done
	@for ports in 6 8 10; do \
		echo "LANE_PORTS $$ports:"; \
		grep -E "Chip area|cells$$" $(BUILD)/fhc_lane/reports/asap7/fhc_lane/ports$$ports/synth_stat.txt | tail -2; \
	done

.PHONY: clean-lane
clean-lane:
	rm -rf $(BUILD)/fhc_lane

# CI: the lane through global placement, its constraints, floorplan and early sign-off, then
# the top's synthesis on views of that placement and its own early sign-off
.PHONY: flow-ci
flow-ci: $(LANE)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-design BLOCK=fhc_lane STAGE=3_3_place_gp MODE=func
	$(MAKE) --no-print-directory check-design BLOCK=fhc_lane STAGE=3_3_place_gp MODE=shift
	python3 scripts/check_floorplan.py fhc_lane $(LANE)/3_3_place_gp.odb
	signoff run signoff/fhc_lane.toml --early $(LANE)/3_3_place_gp.odb
	$(MAKE) --no-print-directory top-synth LANE_VIEW_STAGE=3_3_place_gp
	signoff run signoff/fhc_top.toml --early $(TOP)/1_2_yosys.v

# Checks of the placed top
.PHONY: top-checks
top-checks: $(TOP)/3_place.odb
	$(MAKE) --no-print-directory check-design BLOCK=fhc_top STAGE=3_place MODE=func
	$(MAKE) --no-print-directory check-design BLOCK=fhc_top STAGE=3_place MODE=shift
	python3 scripts/check_floorplan.py fhc_top $(TOP)/3_place.odb
	signoff run signoff/fhc_top.toml --early $(TOP)/3_place.odb

# Constraint, supply and macro checks of one block, stage and mode
.PHONY: check-design
check-design:
	@mkdir -p $(BUILD)/$(BLOCK)/checks
	$(call orfs,$(BLOCK)) run RUN_SCRIPT=$(FHC_ROOT)/flow/common/check_design.tcl \
		RUN_LOG_NAME_STEM=check_$(STAGE)_$(MODE) CORNERS=slow \
		FHC_CHECK_DB=$(BUILD)/$(BLOCK)/results/asap7/$(BLOCK)/base/$(STAGE).odb \
		FHC_CHECK_SDC=$(FHC_ROOT)/constraints/$(BLOCK).$(MODE).sdc \
		FHC_CHECK_DIR=$(BUILD)/$(BLOCK)/checks \
		FHC_GRID_ARGS='$(if $(filter 2_% 3_1% 3_2% 3_3%,$(STAGE)),-floorplanning,)'
	@log=$(BUILD)/$(BLOCK)/logs/asap7/$(BLOCK)/base/check_$(STAGE)_$(MODE).log; \
	grep -q "CHECK PASS" $$log || { echo "CHECK FAIL: see $$log"; exit 1; }; \
	if awk '/Check: reading/{on=1} /Check: constraints read/{on=0} on' $$log | grep -iE "warning|error"; then \
		echo "CHECK FAIL: $(MODE) constraints of $(BLOCK) match nothing or fail to read"; exit 1; \
	fi
	@echo "CHECK PASS: $(BLOCK) $(STAGE) $(MODE) constraints"

# Continuous integration: function checks of both levels beside the lane's flow through
# global placement, then the early sign-off of both levels, the four-state reset check and the
# reset race benches
SIGNOFF_CORES ?= 5

.PHONY: ci function-lane function-top xcheck-rtl races
function-lane:
	signoff run signoff/fhc_lane.toml --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_CORES) --out $(BUILD)/ci/function_lane

function-top:
	signoff run signoff/fhc_top.toml --only lock,design,bench,coverage,mutants \
		-j $(SIGNOFF_CORES) --out $(BUILD)/ci/function_top

xcheck-rtl:
	python3 scripts/xcheck/xcheck.py fhc_lane
	python3 scripts/xcheck/xcheck.py fhc_top

# Reset races: each bench makes one flop take a reset's assertion an edge after the others
races:
	python3 scripts/races/run_races.py --work $(BUILD)/races

ci:
	$(MAKE) --no-print-directory -j3 function-lane function-top flow-ci
	$(MAKE) --no-print-directory xcheck-rtl
	$(MAKE) --no-print-directory races

# Sign-off of both levels, then the project's own checks on the final data
# Each step runs even when one before it fails, and the target fails at the end if any did.
# signoff writes build/signoff/NAME, where the flat timing and clock-tree scripts read its final
# netlists and extracted parasitics.
SIGNOFF_JOBS ?= 8
TOP_SIGNOFF_JOBS ?= 12

.PHONY: signoff signoff-lane signoff-top targets targets-layout targets-signoff
signoff-lane: $(LANE)/6_final.gds
	signoff run signoff/fhc_lane.toml -j $(SIGNOFF_JOBS)

signoff-top: $(TOP)/6_final.gds
	signoff run signoff/fhc_top.toml -j $(TOP_SIGNOFF_JOBS)

# The own scripts in two parts: those that read only the final databases and the views, and
# those that read sign-off's reports and extracted parasitics (clock tree, IR split).
targets:
	@failed=0; \
	$(MAKE) --no-print-directory targets-layout || failed=1; \
	$(MAKE) --no-print-directory targets-signoff || failed=1; \
	exit $$failed

targets-layout:
	@failed=0; \
	python3 scripts/check_floorplan.py fhc_lane $(LANE)/6_final.odb || failed=1; \
	python3 scripts/check_floorplan.py fhc_top $(TOP)/6_final.odb || failed=1; \
	python3 scripts/scan_sim/scan_sim.py fhc_lane --database $(LANE)/6_final.odb || failed=1; \
	python3 scripts/scan_sim/scan_sim.py fhc_top --database $(TOP)/6_final.odb \
		--lane-database $(LANE)/6_final.odb || failed=1; \
	$(MAKE) --no-print-directory handoff || failed=1; \
	python3 scripts/targets/flat_timing.py --handoff $(HANDOFF) || failed=1; \
	python3 scripts/targets/cell_budgets.py --stage 6_final || failed=1; \
	exit $$failed

targets-signoff:
	@failed=0; \
	python3 scripts/targets/clock_tree.py --stage final || failed=1; \
	python3 scripts/targets/ir_split.py || failed=1; \
	exit $$failed

# The least core_clk arrivals that the kit allows at the farthest registers, from the final
# databases and the kit's SS Liberty (runs/clock_floor.rst); FLOOR_ARGS names other databases,
# such as --top-db and --lane-db of a signed-off build.
.PHONY: clock-floor
clock-floor:
	python3 scripts/targets/clock_floor.py $(FLOOR_ARGS)

# The lane's sign-off runs beside the top's flow, which needs only the lane's views: the two
# take 12 threads (8 and 4) until the top's detailed route, and the lane's run ends first. The
# top's sign-off (12 jobs) then runs beside the own scripts that read no sign-off report (one to
# two threads), and the two scripts that read its reports run last. The target prints its time
# in minutes.
signoff:
	@start=$$(date +%s); \
	stamp() { echo "make signoff: $$1 at $$(date -u +%H:%M) UTC, $$(( ($$(date +%s) - start) / 60 )) minutes in"; }; \
	stamp "lane flow started"; \
	$(MAKE) --no-print-directory lane-final || exit 1; \
	stamp "lane views started"; \
	$(MAKE) --no-print-directory lane-abstract LANE_VIEW_STAGE=6_final || exit 1; \
	mkdir -p $(BUILD); \
	failed=0; \
	stamp "lane sign-off and top flow started"; \
	$(MAKE) --no-print-directory signoff-lane > $(BUILD)/signoff_lane.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory top-final || failed=1; \
	stamp "top flow ended"; \
	$(MAKE) --no-print-directory reference-registers || failed=1; \
	wait $$lane || failed=1; \
	tail -5 $(BUILD)/signoff_lane.log; \
	stamp "top sign-off and layout targets started"; \
	$(MAKE) --no-print-directory signoff-top > $(BUILD)/signoff_top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory targets-layout || failed=1; \
	stamp "layout targets ended"; \
	wait $$top || failed=1; \
	tail -5 $(BUILD)/signoff_top.log; \
	stamp "sign-off targets started"; \
	$(MAKE) --no-print-directory targets-signoff || failed=1; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	exit $$failed

# Reference registers of the top's budgets, written into both modes' constraints from the final
# layout and the lane's views
.PHONY: reference-registers
reference-registers: $(TOP)/6_final.odb $(LANE)/fhc_lane_slow.lib
	python3 scripts/handoff/reference_points.py --registers --top-db $(TOP)/6_final.odb \
		--lane-views $(LANE) --work $(BUILD)/reference_registers

# Hand-off views of both levels, from their final databases
# Each level gets its GDS, abstract, netlists, per-mode constraints, and parasitics and a timing
# model at SS, TT and FF, each corner in an openroad session of its own. The top's views are
# written on the lane's. Its constraints stand alone, with the mean clock arrival of each corner
# that scripts/handoff/reference_points.py measures on the final layout in place of sign-off's
# reference points, and fhc_corner selects the corner. The hold-buffer report of each level goes
# with its views. Point HANDOFF_LANE and HANDOFF_TOP (and the log folders) at another build's
# results to hand that one off.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LANE ?= $(LANE)
HANDOFF_TOP ?= $(TOP)
HANDOFF_LANE_LOGS ?= $(BUILD)/fhc_lane/logs/asap7/fhc_lane/base
HANDOFF_TOP_LOGS ?= $(BUILD)/fhc_top/logs/asap7/fhc_top/base
HANDOFF_CORES := NUM_CORES=2
PYTHON_EXE ?= python3

handoff_views = for corner in slow typ fast; do \
		$(call orfs,$(1)) $(HANDOFF_CORES) $(3) run RUN_SCRIPT=$(FHC_ROOT)/flow/common/handoff.tcl \
			RUN_LOG_NAME_STEM=handoff_$$corner CORNERS=$$corner FHC_HANDOFF_DB=$(2)/6_final.odb \
			FHC_HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).func.sdc FHC_HANDOFF_DIR=$(HANDOFF)/$(1) || exit 1; \
	done

.PHONY: handoff
handoff:
	@for file in $(HANDOFF_LANE)/6_final.odb $(HANDOFF_LANE)/6_final.gds $(HANDOFF_TOP)/6_final.odb \
		$(HANDOFF_TOP)/6_final.gds $(HANDOFF_TOP)/6_final.spef; do \
		test -f $$file || { echo "HANDOFF FAIL: missing $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/fhc_lane $(HANDOFF)/fhc_top $(HANDOFF_WORK)
	cp constraints/fhc_lane.func.sdc constraints/fhc_lane.shift.sdc $(HANDOFF)/fhc_lane/
	$(call handoff_views,fhc_lane,$(HANDOFF_LANE))
	python3 scripts/handoff/reference_points.py --top-db $(HANDOFF_TOP)/6_final.odb \
		--lane-views $(HANDOFF)/fhc_lane --work $(HANDOFF_WORK)/reference_points \
		--write $(HANDOFF)/fhc_top
	$(call handoff_views,fhc_top,$(HANDOFF_TOP),FHC_LANE_VIEWS=$(HANDOFF)/fhc_lane)
	$(PYTHON_EXE) scripts/handoff/gds.py --lane $(HANDOFF_LANE)/6_final.gds --top $(HANDOFF_TOP)/6_final.gds \
		--out $(HANDOFF)
	python3 scripts/targets/hold_buffers.py --lane-results $(HANDOFF_LANE) --top-results $(HANDOFF_TOP) \
		--lane-logs $(HANDOFF_LANE_LOGS) --top-logs $(HANDOFF_TOP_LOGS) --work $(HANDOFF_WORK)/hold_buffers \
		--out $(HANDOFF)
	python3 scripts/handoff/check_views.py $(HANDOFF)
	$(MAKE) --no-print-directory handoff-shell

# The top's abstract and timing models read back by a shell that instantiates the top as a
# macro, one openroad session a corner. Point HANDOFF at another build's hand-off folder to
# check that one.
.PHONY: handoff-shell
handoff-shell:
	python3 scripts/handoff/shell_check.py $(HANDOFF) --work $(HANDOFF_WORK)/shell

# Bench run alone: core resets swept across a TABLE_HI write and a read of its row
# It passes on the current RTL and is one of the bench's runs in designs/fhc_top.json, whose
# every run must pass for coverage and mutants to be measured.
PROBE := $(BUILD)/probe_apb_reset
TOP_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/fhc_top.json'))['files']))")

.PHONY: probe-apb-reset
probe-apb-reset:
	@mkdir -p $(PROBE)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(PROBE)/obj --cc --main --exe \
		--top-module fhc_top_tb -o bench --x-initial unique --x-assign unique -Itb/top -j 4 --build \
		tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $(TOP_SOURCES) tb/top/fhc_top_tb.sv \
		> $(PROBE)/build.log 2>&1 || { tail -20 $(PROBE)/build.log; exit 1; }
	$(PROBE)/obj/bench +verilator+seed+1 +test=apb_reset +period_ns=0.94118 > $(PROBE)/run.log 2>&1; \
	grep "BENCH" $(PROBE)/run.log | head -3; \
	if grep -q "BENCH FAIL" $(PROBE)/run.log || ! grep -qx "BENCH PASS" $(PROBE)/run.log; then \
		echo "PROBE FAIL: apb_reset"; exit 1; fi
	@echo "PROBE PASS: apb_reset"
