# Repeated clock wires and clock leaves of the kit at SS, on the placement estimate
#
# Builds small netlists in an empty OpenROAD session, places them along straight lines and reads
# their clock arrivals with estimate_parasitics -placement, the estimate that the clock-tree stage
# is judged on. Every net is estimated on one layer at a time (set_wire_rc -clock and -signal
# -layer), taken from the platform's setRC.tcl. Run by scripts/targets/clock_floor.py.
#
# Environment:
#   FLOOR_MODE     sweep or leaf
#   FLOOR_LEFS     tech LEF, then cell LEFs, space separated
#   FLOOR_LIBS     Liberty files, space separated
#   FLOOR_RC       the platform's setRC.tcl
#   FLOOR_WORK     folder for the generated netlist
#   FLOOR_OUT      results, one tab-separated row per figure
#   FLOOR_LAYERS   layers to estimate on, e.g. "M5 M6 M7"
#   FLOOR_PORT_CELL  the ports' driving cell, as the constraints set it
# sweep:
#   FLOOR_CELLS    repeater base names (BUFx24, INVx13, ...); every threshold flavour of each
#                  that the libraries hold is swept
#   FLOOR_SPACINGS repeater spacings in um
#   FLOOR_STAGES   stages per chain (even); the middle ones are measured
# leaf (each of the three groups is optional, at least one is needed):
#   FLOOR_FEEDS    per layer "layer cell spacing": the repeated wire that feeds the leaves and taps
#                  on that layer (four stages, so the driver sees the wire's own slew)
#   FLOOR_FLOP     the register whose clock pins load the leaves
#   FLOOR_LEAF_DRIVERS, FLOOR_LEAF_COUNTS, FLOOR_LEAF_SPANS  leaf drivers, register counts and
#                  spans (width plus height of a square cluster around the driver, in um)
#   FLOOR_TAP      "tap gates span gate count span": a tap buffer driving clock gates over a
#                  span, the farthest of which drives registers over a span
#   FLOOR_ROOT     distance in um from the port to the root repeater
#   FLOOR_PATHS    "label layer start length root cell spacing driver count span" per path: a
#                  whole clock path from the port (start port) or from a pin that a repeated wire
#                  of the same cell reaches (start pin), over a Manhattan length: the root, then
#                  repeaters of cell evenly spaced at no more than spacing, then a leaf driver and
#                  its registers (driver "pin" ends on a repeater input instead)
#
# Arrivals are the rising core_clk edge's, and slews the worse of rise and fall. Any missing
# cell, layer, pin or arrival stops the session with an "Error:" line and exit status 1.

proc fail {message} {
  puts "Error: repeater_study: $message"
  exit 1
}

proc optional {name} {
  if {![info exists ::env($name)]} {
    return ""
  }
  return [string trim $::env($name)]
}

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set mode [need FLOOR_MODE]
if {$mode ni {sweep leaf}} {
  fail "FLOOR_MODE is $mode, not sweep or leaf"
}
set out_path [need FLOOR_OUT]
set work [need FLOOR_WORK]
file mkdir $work

# Kit views
foreach lef [need FLOOR_LEFS] {
  if {![file exists $lef]} {
    fail "no LEF file $lef"
  }
  read_lef $lef
}
foreach lib [need FLOOR_LIBS] {
  if {![file exists $lib]} {
    fail "no Liberty file $lib"
  }
  read_liberty $lib
}
set tech [ord::get_db_tech]
set layers [need FLOOR_LAYERS]
foreach layer $layers {
  set found [$tech findLayer $layer]
  if {$found eq "NULL" || [$found getType] ne "ROUTING"} {
    fail "the tech LEF has no routing layer $layer"
  }
}

# A cell of the libraries with a LEF view, by its full name
proc lib_cell {name} {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    fail "no cell $name in the Liberty files"
  }
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    fail "no cell $name in the LEF files"
  }
  return [lindex $cells 0]
}

# The pin of a cell with a role: in, out, clock (a gate's or register's clock input)
proc cell_pin {name role} {
  set cell [lib_cell $name]
  set found {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    switch $role {
      in {
        if {$direction eq "input" && ![get_property $pin is_clock]} { lappend found [get_name $pin] }
      }
      out {
        if {$direction eq "output"} { lappend found [get_name $pin] }
      }
      clock {
        if {$direction eq "input" && [get_property $pin is_clock]} { lappend found [get_name $pin] }
      }
    }
  }
  if {[llength $found] != 1} {
    fail "$name has [llength $found] $role pins ($found)"
  }
  return [lindex $found 0]
}

