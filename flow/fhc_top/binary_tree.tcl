# fhc_top core_clk binary tree

source $::env(FHC_ROOT)/flow/fhc_top/clock_sinks.tcl

# Split every clock gate into one gate for each cluster of its registers
# A gate drives its registers directly, with no buffer behind it, so that a gated register sits
# as many stages below its tap as a free one below its leaf. A gate whose registers spread over
# more than one cluster of up to 24 registers within 40 um gets a copy for each further cluster,
# with the same clock, enable and test enable, placed at the cluster's centre. The enable gains
# a load for each copy, and the repair after the tree buffers it.
set gate_loads {}
set copies 0
foreach iterm $gate_pins {
  set inst [$iterm getInst]
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
  set clusters [clusters_of $sinks 24 40.0]
  set number 0
  foreach cluster $clusters {
    set master [$db findMaster [expr {[llength $cluster] <= 12 ? "ICGx2_ASAP7_75t_SL" : "ICGx5_ASAP7_75t_SL"}]]
    if {$number == 0} {
      set gate $inst
      $gate swapMaster $master
      set net $gated
    } else {
      set gate [odb::dbInst_create $block $master "[$inst getName]_copy$number"]
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$inst getName]_copy${number}_gclk"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $cluster {
        $sink disconnect
        $sink connect $net
      }
      incr copies
    }
    lassign [clear_of_macros {*}[centre_of $cluster]] x y
    $gate setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
    $gate setPlacementStatus PLACED
    lappend gate_loads [$gate findITerm CLK]
    incr number
  }
}
puts "Trunk: [llength $gate_pins] clock gates drive their registers, with $copies copies"

# Give the other clocks' large gates a buffer for each cluster of their registers
# The gates of mac_clk and apb_clk stay below the tree builder's trees. A gate of more than 24
# registers drives a BUFx16f at the centre of each cluster of up to 24 within 40 um, as every
# large gate did in release 1.1, where mac_clk's skew came to 78 ps at SS.
foreach inst [$block getInsts] {
  # core_clk's gates and their copies are off the clock until the taps take them
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
  if {[llength $sinks] <= 24} {
    $inst swapMaster [$db findMaster [expr {[llength $sinks] <= 12 ? "ICGx2_ASAP7_75t_SL" : "ICGx5_ASAP7_75t_SL"}]]
    continue
  }
  drive_gate_clusters $inst $gated $sinks
}
puts "Trunk: other clocks' gates drive their registers through $::fhc_gate_drivers buffers"

# Drive the free registers from leaf buffers
set leaf_loads {}
set leaf 0
foreach cluster [clusters_of $register_pins 24 40.0] {
  set net [trunk_buffer clk_top_leaf$leaf BUFx12f_ASAP7_75t_SL [centre_of $cluster] "" NETLIST]
  foreach iterm $cluster {
    $iterm connect $net
  }
  lappend leaf_loads [[$block findInst clk_top_leaf$leaf] findITerm A]
  incr leaf
}
puts "Trunk: $leaf leaf buffers drive [llength $register_pins] free registers"

# Feed the gates and leaves from taps
# A tap drives up to 16 gates or leaves within 60 um, so that both kinds of register sit two
# stages below the tap. With eight last nodes of about nine taps, the tree's latest group came
# 9 ps sooner than with four nodes of 16 (cts-26 against cts-25), and taps of 16 rather than 24
# took off 4 ps more.
set taps {}
foreach cluster [clusters_of [concat $gate_loads $leaf_loads] 16 60.0] {
  set name clk_top_tap[llength $taps]
  set net [trunk_buffer $name BUFx16f_ASAP7_75t_SL [centre_of $cluster] "" NETLIST]
  foreach iterm $cluster {
    $iterm connect $net
  }
  lappend taps [[$block findInst $name] findITerm A]
}
puts "Trunk: [llength $taps] taps"

# Build the trunk as a binary tree over the taps
# The taps are halved along x three times, and each part gets a node, so that every tap is reached
# through the same number of nodes and wire of about the same length. A leg is repeated by
# BUFx12f cells about every 160 um, within 1% of the fastest repeated wire on M6 at SS on the
# placement estimate (34 ps per 100 um, against 39 ps for BUFx24 every 120 um). A node that
# starts two legs is a pair of BUFx12f, one for each leg, and the eight that drive taps are
# BUFx16f. Driven by one BUFx12f, the middle node's two legs took it 34 ps from input to output
# and left 98 ps of slew at the next node; as a pair the top's registers came 291.6 to 350.6 ps
# on the clock stage's estimate against 314.0 to 356.9 ps before the balancing (cts-30, cts-29).
set ::repeater_spacing 160.0
proc trunk_leg {name from to input {last BUFx24_ASAP7_75t_SL} {pair 0}} {
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set stages [expr {max(1, int(ceil($length / $::repeater_spacing - 0.2)))}]
  set along_x [expr {abs([lindex $to 0] - [lindex $from 0])}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    # Walk along x first, then y
    set walked [expr {$length * $stage / $stages}]
    if {$walked <= $along_x} {
      set x [expr {[lindex $from 0] + ([lindex $to 0] >= [lindex $from 0] ? $walked : -$walked)}]
      set y [lindex $from 1]
    } else {
      set x [lindex $to 0]
      set rest [expr {$walked - $along_x}]
      set y [expr {[lindex $from 1] + ([lindex $to 1] >= [lindex $from 1] ? $rest : -$rest)}]
    }
    set master [expr {$stage == $stages ? $last : "BUFx12f_ASAP7_75t_SL"}]
    if {$stage == $stages && $pair} {
      # A node that starts two legs is two buffers side by side on the same input, one for each
      # leg, so that neither drives the other's wire.
      set second [trunk_buffer ${name}_b $master [list $x $y] $net]
    }
    set net [trunk_buffer [expr {$stage == $stages ? $name : "${name}_$stage"}] $master [list $x $y] $net]
    lappend ::fhc_trunk_points [list $net $x $y [expr {$::leg_start + $walked}]]
  }
  if {$pair} {
    return [list $net $second]
  }
  return $net
}

