# Timing ECO on the routed, filled database
#
# Reads 5_3_fillcell.odb, extracts its routed wires for every corner, repairs slew, setup and
# hold on the extracted parasitics, legalizes only the new and resized cells, routes the nets
# whose pins changed or whose cells moved again globally, and then routes the whole block again
# in detail along the global routes, the unchanged nets' among them. It fills again and writes
# 5_4_eco.odb. The Makefile copies it to 5_route.odb, from which the flow's finishing steps (fill,
# report, GDS) run as before.
#
# The detailed router does not keep the wires already in the database: it assigns tracks to
# every net again and then meets the kept wires as shorts. With only the touched nets' wires
# taken up, the lane's first round reported 1,203,954 violations at 30% and 27 GB, and was
# stopped. So every signal wire is taken up before the detailed route.
#
# FHC_ECO_ROUTE_TCL names the level's global-routing hook (layers, derates and repair
# settings), FHC_ECO_EDITS optional edits of the level made ahead of the repair, and
# FHC_ECO_REPAIR=slew limits the repair to slew.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires and read them for every corner
# Nets that the repair creates or changes get the placement estimate, set up first; every other
# net keeps its extracted wires.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc fhc_eco_report {when} {
  puts "ECO: timing $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
fhc_eco_report "on the extracted wires before the repair"

# Note every net's pins and every cell's master, place and status
proc fhc_eco_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [list $nets $cells]
}

# The level's routing settings, then the repair on the extracted wires
source $::env(FHC_ECO_ROUTE_TCL)
remove_fillers
lassign [fhc_eco_snapshot] nets_before cells_before
global_route -start_incremental
if {[info exists ::env(FHC_ECO_EDITS)] && $::env(FHC_ECO_EDITS) ne ""} {
  source $::env(FHC_ECO_EDITS)
}
# FHC_ECO_REPAIR=slew repairs only the slew on the extracted wires, for a level whose timing
# already holds on them
if {[info exists ::env(FHC_ECO_REPAIR)] && $::env(FHC_ECO_REPAIR) eq "slew"} {
  repair_design_helper
} else {
  repair_design_helper
  repair_timing_helper -setup
  # Setup repair resizes cells, whose nets then take the estimate: repair their slew again
  repair_design_helper
  repair_timing_helper -hold
}

# Legalize only new and resized cells
# Every cell that the repair left as it was is locked, so that the legalizer moves none of the
# routed cells around a new one; each gets its own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  set master [lindex [dict get $cells_before $name] 0]
  if {[[$inst getMaster] getName] eq $master && [$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take up the wires of every net whose pins changed or whose cells moved or changed
lassign [fhc_eco_snapshot] nets_after cells_after
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set changed_cells 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 0 3] ne [lrange $cell 0 3]} {
    incr changed_cells
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
puts "ECO: $changed_cells cells new, resized or moved; [dict size $touched] nets touched"
global_route -end_incremental -allow_congestion

# Take up every signal wire; the global routes stay as the detailed router's guides
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: $destroyed signal wires taken up for the detailed route"

# Route the block in detail with the flow's settings
set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1 {*}$drt_args

# Stop on any routing violation or open net left
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
if {$markers > 0 || ![design_is_routed]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
  error "ECO: detailed routing left $markers violations (see $drc_report) or open nets"
}

# Fill again and write the database
# Written ahead of the extraction below, which drops the router's patches from the wires (as
# sign-off's routing check notes): the ECO databases written after it (lane eco-2, top eco-1)
# failed sign-off's routing rules (30,724 M2 minimum-area markers at the top) and left 16 and 19
# wires out of the GDS.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "ECO: wrote 5_4_eco.odb"

# Timing on the wires as routed now, for the log
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_after.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
fhc_eco_report "on the extracted wires after the ECO"