# The input pin that carries the clock through a cell: a buffer's or inverter's input, a gate's
# clock
proc through_pin {name} {
  set cell [lib_cell $name]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return [cell_pin $name in]
  }
  return [cell_pin $name clock]
}

proc inverting {name} {
  return [get_property [lib_cell $name] is_inverter]
}

# The netlist under construction: instances with their place and pin nets, ports with theirs
set ::insts {}
set ::ports {}
set ::nets {}

proc add_port {name x y} {
  dict set ::ports $name [list $x $y]
  return $name
}

# Add an instance at a point (um) whose clock input is on net input; return its output net
proc add_stage {name cell x y input {output ""}} {
  if {$output eq ""} {
    set output ${name}_o
  }
  set pins [list [through_pin $cell] $input [cell_pin $cell out] $output]
  dict set ::insts $name [list $cell $x $y $pins]
  return $output
}

# Add a register whose clock pin is on net input
proc add_register {name cell x y input} {
  dict set ::insts $name [list $cell $x $y [list [cell_pin $cell clock] $input]]
}

# Write the netlist, read it, and place every instance and port
proc build {top} {
  set path [file join $::work $top.v]
  set handle [open $path w]
  puts $handle "module $top ([join [dict keys $::ports] {, }]);"
  foreach port [dict keys $::ports] {
    puts $handle "  input $port;"
  }
  set wires {}
  dict for {name item} $::insts {
    foreach {pin net} [lindex $item 3] {
      if {![dict exists $::ports $net]} {
        dict set wires $net 1
      }
    }
  }
  foreach net [dict keys $wires] {
    puts $handle "  wire $net;"
  }
  dict for {name item} $::insts {
    set connections [lmap {pin net} [lindex $item 3] {string cat ".$pin" "($net)"}]
    puts $handle "  [lindex $item 0] $name ([join $connections {, }]);"
  }
  puts $handle "endmodule"
  close $handle
  read_verilog $path
  link_design $top

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xmax 0.0
  set ymax 0.0
  dict for {name item} $::insts {
    lassign $item cell x y
    set inst [$block findInst $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set xmax [expr {max($xmax, $x)}]
    set ymax [expr {max($ymax, $y)}]
  }
  set layer [[ord::get_db_tech] findLayer M5]
  dict for {name point} $::ports {
    lassign $point x y
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin $layer $px $py [expr {$px + 24}] [expr {$py + 24}]
    $bpin setPlacementStatus PLACED
  }
  $block setDieArea [odb::new_Rect 0 0 [expr {round(($xmax + 50) * $dbu)}] [expr {round(($ymax + 50) * $dbu)}]]

  # One clock from every port, driven as the constraints drive it
  create_clock -name core_clk -period 941.18 [get_ports *]
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell [need FLOOR_PORT_CELL] -pin [cell_pin [need FLOOR_PORT_CELL] out] [get_ports *]
  source [need FLOOR_RC]
}

# Estimate every wire on one layer, whose resistance and capacitance setRC.tcl must give
# The estimator keeps them in ohm/m and F/m; they are written out in ohm/um and fF/um.
proc estimate_on {layer} {
  if {[catch {set_wire_rc -clock -layer $layer; set_wire_rc -signal -layer $layer} message]} {
    fail "no wire RC for layer $layer: $message"
  }
  set scene [sta::cmd_scene]
  set r [expr {[est::wire_clk_resistance $scene] * 1e-6}]
  set c [expr {[est::wire_clk_capacitance $scene] * 1e9}]
  if {$r <= 0 || $c <= 0 || [est::wire_signal_resistance $scene] <= 0 || [est::wire_signal_capacitance $scene] <= 0} {
    fail "layer $layer has no wire resistance or capacitance in [need FLOOR_RC]"
  }
  puts [format "repeater_study: %s estimated at %.2f ohm/um and %.4f fF/um" $layer $r $c]
  puts $::rc_out [format "%s\t%.4f\t%.5f" $layer $r $c]
  estimate_parasitics -placement
}

# Rising core_clk arrival at a pin, in ps
proc arrival {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "no pin $name"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no arrival at $name ($value)"
  }
  return $value
}

