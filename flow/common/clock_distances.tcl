# Manhattan distances from core_clk's entry to the registers that it clocks
#
# Run by scripts/targets/clock_floor.py, once per level:
#   FLOOR_LEVEL  top or lane
#   FLOOR_DB     the level's database
#   FLOOR_LIBS   Liberty files, space separated
#   FLOOR_OUT    table written here, one row per figure, tab separated
#   FLOOR_RC, FLOOR_CLOCK_LAYER, FLOOR_PORT_CELL  the platform's setRC.tcl, the layer that the
#                level's clock wires are estimated on, and the port's driving cell, for the clock
#                arrivals along the farthest registers' clock paths
#
# top:  the core_clk port, each lane's core_clk pin, and the top's own core_clk registers
# lane: the lane's core_clk pin, its core_clk registers and its port registers
# Registers are edge-triggered cells that core_clk reaches in the functional mode (scan_en and
# test_mode held low), of a master that is not a block, so neither the lanes nor the SRAMs count.
# Distances run from the port or pin's centre to the centre of the register's clock pin.

proc fail {message} {
  puts "Error: clock_distances: $message"
  exit 1
}

foreach name {FLOOR_LEVEL FLOOR_DB FLOOR_LIBS FLOOR_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level $::env(FLOOR_LEVEL)
if {$level ni {top lane}} {
  fail "FLOOR_LEVEL is $level, not top or lane"
}
foreach lib $::env(FLOOR_LIBS) {
  if {![file exists $lib]} {
    fail "no Liberty file $lib"
  }
  read_liberty $lib
}
if {![file exists $::env(FLOOR_DB)]} {
  fail "no database $::env(FLOOR_DB)"
}
read_db $::env(FLOOR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The clock's entry and the functional mode
set port [$block findBTerm core_clk]
if {$port eq "NULL"} {
  fail "[$block getName] has no core_clk port"
}
set entry [box_centre [$port getBBox]]
create_clock -name core_clk -period 941.18 [get_ports core_clk]
foreach name {scan_en test_mode} {
  if {[llength [get_ports -quiet $name]]} {
    set_case_analysis 0 [get_ports $name]
  }
}

# The clock pin of each core_clk register, by instance name
proc register_pins {} {
  set found {}
  foreach cell [all_registers -clock core_clk -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set pins [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $pins] != 1} {
      fail "[get_full_name $cell] has [llength $pins] clock pins"
    }
    lassign [[sta::sta_to_db_pin $pins] getAvgXY] ok x y
    if {!$ok} {
      fail "no location for [get_full_name $pins]"
    }
    dict set found [get_full_name $cell] [list [microns $x] [microns $y] [get_property $cell ref_name]]
  }
  if {[dict size $found] == 0} {
    fail "core_clk reaches no register"
  }
  return $found
}

# Rising core_clk arrival at a pin on the placement estimate, in ps
proc arrival {iterm} {
  set pin ""
  foreach candidate [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    if {[sta::sta_to_db_pin $candidate] eq $iterm} {
      set pin $candidate
    }
  }
  if {$pin eq ""} {
    fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no arrival at [get_full_name $pin] ($value)"
  }
  return [format %.1f $value]
}

# The clock cells above a register, from its driver up to the level's port: each as
# name:master:x,y:arrival at its clock input, and the wire length along them as the sum of
# Manhattan hops; the register's own clock pin comes first
proc clock_path {name} {
  set pin [sta::sta_to_db_pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]]
  set cells [list [format "%s:%s:register:%s" $name [get_property [get_cells $name] ref_name] [arrival $pin]]]
  set length 0.0
  set count 0
  lassign [$pin getAvgXY] ok x y
  set here [list [microns $x] [microns $y]]
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} {
        set length [expr {$length + [manhattan $here $::entry]}]
        lappend cells port
      }
      break
    }
    lassign [$driver getAvgXY] ok x y
    set point [list [microns $x] [microns $y]]
    set length [expr {$length + [manhattan $here $point]}]
    set here $point
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    set cell_entry [format "%s:%s:%.0f,%.0f" [$cell getName] $master {*}$point]
    # Walk on through the cell's clock input (a gate's CLK) or its only input
    set next ""
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set next $iterm
        }
      }
    }
    if {$next eq ""} {
      if {[llength $inputs] != 1} {
        break
      }
      set next [lindex $inputs 0]
    }
    set pin $next
    lappend cells "$cell_entry:[arrival $pin]"
    incr count
    lassign [$pin getAvgXY] ok x y
    set here [list [microns $x] [microns $y]]
  }
  return [list [format %.1f $length] $count [join $cells " "]]
}

