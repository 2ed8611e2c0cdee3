# fhc_top clock tree completion and repair

set block [ord::get_db_block]

# Hang each lane's clock pin on its stub
foreach item $::fhc_lane_clock_pins lane {0 1 2 3} {
  lassign $item name pin
  [[$block findInst $name] findITerm $pin] connect [$block findNet clk_lane_stub${lane}_net]
}

# Move each last-level buffer of the tree builder to the centre of its loads
# The builder left some drivers of registers far from them: one BUFx16f leaf sat 30 um east of
# its 22 registers in u_qmgr, whose clock pins then saw 89 ps of slew at TT after routing against
# 60 ps (route-2), and a BUFx24 one level up drove six u_framer registers 25 um away at 69 ps
# (route-3). A builder's buffer that drives no other builder's buffer, and stands more than
# 10 um from the centre of its loads, moves there; the detailed placement below legalizes it.
set leaf_moves 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set driver ""
      break
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  if {$driver eq "" || $loads == 0 || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set centre_x [expr {round($sum_x / double($loads))}]
  set centre_y [expr {round($sum_y / double($loads))}]
  lassign [$driver getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > 10 * [$block getDbUnitsPerMicron]} {
    $driver setLocation $centre_x $centre_y
    incr leaf_moves
  }
}
puts "Clock tree: $leaf_moves leaf buffers moved to the centre of their registers"

# Read the constraints again, so that the port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FHC_ROOT)/flow/fhc_top/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read a clock arrival at the slow corner without its 5% late derate
# The session holds both corners, and the early arrival would come from the fast one.
proc clock_arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}

# Bring each nearer lane pin to the far one by the point at which its stub leaves the lane line
# Moving the point by d um east lengthens the line to it and the stub back by d each, about
# 0.68 ps per um on M6 at SS. Four rounds move the points; the pins then lie within a few
# picoseconds of the far pin.
# The estimator counts the net from each stub to its lane's pin as a signal net, since no register
# of the top lies behind the pin, and gave it the platform's signal wire (32 ohm/um): u_lane3's
# last hop took 47 ps against 24 ps for the same wire between two of the line's repeaters. The
# rounds therefore read the arrivals with signal wires on M6 too, and the platform's settings
# come back after them.
if {[info exists ::fhc_lane_stubs] && [dict size $::fhc_lane_stubs] > 0} {
  set lane_pins [lmap item $::fhc_lane_clock_pins {get_pins [join $item /]}]
  set_wire_rc -signal -layer M6
  estimate_parasitics -placement
  for {set round 1} {$round <= 4} {incr round} {
    # Read every pin before moving any point: a moved stub's nets have no parasitics until the
    # next estimate.
    set times [lmap pin $lane_pins {clock_arrival $pin}]
    set far [lindex $times 3]
    set line [format "Clock tree: lane line round %d, u_lane3 at %.1f ps" $round $far]
    foreach lane {0 1 2} {
      set early [expr {$far - [lindex $times $lane]}]
      set x [expr {[dict get $::fhc_lane_takeoff $lane] + $early / 0.68}]
      place_lane_stub $lane $x
      append line [format ", u_lane%d %+.1f ps, point moved to x %.1f um" $lane [expr {-$early}] [dict get $::fhc_lane_takeoff $lane]]
    }
    puts $line
    estimate_parasitics -placement
  }
  puts [format "Clock tree: lane pins at %s ps" [join [lmap pin $lane_pins {format %.1f [clock_arrival $pin]}] ", "]]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}