# Worst transition at a pin, rise or fall, in ps
proc slew {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "no pin $name"
  }
  set worst 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {![string is double -strict $value] || $value <= 0 || $value > 1e6} {
      fail "no slew at $name ($value)"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

set out [open $out_path w]
set rc_out [open $out_path.rc w]
proc row {args} {
  puts $::out [join $args "\t"]
}

# Points on a grid over a square of span S (width plus height) centred on a point, the four
# corners first, so that the first point stands S/2 from the centre
proc grid_points {count span cx cy} {
  set side [expr {$span / 2.0}]
  set columns [expr {max(2, int(ceil(sqrt($count))))}]
  set rows [expr {max(2, int(ceil(double($count) / $columns)))}]
  set points {}
  for {set r 0} {$r < $rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
      set corner [expr {($r == 0 || $r == $rows - 1) && ($c == 0 || $c == $columns - 1) ? 0 : 1}]
      lappend points [list $corner [expr {$cx - $side / 2 + $side * $c / ($columns - 1)}] \
                                   [expr {$cy - $side / 2 + $side * $r / ($rows - 1)}]]
    }
  }
  return [lmap point [lrange [lsort -integer -index 0 $points] 0 [expr {$count - 1}]] {lrange $point 1 2}]
}

# Registers over a square cluster of span S around a point, their clock pins on net input
proc add_cluster {prefix flop count span cx cy input} {
  set names {}
  set index 0
  foreach point [grid_points $count $span $cx $cy] {
    add_register ${prefix}_f$index $flop {*}$point $input
    lappend names ${prefix}_f$index
    incr index
  }
  return $names
}

# Latest arrival and worst slew over the clock pins of some registers
proc cluster_arrival {names flop} {
  set pin [cell_pin $flop clock]
  set latest -1e9
  set worst 0.0
  foreach name $names {
    set latest [expr {max($latest, [arrival $name/$pin])}]
    set worst [expr {max($worst, [slew $name/$pin])}]
  }
  return [list $latest $worst]
}

if {$mode eq "sweep"} {
  # Chains of every flavour of each repeater at each spacing, one row apart
  set stages [need FLOOR_STAGES]
  if {$stages < 10 || $stages % 2} {
    fail "FLOOR_STAGES must be even and at least 10, not $stages"
  }
  set first 4
  set last [expr {$stages - 2}]
  set chains {}
  set y 5.0
  foreach base [need FLOOR_CELLS] {
    set flavours [lsort [lmap cell [get_lib_cells -quiet */${base}_ASAP7_75t_*] {get_name $cell}]]
    if {[llength $flavours] == 0} {
      fail "no cell ${base}_ASAP7_75t_* in the Liberty files"
    }
    foreach cell $flavours {
      lib_cell $cell
      foreach spacing [need FLOOR_SPACINGS] {
        set id [llength $chains]
        set net [add_port c${id}_in 5.0 $y]
        for {set stage 0} {$stage < $stages} {incr stage} {
          set net [add_stage c${id}_s$stage $cell [expr {10.0 + $stage * $spacing}] $y $net]
        }
        lappend chains [list $id $base $cell $spacing]
        set y [expr {$y + 3.0}]
      }
    }
  }
  build floor_sweep
  puts "repeater_study: [llength $chains] chains of $stages stages"

  row layer base cell inverting spacing_um stage_ps ps_per_100um wire_end_slew_ps driver_slew_ps drift_ps
  foreach layer $layers {
    estimate_on $layer
    foreach chain $chains {
      lassign $chain id base cell spacing
      set pin [through_pin $cell]
      set middle [expr {($first + $last) / 2}]
      set t_first [arrival c${id}_s$first/$pin]
      set t_middle [arrival c${id}_s$middle/$pin]
      set t_last [arrival c${id}_s$last/$pin]
      set stage [expr {($t_last - $t_first) / ($last - $first)}]
      # Steady state: the two halves of the measured stages take the same time
      set drift [expr {($t_last - $t_middle) - ($t_middle - $t_first)}]
      set end_slew [slew c${id}_s$last/$pin]
      set driver_slew [slew c${id}_s[expr {$last - 1}]/[cell_pin $cell out]]
      row $layer $base $cell [inverting $cell] $spacing [format %.2f $stage] [format %.2f [expr {100.0 * $stage / $spacing}]] \
          [format %.1f $end_slew] [format %.1f $driver_slew] [format %.2f $drift]
    }
  }
  close $out
  close $rc_out
  puts "repeater_study: sweep written to $out_path"
  exit 0
}

