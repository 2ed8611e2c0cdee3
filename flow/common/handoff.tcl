# Hand-off views of one level at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FHC_HANDOFF_DB)
set name $::env(DESIGN_NAME)
set corner [lindex $::env(CORNERS) 0]
set out $::env(FHC_HANDOFF_DIR)
file mkdir $out
puts "Handoff: $name at $corner from $::env(FHC_HANDOFF_DB)"

# Extract the routed wires with the platform's rules
# ASAP7 has one set of rules, so every corner's file holds the same parasitics. The via
# resistances come from the platform's setRC.tcl, as in the flow's final report.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $out/${name}_$corner.spef
write_spef $spef
puts "Handoff: wrote [file tail $spef]"

# Read the functional constraints without the port drivers, at the corner's reference points
# write_timing_model would count a clock port's driving cell into every arc, which hides hold
# at the level above.
set handle [open $::env(FHC_HANDOFF_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
if {[llength $kept] == [llength $lines]} {
  error "$::env(FHC_HANDOFF_SDC) has no set_driving_cell to leave out"
}
set view_sdc $out/views_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle
set fhc_corner [dict get {slow SS typ TT fast FF} $corner]
read_sdc $view_sdc
file delete $view_sdc

# Time the routed wires on the built tree
read_spef $spef
set_propagated_clock [all_clocks]

# Write the corner's timing model
set_clock_latency -source 0 [all_clocks]
set view $out/${name}_$corner.lib
write_timing_model -scene $corner $view

# Give the clock-tree paths the lanes' own clock latency
# write_timing_model writes only the delay up to a block's clock pin (flow/common/clock_tree_paths.tcl).
source $::env(FHC_ROOT)/flow/common/clock_tree_paths.tcl
fhc_fix_clock_tree_paths $view

# Drop the supply pins from the timing model
# write_timing_model lists VDD and VSS as plain inputs, which synthesis and the timer above
# would take for unconnected signal pins. The abstract carries them as supplies.
set handle [open $view]
set text [read $handle]
close $handle
set count 0
foreach supply {VDD VSS} {
  incr count [regsub "\n\\s*pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text "" text]
}
if {$count != 2} {
  error "found $count of the two supply pins in $view"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle
puts "Handoff: wrote [file tail $view]"

# Write the abstract and the netlists once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  set physical [find_physical_only_masters]
  write_verilog -remove_cells $physical $out/$name.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/$name.pg.v
  puts "Handoff: wrote $name.lef, $name.v and $name.pg.v"
}