# Write the farthest, nearest and mean distance of a set of registers from a point
proc distance_rows {out label from registers} {
  set far_name ""
  set far -1.0
  set near 1e9
  set sum 0.0
  dict for {name item} $registers {
    set distance [manhattan $from [lrange $item 0 1]]
    set sum [expr {$sum + $distance}]
    set near [expr {min($near, $distance)}]
    if {$distance > $far} {
      set far $distance
      set far_name $name
      set far_item $item
    }
  }
  puts $out [join [list $label count [dict size $registers]] "\t"]
  puts $out [join [list $label farthest [format %.1f $far] $far_name [lindex $far_item 2] [format %.1f [lindex $far_item 0]] [format %.1f [lindex $far_item 1]]] "\t"]
  puts $out [join [list $label clock_path {*}[clock_path $far_name]] "\t"]
  puts $out [join [list $label nearest [format %.1f $near]] "\t"]
  puts $out [join [list $label mean [format %.1f [expr {$sum / [dict size $registers]}]]] "\t"]
}

# Clock arrivals on the placement estimate, as the clock-tree stage is judged: the port driven as
# the constraints drive it, clock wires on the level's clock layer, no derates
foreach name {FLOOR_RC FLOOR_CLOCK_LAYER FLOOR_PORT_CELL} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
source $::env(FLOOR_RC)
set_wire_rc -clock -layer $::env(FLOOR_CLOCK_LAYER)
if {[est::wire_clk_resistance [sta::cmd_scene]] <= 0 || [est::wire_clk_capacitance [sta::cmd_scene]] <= 0} {
  fail "layer $::env(FLOOR_CLOCK_LAYER) has no wire resistance or capacitance in $::env(FLOOR_RC)"
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $::env(FLOOR_PORT_CELL) -pin Y [get_ports core_clk]
estimate_parasitics -placement

set out [open $::env(FLOOR_OUT) w]
puts $out [join [list entry point [format %.1f [lindex $entry 0]] [format %.1f [lindex $entry 1]]] "\t"]
set die [$block getDieArea]
puts $out [join [list die size [microns [$die dx]] [microns [$die dy]]] "\t"]
set registers [register_pins]

# Register masters, the most used first
set masters {}
dict for {name item} $registers {
  dict incr masters [lindex $item 2]
}
set counted {}
dict for {master count} $masters {
  lappend counted [list $master $count]
}
puts $out [join [concat masters {*}[lsort -integer -decreasing -index 1 $counted]] "\t"]

# The first cell that the port drives
set root_name ""
set root_distance 1e9
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] ok x y
    set distance [manhattan $entry [list [microns $x] [microns $y]]]
    if {$distance < $root_distance} {
      set root_distance $distance
      set root_name [[$iterm getInst] getName]
    }
  }
}
if {$root_name eq ""} {
  fail "core_clk drives no cell"
}
puts $out [join [list root distance [format %.1f $root_distance] $root_name] "\t"]

if {$level eq "top"} {
  # Each lane's clock pin, with its arrival on the estimate
  set lanes 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm core_clk]
    if {$iterm eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set pin [list [microns $x] [microns $y]]
    puts $out [join [list lane_pin [$inst getName] [format %.1f [manhattan $entry $pin]] [format %.1f [lindex $pin 0]] \
                      [format %.1f [lindex $pin 1]] [arrival $iterm]] "\t"]
    incr lanes
  }
  if {$lanes == 0} {
    fail "no lane core_clk pin found"
  }
  distance_rows $out registers $entry $registers
} else {
  # Port registers: the first register stage behind the lane's core_clk data inputs and ahead of
  # its data outputs, the ports that the lane's constraints time on core_clk
  set outputs [get_ports {q_* sec_req sec_port* sec_symbol* sec_parity cfg_ack cfg_rdata*}]
  set inputs [get_ports {sec_r* rl_offset* cfg_req cfg_write cfg_addr* cfg_wdata*}]
  if {[llength $outputs] == 0 || [llength $inputs] == 0} {
    fail "the lane's data ports are not found"
  }
  set facing {}
  foreach cell [concat [get_fanin -to $outputs -startpoints_only -only_cells -flat] \
                       [get_fanout -from $inputs -endpoints_only -only_cells -flat]] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      dict set facing $name [dict get $registers $name]
    }
  }
  if {[dict size $facing] == 0} {
    fail "no port register found"
  }
  puts $out [join [list ports inputs [llength $inputs] outputs [llength $outputs]] "\t"]
  distance_rows $out registers $entry $registers
  distance_rows $out port_registers $entry $facing
}
close $out
puts "clock_distances: $level written to $::env(FLOOR_OUT)"