# Leaf mode: every structure is tagged with the layer that it is read on
set flop [need FLOOR_FLOP]
lib_cell $flop
set structures {}
set y 50.0
set feeds {}
foreach {layer cell spacing} [optional FLOOR_FEEDS] {
  if {$layer ni $layers} {
    fail "feed layer $layer is not among FLOOR_LAYERS"
  }
  lib_cell $cell
  dict set feeds $layer [list $cell $spacing]
}

# A feed: a port and four repeaters at the layer's spacing; returns the net at the last one's
# output and the point where the next stage goes
proc add_feed {prefix layer y} {
  lassign [dict get $::feeds $layer] cell spacing
  set net [add_port ${prefix}_in 5.0 $y]
  for {set stage 0} {$stage < 4} {incr stage} {
    set net [add_stage ${prefix}_feed$stage $cell [expr {10.0 + $stage * $spacing}] $y $net]
  }
  return [list $net [expr {10.0 + 4 * $spacing}]]
}

foreach layer [dict keys $feeds] {
  # Leaves: a driver fed from a repeated wire, driving registers over a span around it
  foreach driver [optional FLOOR_LEAF_DRIVERS] {
    lib_cell $driver
    foreach count [need FLOOR_LEAF_COUNTS] {
      foreach span [need FLOOR_LEAF_SPANS] {
        set id [llength $structures]
        lassign [add_feed s$id $layer $y] net x
        set gclk [add_stage s${id}_drv $driver $x $y $net]
        set names [add_cluster s$id $flop $count $span $x $y $gclk]
        lappend structures [list leaf $layer $id $driver $count $span $names]
        set y [expr {$y + $span / 2.0 + 10.0}]
      }
    }
  }

  # Tap: a buffer driving clock gates over a span, the farthest gate driving registers
  if {[optional FLOOR_TAP] eq ""} {
    continue
  }
  lassign [optional FLOOR_TAP] tap gates gate_span gate count span
  lib_cell $tap
  lib_cell $gate
  set id [llength $structures]
  lassign [add_feed s$id $layer $y] net x
  set cy $y
  set tap_net [add_stage s${id}_tap $tap $x $cy $net]
  set gate_names {}
  set index 0
  foreach point [grid_points $gates $gate_span $x $cy] {
    set gclk [add_stage s${id}_g$index $gate {*}$point $tap_net]
    lappend gate_names s${id}_g$index
    incr index
  }
  # The first gate stands at a corner, as far from the tap as any, and drives the registers
  set far_gate [lindex $gate_names 0]
  lassign [dict get $::insts $far_gate] - gx gy
  set gclk [dict get [lindex [dict get $::insts $far_gate] 3] [cell_pin $gate out]]
  set names [add_cluster s${id}_r $flop $count $span $gx $gy $gclk]
  lappend structures [list tap $layer $id $tap $gates $gate_span $gate_names $gate $count $span $names $far_gate]
  set y [expr {$y + $gate_span / 2.0 + $span / 2.0 + 10.0}]
}

