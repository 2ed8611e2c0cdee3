# Worst paths by clock and by unit

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FHC_STAGE).odb

# Judge the functional mode with the sign-off constraints
# Once the tree is built, the top's port budgets count from each clock's mean arrival at its
# registers, as sign-off counts them; before, its reports showed -457 ps on scan_out that sign-off
# does not see.
if {[regexp {^[4-6]_} $::env(FHC_STAGE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FHC_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[regexp {^[4-6]_} $::env(FHC_STAGE)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report [open $::env(FHC_REPORT) w]
puts $report "Timing of $::env(DESIGN_NAME) at $::env(FHC_STAGE), corners $::env(CORNERS), functional mode"

# Sum setup slack by capturing clock
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
set worst {}
set total {}
set failing {}
set units {}
# Name the units that a path passes through, in order
proc units_along {path_end} {
  set units {}
  foreach point [get_property $path_end points] {
    set unit [lindex [split [get_full_name [get_property $point pin]] /] 0]
    # Buffers that the flow adds at the top of the hierarchy belong to no unit
    if {[regexp {^(place|input|output|rebuffer|split|clone|hold|wire)[0-9]+$} $unit]} {
      continue
    }
    if {[lindex $units end] ne $unit} {
      lappend units $unit
    }
  }
  return [join $units " -> "]
}

# Units are listed for every endpoint within this margin, so that near misses show too
set margin 100.0
set skipped 0
foreach path_end $ends {
  if {[catch {
    set clock [get_property $path_end endpoint_clock]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "max_delay" : [get_name $clock]}]
    set slack [get_property $path_end slack]
    set from [lindex [split [get_full_name [get_property $path_end startpoint]] /] 0]
    set to [lindex [split [get_full_name [get_property $path_end endpoint]] /] 0]
  }]} {
    incr skipped
    continue
  }
  if {![string is double -strict $slack]} {
    continue
  }
  if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
    dict set worst $clock $slack
  }
  if {$slack < 0} {
    dict incr failing $clock
    dict set total $clock [expr {[dict exists $total $clock] ? [dict get $total $clock] + $slack : $slack}]
  }
  if {$slack < $margin} {
    set key [units_along $path_end]
    if {![dict exists $units $key]} {
      dict set units $key [list $slack 0]
    }
    lassign [dict get $units $key] unit_worst unit_count
    dict set units $key [list [expr {min($unit_worst, $slack)}] [expr {$unit_count + 1}]]
  }
}
puts $report "[llength $ends] endpoints read, $skipped without a start or end point (gating and similar checks)"

puts $report "\nclock                 WNS (ps)    TNS (ps)   failing endpoints"
dict for {clock slack} $worst {
  set tns [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0}]
  set count [expr {[dict exists $failing $clock] ? [dict get $failing $clock] : 0}]
  puts $report [format "%-20s %10.1f %11.1f %10d" $clock $slack $tns $count]
}

puts $report "\nsetup endpoints within $margin ps by the units that their worst path passes through"
puts $report "worst (ps)  count  units"
set rows {}
dict for {key value} $units {
  lappend rows [list {*}$value $key]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack count key
  puts $report [format "%10.1f %6d  %s" $slack $count $key]
}
close $report

# Append each clock's worst path in full
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -fields {slew cap fanout} -digits 1 >> $::env(FHC_REPORT)
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FHC_REPORT)
puts "Timing report written to $::env(FHC_REPORT)"

# Count cells by threshold voltage
set flavours {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    continue
  }
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  dict incr flavours $flavour
  incr cells
}
set report [open $::env(FHC_REPORT) a]
puts $report "\nstandard cells by threshold voltage (taps left out)"
dict for {flavour count} $flavours {
  puts $report [format "%-3s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / max(1, $cells)}]]
}
close $report
