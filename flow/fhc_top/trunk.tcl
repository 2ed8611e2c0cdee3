# fhc_top core_clk trunk

source $::env(FHC_ROOT)/flow/fhc_top/clock_sinks.tcl

# Take the trunk height from the middle of the SRAM rows under the lanes
set sram_low 1e9
set sram_high 0
foreach iterm $sram_pins {
  set box [[$iterm getInst] getBBox]
  set sram_low [expr {min($sram_low, [microns [$box yMin]])}]
  set sram_high [expr {max($sram_high, [microns [$box yMax]])}]
}
set trunk_y [expr {($sram_low + $sram_high) / 2}]

# Take each column's centre from its lane
set columns {}
foreach iterm $lanes {
  set box [[$iterm getInst] getBBox]
  lappend columns [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
}
set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]

# Drive the trunk from the south-west corner to the die's centre
# Two feed buffers split the corner leg into thirds, about the best repeater spacing on M6.
set root_y [expr {[microns [$core yMin]] + 4.0}]
set root [trunk_buffer clk_trunk_root BUFx24_ASAP7_75t_SL [list $port_x $root_y] $clock_net]
set leg [expr {$centre_x - $port_x + $trunk_y - $root_y}]
set first [trunk_buffer clk_trunk_feed0 BUFx24_ASAP7_75t_SL [list [expr {$port_x + $leg / 3}] $root_y] $root]
set second [trunk_buffer clk_trunk_feed1 BUFx24_ASAP7_75t_SL [list [expr {min($centre_x, $port_x + 2 * $leg / 3)}] [expr {$root_y + max(0, 2 * $leg / 3 - ($centre_x - $port_x))}]] $first]
set centre [trunk_buffer clk_trunk_centre BUFx24_ASAP7_75t_SL [list $centre_x $trunk_y] $second]

# Split east and west
set west [trunk_buffer clk_trunk_west BUFx24_ASAP7_75t_SL [list $west_x $trunk_y] $centre]
set east [trunk_buffer clk_trunk_east BUFx24_ASAP7_75t_SL [list $east_x $trunk_y] $centre]
set branches [list $west $west $east $east]

# Place a stub for each lane's clock pin next to the pin
# Stubs hang on the east and west branches, a stage ahead of the column nodes, because the
# lanes' own trees add at least 110 ps before their registers.
for {set lane 0} {$lane < 4} {incr lane} {
  set pin [lindex $lanes $lane]
  set pin_box [$pin getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set lane_bottom [microns [[[$pin getInst] getBBox] yMin]]
  trunk_buffer clk_lane_stub$lane BUFx12_ASAP7_75t_SL [list $pin_x [expr {$lane_bottom - 5.0}]] [lindex $branches $lane]
}

# Drive each clock gate's registers in one stage
# A gate with its own tree adds two or three buffer levels below an already slow gate, which
# the top's insertion limit cannot afford. Small gates become SLVT cells that drive their
# registers directly and are kept out of the tree builder: ICGx2 up to 12 registers, and ICGx5
# above, since as ICGx2 the gates of 16 to 19 registers saw clock-pin slews up to 91 ps at TT
# after routing against 60 ps (493 pins, route-2). Large gates become ICGx5 cells that
# drive a BUFx16f at the centre of every cluster of up to 24 of their registers within 40 um
# (with 48, clusters of 36 registers in u_axis saw 63 ps of clock-pin slew at TT, route-3),
# which the builder takes as existing buffers. As ICGx4, a u_framer gate of nine such drivers
# had 104 ps of output slew and 53 ps of delay at the clock-tree stage, the latest group of the
# top (cts-9).
set small_gates 0
set large_gates 0
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
  if {[llength $sinks] <= 24} {
    $inst swapMaster [$db findMaster [expr {[llength $sinks] <= 12 ? "ICGx2_ASAP7_75t_SL" : "ICGx5_ASAP7_75t_SL"}]]
    incr small_gates
    continue
  }
  drive_gate_clusters $inst $gated $sinks
  # Move a gate that stands far from its cluster drivers to their centre
  # On route-5 the gate of u_ctab's answer[2] registers stood 106 to 125 um from five of its
  # eight drivers, and their inputs reached 0.409 ns of slew at SS against 0.32 ns (33 pins),
  # which held 12 of their registers' clock pins at up to 220 ps of slew at TT. The gate's
  # enable net, which the repair buffers, grows instead of its clock net, which it leaves alone.
  lassign [$inst getLocation] gate_x gate_y
  set farthest 0.0
  set driver_pins [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
  foreach iterm $driver_pins {
    lassign [[$iterm getInst] getLocation] x y
    set farthest [expr {max($farthest, [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]])}]
  }
  if {$farthest > 80.0} {
    lassign [clear_of_macros {*}[centre_of $driver_pins]] x y
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    puts [format "Trunk: gate %s moved to %.1f %.1f, its drivers' centre (farthest was %.1f um)" [$inst getName] $x $y $farthest]
    incr moved_gates
  }
  incr large_gates
}
puts "Trunk: $small_gates small clock gates drive their registers, $large_gates large ones through $::fhc_gate_drivers buffers ($moved_gates gates moved)"
puts [format "Trunk: the farthest register of a gate driver's cluster is %.1f um from it" $::fhc_gate_driver_reach]

