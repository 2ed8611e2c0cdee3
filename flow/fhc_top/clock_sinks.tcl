# fhc_top clock sinks and tree procedures

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Return the centre of a list of instance pins
proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Cut a list of pins in halves across its longer side until every part holds at most size
# pins within span microns
proc clusters_of {iterms size span} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [microns [expr {[lindex $xs end] - [lindex $xs 0]}]]
  set height [microns [expr {[lindex $ys end] - [lindex $ys 0]}]]
  if {[llength $iterms] <= $size && $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters_of [lrange $sorted 0 [expr {$half - 1}]] $size $span] [clusters_of [lrange $sorted $half end] $size $span]]
}

# Move a point east of any macro whose keep-out it falls into
proc clear_of_macros {x y} {
  set halo 2.5
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [microns [$box xMin]] - $halo && $x < [microns [$box xMax]] + $halo
        && $y > [microns [$box yMin]] - $halo && $y < [microns [$box yMax]] + $halo} {
      set x [expr {[microns [$box xMax]] + $halo + 1.0}]
    }
  }
  return [list $x $y]
}

# Place a clock buffer on a net and return the net that it drives
# Buffers marked as built by timing are left alone by the tree builder, and so are the nets
# that they touch. Taps stay unmarked, so that the builder grows a leaf tree below each.
proc trunk_buffer {name master location input {source TIMING} {clear 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  if {$clear} {
    lassign [clear_of_macros {*}$location] x y
  } else {
    lassign $location x y
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType $source
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::fhc_trunk_nets ${name}_net
  puts [format "Trunk: %-18s %-20s at %6.1f %6.1f" $name $master $x $y]
  return $output
}

# Return the centre of a cluster, or where the centre falls into a macro's keep-out, the
# location of the cluster's register nearest to it
# A register stands on a row, so the legalizer finds a site beside it. Pushing the centre east
# of the keep-out instead can carry a driver a lane's width from its registers: a cluster of
# u_ctab's answer[2] registers in the channel under the lanes got its driver 100 um away, and 17
# of its 18 clock pins saw up to 167 ps of slew at TT.
proc cluster_site {cluster} {
  lassign [centre_of $cluster] x y
  lassign [clear_of_macros $x $y] clear_x clear_y
  if {$clear_x == $x && $clear_y == $y} {
    return [list $x $y]
  }
  set best ""
  set best_distance 0.0
  foreach iterm $cluster {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set sink_x [microns $sink_x]
    set sink_y [microns $sink_y]
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $sink_x $sink_y]
      set best_distance $distance
    }
  }
  return $best
}

# Drive a large gate's registers through a BUFx16f at each cluster of up to 24 within 40 um
proc drive_gate_clusters {inst gated sinks} {
  $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach cluster [clusters_of $sinks 24 40.0] {
    set site [cluster_site $cluster]
    set driven [trunk_buffer clk_gate_driver[incr ::fhc_gate_drivers] BUFx16f_ASAP7_75t_SL $site $gated "TIMING" 0]
    set farthest 0.0
    foreach iterm $cluster {
      $iterm connect $driven
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set farthest [expr {max($farthest, abs([microns $sink_x] - [lindex $site 0]) + abs([microns $sink_y] - [lindex $site 1]))}]
    }
    set ::fhc_gate_driver_reach [expr {max($::fhc_gate_driver_reach, $farthest)}]
  }
}

set ::fhc_trunk_nets {}
set ::fhc_gate_drivers 0
set ::fhc_gate_driver_reach 0.0

# Find the clock port and the sinks on its net
set port [$block findBTerm core_clk]
set clock_net [$port getNet]
set port_box [$port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set lanes {}
set sram_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "fhc_lane"} {
    lappend lanes [list [microns [lindex [$inst getLocation] 0]] $iterm]
  } elseif {[string match fakeram_* $master]} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* $master]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $lanes] != 4} {
  error "core_clk reaches [llength $lanes] lanes, not four"
}
set lanes [lmap item [lsort -real -index 0 $lanes] {lindex $item 1}]
puts "Trunk: core_clk has [llength $register_pins] register pins, [llength $gate_pins] clock gates, [llength $sram_pins] SRAM pins, 4 lane pins"

# Free the port net for the root buffer
# The lane and SRAM clock pins stay off the clock until the leaf trees are built, so that the
# tree builder does not clock the SRAMs late. The closing step hangs them on the trunk and on
# the register tree.
foreach iterm [concat $lanes $sram_pins $gate_pins $register_pins] {
  $iterm disconnect
}
set ::fhc_sram_clock_pins [lmap iterm $sram_pins {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
set ::fhc_lane_clock_pins [lmap iterm $lanes {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