# Find the tap and the clock gate above a register's clock pin
proc clock_source {pin} {
  set gate ""
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  for {set depth 0} {$depth < 12 && $driver ne ""} {incr depth} {
    set name [get_full_name $driver]
    if {[string match clk_top_tap*/Y $name]} {
      return [list [get_cells -of_objects $driver] $gate]
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate $cell
      set input [get_pins -of_objects $cell -filter "name == CLK"]
    } elseif {[string match clk_top_leaf* [get_full_name $cell]]} {
      set gate $cell
      set input [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      set input [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[llength $input] != 1} {
      return {}
    }
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  return {}
}

# Put a chain of delay buffers in front of a clock pin
proc delay_ahead {iterm count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $master ${name}_$step]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${step}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

# Balance the trunk's groups to the latest, and the binary tree's to a window below it
# The binary tree's groups come within about 70 ps of each other, and delay cells would only
# add to the latest group's insertion. The lanes' partners go to the same window: with the lane
# line and the lanes' hubs half-way to their pins, the lanes' port registers come about 40 ps
# sooner than on cts-27, and held 10 ps below the latest, a partner group behind one BUFx4 (about
# 30 ps at SS, not the 20 ps counted) became the latest group (353.5 ps against 350.6 ps before
# the balancing, fifth attempt's clock stage).
if {([info exists ::env(FHC_CLOCK)] && $::env(FHC_CLOCK) eq "fifth")
    || ([info exists ::env(FHC_TOP_TREE)] && $::env(FHC_TOP_TREE) eq "binary")} {
  set ::fhc_balance_span 40.0
  set ::fhc_partner_span 40.0
} else {
  set ::fhc_balance_span 0.0
  set ::fhc_partner_span 0.0
}

# Find the top's registers on paths to and from the lanes
# They exchange data with the lanes' port registers, which sit about 200 ps after their lane's
# pin, so they are balanced closer to the latest group than the others.
set ::fhc_lane_partners {}
set lane_outputs {}
set lane_inputs {}
foreach pin [get_pins -of_objects [get_cells u_lane*]] {
  set name [get_property $pin lib_pin_name]
  if {[regexp {^(q_|sec_req|sec_port|sec_symbol|sec_parity|cfg_ack|cfg_rdata)} $name]} {
    lappend lane_outputs $pin
  } elseif {[regexp {^(rl_|sec_r|cfg_req|cfg_write|cfg_addr|cfg_wdata)} $name]} {
    lappend lane_inputs $pin
  }
}
foreach pin [concat [get_fanout -from $lane_outputs -endpoints_only -flat] [get_fanin -to $lane_inputs -startpoints_only -flat]] {
  if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
    dict set ::fhc_lane_partners [get_full_name $cell] 1
  }
}
puts "Clock tree: [dict size $::fhc_lane_partners] top registers on paths to and from the lanes"

# Balance the taps and clock gates against the latest group of registers
# Each tap's tree and each gate's registers form a group. A group that is earlier than the
# window below the latest group by a delay buffer or more gets buffers in front of its tap, and a
# gate or leaf under a tap gets the rest in front of its own clock pin. Groups with a lane's
# partner go to a narrower window below the latest. A BUFx4 stage takes about 20 ps at SS, and a
# second pass towards the same targets takes up what the first one's rounding left.
proc balance_groups {pass target} {
  set block [ord::get_db_block]
  set groups {}
  set partner_groups {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set source [clock_source $pin]
    if {$source eq "" || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lassign $source tap gate
    set key [list [get_full_name $tap] [expr {$gate eq "" ? "" : [get_full_name $gate]}]]
    dict lappend groups $key [clock_arrival $pin]
    if {[dict exists $::fhc_lane_partners [get_full_name [get_cells -of_objects $pin]]]} {
      dict set partner_groups $key 1
    }
  }
  set means {}
  dict for {key values} $groups {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  if {$target eq ""} {
    set target [expr {$latest - $::fhc_balance_span}]
    set ::fhc_partner_target [expr {$latest - $::fhc_partner_span}]
  }
  set step_delay 20.0
  set shortfalls {}
  dict for {key mean} $means {
    lassign $key tap gate
    set goal [expr {[dict exists $partner_groups $key] ? $::fhc_partner_target : $target}]
    dict lappend shortfalls $tap [list $gate [expr {max(0, int(($goal - $mean) / $step_delay + 0.3))}]]
  }
  set inserted 0
  dict for {tap items} $shortfalls {
    set common [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
    if {$common > 0} {
      set tap_name [string map {clk_top_ ""} $tap]
      delay_ahead [[$block findInst $tap] findITerm A] $common clk_delay_${tap_name}_$pass
      incr inserted $common
    }
    foreach item $items {
      lassign $item gate count
      if {$gate ne "" && $count > $common} {
        set inst [sta::sta_to_db_inst [get_cells $gate]]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        delay_ahead [$inst findITerm $input] [expr {$count - $common}] clk_delay_gate[incr ::fhc_gate_delays]
        incr inserted [expr {$count - $common}]
      }
    }
  }
  estimate_parasitics -placement
  puts [format "Clock tree: pass %d, %d register groups from %.1f to %.1f ps, %d delay buffers inserted" $pass [dict size $means] $earliest $latest $inserted]
  return $target
}
set ::fhc_gate_delays 0
set target [balance_groups 1 ""]
balance_groups 2 $target
balance_groups 3 $target

# Hang each SRAM's clock pin on the register tree about 40 ps ahead of its input registers
# The SRAMs' typical view asks 50 ps of hold, derated by 10%, and their read path has over
# 200 ps to spare, so an early clock meets hold without a buffer on each input. Each SRAM gets
# a buffer of its own beside a leaf-tree driver within 100 um, so that its pin and wire load
# no balanced group. The driver is picked for an arrival about 30 ps ahead of the target, and
# picked again for the lateness that the buffer and wire then show.
set tree_drivers {}
foreach inst [$block getInsts] {
  if {![regexp {^(clk_top_tap|clk_top_leaf|clkbuf_)} [$inst getName]]} {
    continue
  }
  set output [get_pins -quiet [$inst getName]/Y]
  if {$output eq "" || [lsearch -exact [lmap clock [get_property $output clocks] {get_name $clock}] core_clk] < 0} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend tree_drivers [list [$inst findITerm Y] [clock_arrival $output] $x $y]
}
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set srams {}
foreach item $::fhc_sram_clock_pins {
  lassign $item name pin
  set sram [$block findInst $name]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != $pin"]
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$clock_pin ne ""} {
      lappend arrivals [clock_arrival $clock_pin]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register drives the inputs of $name"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - 40.0}]
  set iterm [$sram findITerm $pin]
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block $buffer_master clk_sram_[dict size $srams]]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set net [odb::dbNet_create $block [$buffer getName]_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  dict set srams $name [dict create pin $pin buffer $buffer target $target aim [expr {$target - 30.0}] \
    x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}] late 1e9]
}

# Pick each SRAM's driver, then pick again where the loads of the others moved it
for {set round 0} {$round < 4} {incr round} {
  dict for {name sram} $srams {
    if {abs([dict get $sram late]) <= 10.0} {
      continue
    }
    set aim [dict get $sram aim]
    if {$round > 0} {
      set aim [expr {$aim - [dict get $sram late]}]
    }
    set best ""
    set best_cost 1e9
    foreach driver $tree_drivers {
      lassign $driver output arrival x y
      set distance [expr {(abs($x - [dict get $sram x]) + abs($y - [dict get $sram y])) / double($dbu)}]
      set cost [expr {abs($arrival - $aim) + ($distance > 100.0 ? 1000.0 + $distance : 0.0)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $driver
      }
    }
    lassign $best output arrival x y
    set buffer [dict get $sram buffer]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$output getNet]
    $buffer setLocation $x $y
    dict set srams $name aim $aim
  }
  estimate_parasitics -placement
  dict for {name sram} $srams {
    dict set srams $name late [expr {[clock_arrival [get_pins $name/[dict get $sram pin]]] - [dict get $sram target]}]
  }
}
dict for {name sram} $srams {
  set buffer [dict get $sram buffer]
  puts [format "Clock tree: %s through %s from %s, %.1f ps from its target of %.1f ps" $name [$buffer getName] \
    [[[$buffer findITerm A] getNet] getName] [dict get $sram late] [dict get $sram target]]
}
estimate_parasitics -placement
foreach item $::fhc_sram_clock_pins {
  lassign $item name pin
  puts [format "Clock tree: %s/%s arrives at %.1f ps" $name $pin [clock_arrival [get_pins $name/$pin]]]
}

# Report the lanes' clock pins
foreach item $::fhc_lane_clock_pins {
  lassign $item name pin
  puts [format "Clock tree: %s/%s arrives at %.1f ps" $name $pin [clock_arrival [get_pins $name/$pin]]]
}

# Stitch the top's chains again in clock-tree order, so that scan hops stay under one leaf
source $::env(FHC_ROOT)/flow/common/scan.tcl
fhc_restitch_chains {
  core_clk {64 65 66 67 68 69 70 71 72 73 74}
  mac_clk {75}
  apb_clk {76}
}
estimate_parasitics -placement

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
