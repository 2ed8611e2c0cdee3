# Slew ECO by threshold-voltage flavor, on the finished block
#
# Reads 6_final.odb with the final report's extraction (6_final.spef) and the loaded corners'
# Liberty. Detailed routing can leave a pin over the kit's slew limit (0.32 ns at SS) where the
# repair after global routing, on estimated wires, saw it inside its margin (run record
# *make signoff*, "Lane slew fix on the run of 548f2a9"). The next faster flavor of the driving cell (R to L, L to SL) has the same footprint
# and pins, so the swap needs no placement or routing. The stage lists every load pin off the
# clock network whose slew over the loaded corners lies within FHC_FLAVOR_SLEW_MARGIN percent
# of FHC_FLAVOR_SLEW_LIMIT (ps), and swaps each such pin's driver once. When it swapped a cell it
# writes the block as 6_flavor.odb, from which the final report and the GDS are made again; it
# writes nothing when no pin is listed. It stops the flow when a listed pin has no faster flavor
# of the same width, when a pin is still over the limit after the swap, or when the swaps make
# the worst setup or hold slack negative where it was not.
#
# The database is not extracted here: extraction rewrites the routed wires' encoding, and a
# final report written after it left 13 wires out of the GDS (sign-off's lvs, same record).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

proc fhc_flavor_faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base flavor]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $flavor]
  if {$next eq ""} {
    return ""
  }
  set faster [[ord::get_db] findMaster "$base$next"]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]
      || [$faster getHeight] != [$master getHeight]} {
    return ""
  }
  set lib_cells [get_lib_cells */[$faster getName]]
  if {[llength $lib_cells] == 0 || [get_property [lindex $lib_cells 0] dont_use]} {
    return ""
  }
  return [$faster getName]
}

proc fhc_flavor_listed {threshold} {
  set listed {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $threshold} {
      lappend listed [list [get_full_name $pin] $slew]
    }
  }
  return $listed
}

proc fhc_flavor_eco {} {
  foreach name {FHC_FLAVOR_SLEW_LIMIT FHC_FLAVOR_SLEW_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "flavor ECO: $name is not set"
    }
  }
  set limit $::env(FHC_FLAVOR_SLEW_LIMIT)
  set threshold [expr {$limit * (1.0 - $::env(FHC_FLAVOR_SLEW_MARGIN) / 100.0)}]

  set setup_before [sta::worst_slack_cmd max]
  set hold_before [sta::worst_slack_cmd min]
  set listed [fhc_flavor_listed $threshold]
  puts "flavor ECO: [llength $listed] load pins over [format %.1f $threshold] ps"

  set swapped {}
  foreach entry $listed {
    lassign $entry pin_name slew
    set pin [get_pins $pin_name]
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      error "flavor ECO: $pin_name ([format %.1f $slew] ps) has [llength $drivers] driver pins"
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set cell_name [get_full_name $cell]
    if {[dict exists $swapped $cell_name]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set faster [fhc_flavor_faster $master]
    if {$faster eq ""} {
      error "flavor ECO: $pin_name ([format %.1f $slew] ps): driver $cell_name\
        ([$master getName]) has no faster flavor of its footprint"
    }
    replace_cell $cell $faster
    dict set swapped $cell_name [list [$master getName] $faster]
    puts "flavor ECO: $cell_name [$master getName] -> $faster for $pin_name\
      ([format %.1f $slew] ps)"
  }

  set still {}
  foreach entry $listed {
    set pin [get_pins [lindex $entry 0]]
    set slew [get_property $pin slew_max]
    puts "flavor ECO: [lindex $entry 0] [format %.1f [lindex $entry 1]] -> [format %.1f $slew] ps"
    if {$slew > $limit} {
      lappend still [lindex $entry 0]
    }
  }
  set setup_after [sta::worst_slack_cmd max]
  set hold_after [sta::worst_slack_cmd min]
  puts [format "flavor ECO: %d cells swapped; worst setup %.2f -> %.2f ps, worst hold %.2f -> %.2f ps" \
    [dict size $swapped] [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] \
    [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
  if {[llength $still] > 0} {
    error "flavor ECO: [llength $still] pins still over $limit ps: [lrange $still 0 4]"
  }
  if {($setup_after < 0 && $setup_after < $setup_before)
      || ($hold_after < 0 && $hold_after < $hold_before)} {
    error "flavor ECO: the swaps made a slack negative"
  }
  set out $::env(RESULTS_DIR)/6_flavor.odb
  file delete $out
  if {[dict size $swapped] > 0} {
    write_db $out
    puts "flavor ECO: wrote $out"
  }
}

fhc_flavor_eco