# Whole paths: the port, a root repeater, repeaters evenly spaced at no more than the chain's
# spacing, and a leaf driver with its registers (or a repeater at a pin)
set root_distance [need FLOOR_ROOT]
foreach {label layer start length root cell spacing driver count span} [optional FLOOR_PATHS] {
  if {$layer ni $layers} {
    fail "path $label is on $layer, which is not among FLOOR_LAYERS"
  }
  lib_cell $root
  lib_cell $cell
  set id [llength $structures]
  set reach [expr {$driver eq "pin" ? 0.0 : $span / 2.0}]
  if {$start eq "port"} {
    # The root stands root_distance from the port, as the trunk's root stands off the die edge
    set net [add_port s${id}_in 5.0 $y]
    set x0 [expr {5.0 + $root_distance}]
    set wire [expr {$length - $root_distance - $reach}]
  } elseif {$start eq "pin"} {
    # A pin that a repeated wire of the same chain reaches; the root is the first repeater
    # behind the pin
    set net [add_port s${id}_in 5.0 $y]
    for {set stage 0} {$stage < 4} {incr stage} {
      set net [add_stage s${id}_feed$stage $cell [expr {10.0 + $stage * $spacing}] $y $net]
    }
    set x0 [expr {10.0 + 4 * $spacing}]
    set wire [expr {$length - $reach}]
  } else {
    fail "path $label starts at $start, not port or pin"
  }
  if {$wire <= 0} {
    fail "path $label is too short for its leaf"
  }
  set segments [expr {max(1, int(ceil($wire / $spacing - 1e-9)))}]
  # The leaf sees the clock's own polarity: the root and the repeaters after it invert an even
  # number of times
  set inversions [expr {[inverting $root] + ($segments - 1) * [inverting $cell]}]
  if {$inversions % 2} {
    if {![inverting $cell]} {
      fail "path $label: an inverting root needs an inverting chain"
    }
    incr segments
  }
  set step [expr {$wire / $segments}]
  set net [add_stage s${id}_r0 $root $x0 $y $net]
  for {set stage 1} {$stage < $segments} {incr stage} {
    set net [add_stage s${id}_r$stage $cell [expr {$x0 + $stage * $step}] $y $net]
  }
  set end_x [expr {$x0 + $wire}]
  if {$driver eq "pin"} {
    add_stage s${id}_end $cell $end_x $y $net
    set names {}
  } else {
    lib_cell $driver
    set gclk [add_stage s${id}_drv $driver $end_x $y $net]
    set names [add_cluster s$id $flop $count $span $end_x $y $gclk]
  }
  lappend structures [list path $layer $id $label $start $length $root $cell $segments $step $driver $count $span $names]
  set y [expr {$y + $span / 2.0 + 10.0}]
}
if {[llength $structures] == 0} {
  fail "nothing to build: set FLOOR_LEAF_DRIVERS, FLOOR_TAP or FLOOR_PATHS"
}

build floor_leaf
puts "repeater_study: [llength $structures] structures"

row kind layer what figures
foreach layer $layers {
  if {[lsearch -index 1 -exact $structures $layer] < 0} {
    continue
  }
  estimate_on $layer
  foreach item $structures {
    if {[lindex $item 1] ne $layer} {
      continue
    }
    switch [lindex $item 0] {
      leaf {
        lassign $item - - id driver count span names
        set t_in [arrival s${id}_drv/[through_pin $driver]]
        set in_slew [slew s${id}_drv/[through_pin $driver]]
        lassign [cluster_arrival $names $flop] latest worst
        row leaf $layer $driver $count $span [format %.1f [expr {$latest - $t_in}]] [format %.1f $worst] [format %.1f $in_slew]
      }
      tap {
        lassign $item - - id tap gates gate_span gate_names gate count span names far_gate
        set t_in [arrival s${id}_tap/[through_pin $tap]]
        set in_slew [slew s${id}_tap/[through_pin $tap]]
        set latest -1e9
        set worst 0.0
        foreach name $gate_names {
          set latest [expr {max($latest, [arrival $name/[through_pin $gate]])}]
          set worst [expr {max($worst, [slew $name/[through_pin $gate]])}]
        }
        set t_gate [arrival $far_gate/[through_pin $gate]]
        lassign [cluster_arrival $names $flop] end end_slew
        row tap $layer $tap $gates $gate_span [format %.1f [expr {$latest - $t_in}]] [format %.1f $worst] [format %.1f $in_slew] \
            $gate $count $span [format %.1f [expr {$end - $t_gate}]] [format %.1f [expr {$end - $t_in}]] [format %.1f $end_slew]
      }
      path {
        lassign $item - - id label start length root cell segments step driver count span names
        set t_root [arrival s${id}_r0/[through_pin $root]]
        if {$driver eq "pin"} {
          set t_leaf [arrival s${id}_end/[through_pin $cell]]
          set end $t_leaf
          set end_slew [slew s${id}_end/[through_pin $cell]]
        } else {
          set t_leaf [arrival s${id}_drv/[through_pin $driver]]
          lassign [cluster_arrival $names $flop] end end_slew
        }
        row path $layer $label $start $length $root $cell $segments [format %.1f $step] $driver $count $span \
            [format %.1f $t_root] [format %.1f $t_leaf] [format %.1f $end] [format %.1f $end_slew]
      }
    }
  }
}
close $out
close $rc_out
puts "repeater_study: leaf figures written to $out_path"
exit 0