# Give every cluster of registers and of clock gates its own tap in its column
# Each column has two nodes, one for the taps west of its centre and one for those east of it.
# A register tap takes at most 160 registers, which the tree builder serves in two levels. A
# gate tap drives at most 24 clock gates directly, so that a gated register, two stages behind
# its gate and buffer, arrives with the free ones.
set bounds [list $west_x $centre_x $east_x]
set ::fhc_tap_nets {}
set gate_taps {}
set by_column {}
foreach iterm [concat $register_pins $gate_pins] {
  set x [microns [lindex [[$iterm getInst] getLocation] 0]]
  set column 0
  foreach bound $bounds {
    if {$x >= $bound} {
      incr column
    }
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
  dict lappend by_column "$column $kind" $iterm
}
set tap 0
for {set column 0} {$column < 4} {incr column} {
  set clusters {}
  foreach kind {register gate} size {160 24} span {200.0 80.0} {
    if {[dict exists $by_column "$column $kind"]} {
      foreach cluster [clusters_of [dict get $by_column "$column $kind"] $size $span] {
        lappend clusters [list $kind $cluster [centre_of $cluster]]
      }
    }
  }

  # Place each node at the centre of its half's taps
  set nodes {}
  foreach side {0 1} {
    set centres {}
    foreach item $clusters {
      set x [lindex $item 2 0]
      if {($x >= [lindex $columns $column]) == $side} {
        lappend centres [lindex $item 2]
      }
    }
    if {[llength $centres] == 0} {
      lappend nodes ""
      continue
    }
    set node_x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
    set node_y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
    lappend nodes [trunk_buffer clk_trunk_node[expr {2 * $column + $side}] BUFx24_ASAP7_75t_SL [list $node_x $node_y] [lindex $branches $column]]
  }

  foreach item $clusters {
    lassign $item kind cluster centre
    set node [lindex $nodes [expr {[lindex $centre 0] >= [lindex $columns $column] ? 1 : 0}]]
    set net [trunk_buffer clk_top_tap$tap BUFx16f_ASAP7_75t_SL $centre $node NETLIST]
    foreach iterm $cluster {
      $iterm connect $net
    }
    lappend ::fhc_tap_nets [$net getName]
    if {$kind eq "gate"} {
      lappend gate_taps [$net getName]
    }
    incr tap
  }
}
puts "Trunk: $tap taps, [llength $gate_taps] of them for clock gates"

# Keep the tree builder off the gate taps and the gated nets
set gated_nets [get_nets -of_objects [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == GCLK"]]
set_cts_config -skip_nets [concat $gated_nets [get_nets $gate_taps]]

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