# Place a node midway across its taps' x range, at their mean y
# A node at the taps' centroid leaves the far taps of a lopsided group on long legs, and the
# longest path sets the insertion.
proc tap_centre {items} {
  set xs [lmap item $items {lindex $item 0}]
  set sum_y [tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] [expr {$sum_y / [llength $items]}]]
}

# Build one node and the nodes below it, returning nothing
proc trunk_node {name from input items depth {start 0.0}} {
  set here [tap_centre $items]
  set ::leg_start $start
  set nets [trunk_leg $name $from $here $input [expr {$depth == 0 ? "BUFx16f_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}] [expr {$depth > 0}]]
  set start [expr {$start + abs([lindex $here 0] - [lindex $from 0]) + abs([lindex $here 1] - [lindex $from 1])}]
  lappend ::fhc_trunk_nodes [list $name $here $depth [lindex $nets 0]]
  if {$depth == 0} {
    foreach item $items {
      [lindex $item 2] connect $nets
    }
    return
  }
  set sorted [lsort -real -index 0 $items]
  set half [expr {[llength $sorted] / 2}]
  trunk_node ${name}0 $here [lindex $nets 0] [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}] $start
  trunk_node ${name}1 $here [lindex $nets 1] [lrange $sorted $half end] [expr {$depth - 1}] $start
}

set items {}
foreach iterm $taps {
  lassign [[$iterm getInst] getLocation] x y
  lappend items [list [microns $x] [microns $y] $iterm]
}

# Drive the tree from a root at the port
set root_y [expr {[microns [$core yMin]] + 4.0}]
set root [trunk_buffer clk_trunk_root BUFx24_ASAP7_75t_SL [list $port_x $root_y] $clock_net]
set ::fhc_trunk_nodes {}
set ::fhc_trunk_points {}
set depth 3
trunk_node clk_trunk_n [list $port_x $root_y] $root $items $depth

# Drive the lanes' clock pins from a line of their own
# The lanes' own trees add about 170 to 200 ps after their pins, so the pins need the earliest
# clock that the distance allows, and their legs would load the top's trunk. A second root at the
# port starts one repeated line along the strip south of the SRAMs, which is free of macros, to
# the far lane's pin: east to below u_lane3's pin, then north through the gap between its SRAMs.
# Its BUFx12f repeaters stand at even steps of at most 150 um, the fastest repeated wire of the
# clock-floor record, and the last of them drives u_lane3's pin. Each nearer pin leaves the line
# at a point of its own through a stub of BUFx12f stages that runs back west along the strip and
# north through the gap below its pin. The point is chosen so that the stub's pin comes with the
# far pin: first for equal wire, then moved by the closing step (post_cts.tcl) for the arrivals
# that the estimate gives. No delay cell balances the pins.
set ::fhc_line_step 150.0
set ::fhc_line_y $root_y
set pin_points {}
foreach pin $lanes {
  set pin_box [$pin getBBox]
  lappend pin_points [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [microns [$pin_box yMin]]]
}
set line_x0 [expr {$port_x + 1.0}]
lassign [lindex $pin_points 3] far_x far_y
set line_length [expr {($far_x - $line_x0) + ($far_y - $::fhc_line_y)}]
set hops [expr {int(ceil($line_length / $::fhc_line_step))}]
set hop [expr {$line_length / $hops}]

# A point on a path east along the line, then north
proc line_point {x0 y0 x1 arc} {
  if {$arc <= $x1 - $x0} {
    return [list [expr {$x0 + $arc}] $y0]
  }
  return [list $x1 [expr {$y0 + $arc - ($x1 - $x0)}]]
}

set net [trunk_buffer clk_lane_root BUFx12f_ASAP7_75t_SL [list $line_x0 $::fhc_line_y] $clock_net]
set ::fhc_lane_spine [list [list 0.0 $hop $net]]
for {set stage 1} {$stage < $hops} {incr stage} {
  set arc [expr {$stage * $hop}]
  set name [expr {$stage == $hops - 1 ? "clk_lane_stub3" : "clk_lane_line$stage"}]
  set net [trunk_buffer $name BUFx12f_ASAP7_75t_SL [line_point $line_x0 $::fhc_line_y $far_x $arc] $net]
  lappend ::fhc_lane_spine [list $arc [expr {$arc + $hop}] $net]
}
puts [format "Trunk: lane line of %.1f um in %d hops of %.1f um to u_lane3's pin" $line_length $hops $hop]

# Place a nearer lane's stub for a point of the line at x, and hang it on the line there
# The stub runs from the line at x back west to below the lane's pin and north to it, in even
# steps of at most 150 um; its first buffer stands on the line and its last one drives the pin.
proc place_lane_stub {lane x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lindex $::fhc_lane_pin_points $lane] pin_x pin_y
  set line_x0 [lindex $::fhc_lane_line_origin 0]
  set far_x [lindex $::fhc_lane_pin_points 3 0]
  set x [expr {min(max($x, $pin_x), $far_x)}]
  set arc [expr {$x - $line_x0}]
  foreach hop $::fhc_lane_spine {
    lassign $hop start end net
    if {$arc >= $start && $arc < $end} {
      break
    }
  }
  set length [expr {($x - $pin_x) + ($pin_y - $::fhc_line_y)}]
  set names [dict get $::fhc_lane_stubs $lane]
  set stages [llength $names]
  set first [$block findInst [lindex $names 0]]
  if {[[$first findITerm A] getNet] ne $net} {
    [$first findITerm A] disconnect
    [$first findITerm A] connect $net
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set walked [expr {$length * $stage / $stages}]
    if {$walked <= $x - $pin_x} {
      set point [list [expr {$x - $walked}] $::fhc_line_y]
    } else {
      set point [list $pin_x [expr {$::fhc_line_y + $walked - ($x - $pin_x)}]]
    }
    lassign [clear_of_macros {*}$point] px py
    [$block findInst [lindex $names $stage]] setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
  }
  dict set ::fhc_lane_takeoff $lane $x
  return $length
}

set ::fhc_lane_pin_points $pin_points
set ::fhc_lane_line_origin [list $line_x0 $::fhc_line_y]
set ::fhc_lane_stubs {}
set ::fhc_lane_takeoff {}
foreach lane {0 1 2} {
  lassign [lindex $pin_points $lane] pin_x pin_y
  # Equal wire: the line to the point and the stub back are as long as the line to the far pin.
  set x [expr {($far_x + $pin_x) / 2.0}]
  set length [expr {($x - $pin_x) + ($pin_y - $::fhc_line_y)}]
  set stages [expr {int(ceil($length / $::fhc_line_step))}]
  set names {}
  set input ""
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set name [expr {$stage == $stages ? "clk_lane_stub$lane" : "clk_lane_stub${lane}_$stage"}]
    set input [trunk_buffer $name BUFx12f_ASAP7_75t_SL [list $x $::fhc_line_y] $input]
    lappend names $name
  }
  dict set ::fhc_lane_stubs $lane $names
  place_lane_stub $lane $x
  puts [format "Trunk: u_lane%d's stub of %d stages leaves the line at x %.1f um" $lane $stages $x]
}

