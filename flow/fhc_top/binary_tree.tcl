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
# placement estimate (34 ps per 100 um, against 39 ps for BUFx24 every 120 um). The nodes that
# drive two legs are BUFx12f too, and the eight that drive taps BUFx16f.
set ::repeater_spacing 160.0
proc trunk_leg {name from to input {last BUFx24_ASAP7_75t_SL}} {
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
    set net [trunk_buffer [expr {$stage == $stages ? $name : "${name}_$stage"}] $master [list $x $y] $net]
    lappend ::fhc_trunk_points [list $net $x $y [expr {$::leg_start + $walked}]]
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
  set net [trunk_leg $name $from $here $input [expr {$depth == 0 ? "BUFx16f_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]]
  set start [expr {$start + abs([lindex $here 0] - [lindex $from 0]) + abs([lindex $here 1] - [lindex $from 1])}]
  lappend ::fhc_trunk_nodes [list $name $here $depth $net]
  if {$depth == 0} {
    foreach item $items {
      [lindex $item 2] connect $net
    }
    return
  }
  set sorted [lsort -real -index 0 $items]
  set half [expr {[llength $sorted] / 2}]
  trunk_node ${name}0 $here $net [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}] $start
  trunk_node ${name}1 $here $net [lrange $sorted $half end] [expr {$depth - 1}] $start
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

# Drive the lanes' clock pins from a root of their own
# The lanes' own trees add about 200 ps after their pins, so the pins need the earliest clock that
# the distance allows, and their legs would load the top's trunk. A second root at the port feeds
# a small tree along the strip under the lanes: a node midway between the lane pins, one between
# each pair, and a buffer below each pin, so that the four pins get the same length of wire. Its
# nodes and stubs are BUFx12f, which brought the pins 16 ps sooner than BUFx24 nodes and BUFx12
# stubs (cts-27 against cts-26).
set stubs {}
foreach pin $lanes {
  set pin_box [$pin getBBox]
  lappend stubs [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {[microns [[[$pin getInst] getBBox] yMin]] - 5.0}]]
}
set stub_y [lindex $stubs 0 1]
set lane_root [trunk_buffer clk_lane_root BUFx24_ASAP7_75t_SL [list [expr {$port_x + 1.0}] $root_y] $clock_net]
set middle [list [expr {([lindex $stubs 0 0] + [lindex $stubs 3 0]) / 2}] $stub_y]
set ::leg_start 0.0
set middle_net [trunk_leg clk_trunk_lanes [list $port_x $root_y] $middle $lane_root BUFx12f_ASAP7_75t_SL]
foreach pair {0 1} {
  set first [lindex $stubs [expr {2 * $pair}]]
  set second [lindex $stubs [expr {2 * $pair + 1}]]
  set split [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] $stub_y]
  set pair_net [trunk_leg clk_trunk_lanes$pair $middle $split $middle_net BUFx12f_ASAP7_75t_SL]
  foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    trunk_leg clk_lane_stub$lane $split [lindex $stubs $lane] $pair_net BUFx12f_ASAP7_75t_SL
  }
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

# Keep the trunk apart and on the upper layers
# Nets between clock buffers route on M6 (east-west) and M7 (north-south), and the trunk's nets
# get twice the M6 and M7 spacing to avoid coupling onto the long legs. Wires of 0.16 um, the
# kit's next width, would bring the lane pins about 30 to 50 ps sooner on the estimate, but with
# them the global router stopped with GRT-0228 (edge usage 65,345 against 3,300, an underflow
# in its cost of wide nets; grt-16).
set_routing_layers -clock M6-M7
create_ndr -name clock_trunk -spacing {M6:M7 0.096}
foreach name $::fhc_trunk_nets {
  if {[string match clk_trunk_* $name]} {
    assign_ndr -ndr clock_trunk -net $name
  }
}