foreach node $::fhc_trunk_nodes {
  lassign $node name here depth
  puts [format "Trunk: node %-16s depth %d at %6.1f %6.1f" $name $depth {*}$here]
}

# Leave the other clocks to the tree builder
# core_clk's tree is complete. mac_clk and apb_clk get the builder's trees from their ports, and
# the net behind the AXI4-Stream load gate stays with its gate, as in release 1.1, where the
# builder skipped it and mac_clk's skew came to 78 ps at SS. Built by the builder below the gate,
# the gate's 145 registers came about 25 ps later on the estimate.
set ::fhc_builder_nets {}
foreach clock {mac_clk apb_clk} {
  lappend ::fhc_builder_nets [[[$block findBTerm $clock] getNet] getName]
}

# Keep the trunk apart and on the upper layers, in wide wires
# Nets between clock buffers route on M6 (east-west) and M7 (north-south). The trunk's legs and
# the lane line take the kit's next width on both, 0.16 um against 0.032 um, with 0.096 um of
# spacing (three times the layers' own) against coupling onto the long legs. On the global
# route's estimate of the fifth attempt's clock stage, the wide rule brought the lane pins from
# 217.1 to 239.7 ps to 173.4 to 194.0 ps and the top's registers' 99th percentile from 403.6 to
# 317.6 ps at SS, against the spacing rule alone, and the global router ended with no overflow.
# The M7 legs are the vertical ones: the platform's M7 runs north-south only, and M8 and M9 carry
# the supply mesh and no signals. The same width stopped the global router of release 1.1's
# trunk with GRT-0228 (an underflow of an edge's usage, grt-16); on this tree's 27 nets it did not
# return.
set_routing_layers -clock M6-M7
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.096}
foreach name $::fhc_trunk_nets {
  if {[string match clk_trunk_* $name] || [string match clk_lane_* $name]} {
    assign_ndr -ndr clock_trunk -net $name
  }
}
