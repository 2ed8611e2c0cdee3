# Scan insertion

# OpenROAD's scan_replace crashes on ASAP7 and execute_dft_plan mixes clocks in a chain, so
# flops are swapped and stitched here by database edits.

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc fhc_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find the instance paths of every synchronizer in the synthesized netlist
# They stay out of the chains, so that a first stage never drives anything but the second.
proc fhc_synchronizer_paths {netlist top} {
  set children {}
  set module ""
  set handle [open $netlist]
  while {[gets $handle line] >= 0} {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> name]} {
      set module $name
      dict set children $module {}
    } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type name]} {
      dict lappend children $module [list $type $name]
    }
  }
  close $handle

  set paths {}
  set pending [list [list $top ""]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] module prefix
    set pending [lrange $pending 1 end]
    foreach child [dict get $children $module] {
      lassign $child type name
      if {[regexp {^fhc_(rst)?sync} $type]} {
        lappend paths "$prefix$name/"
      } elseif {[dict exists $children $type]} {
        lappend pending [list $type "$prefix$name/"]
      }
    }
  }
  return $paths
}

# Tell whether an instance lies under one of the paths
proc fhc_in_paths {name paths} {
  set name [string map {\\ {}} $name]
  foreach path $paths {
    if {[string first $path $name] == 0} {
      return 1
    }
  }
  return 0
}

# Swap every plain flop for its scan twin
# SDFH has only QN, like the DFFHQN that synthesis maps to, so D, CLK and QN carry over and
# the instance keeps its name for equivalence checking.
proc fhc_swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    error "scan_en has no net"
  }

  set synchronizers [fhc_synchronizer_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)]
  puts "Scan: [llength $synchronizers] synchronizers stay out of the chains"

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt] || [fhc_in_paths [$inst getName] $synchronizers]} {
      dict incr kept [$master getName]
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
  }

  puts "Scan: swapped $swapped flops for SDFH"
  dict for {master count} $kept {
    puts "Scan: kept $count $master out of the chains"
  }
  if {[dict exists $kept DFFHQx4_ASAP7_75t_R] || [dict exists $kept DFFHQx4_ASAP7_75t_L] || [dict exists $kept DFFHQx4_ASAP7_75t_SL]} {
    error "DFFHQx4 has no scan twin; it must stay in DONT_USE_CELLS"
  }
}

# Order flops along a serpentine of horizontal bands
proc fhc_serpentine {insts bands} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bottom [$core yMin]
  set height [expr {max(1, [$core dy])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(double($y - $bottom) * $bands / $height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Stitch the scan flops of each clock into its chains
# chains is a dict from a clock port to the scan port bits of its chains, in order.
proc fhc_stitch_chains {chains} {
  set block [ord::get_db_block]

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [fhc_clock_root [$inst findITerm CLK]]
    if {![dict exists $chains $root]} {
      error "scan flop [$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend domains $root $inst
  }

  dict for {root bits} $chains {
    if {![dict exists $domains $root]} {
      error "no scan flop is clocked from $root"
    }
    set flops [fhc_serpentine [dict get $domains $root] [expr {4 * [llength $bits]}]]
    set count [llength $flops]
    set chains_left [llength $bits]
    set first 0
    foreach bit $bits {
      set length [expr {($count - $first + $chains_left - 1) / $chains_left}]
      incr chains_left -1
      set chain [lrange $flops $first [expr {$first + $length - 1}]]
      incr first $length
      fhc_connect_chain $chain $bit
      puts "Scan: chain $bit on $root holds [llength $chain] flops"
    }
  }
}

# Connect one chain from scan_in[bit] to scan_out[bit]
proc fhc_connect_chain {flops bit} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port bit $bit is missing"
  }

  set previous [$scan_in getNet]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Free the output from the constant that the RTL left there for the flow to replace
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    if {![fhc_is_constant $tied]} {
      error "scan_out\[$bit\] carries a signal, not a constant"
    }
    $scan_out disconnect
    fhc_remove_unloaded $tied
  }
  $scan_out connect $previous
}

# Find the single driver of a net
proc fhc_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Tell whether a net is driven by a tie cell, directly or through buffers
proc fhc_is_constant {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [fhc_driver $net]
    if {$driver eq ""} {
      return 1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Remove a net that nothing reads any more, with the tie cells and buffers that drove it
proc fhc_remove_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        return
      }
    }
    set driver [fhc_driver $net]
    set upstream "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set upstream [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Restitching after the clock tree
# Chains stitched by location before the tree hop between leaves of the tree at almost every
# flop, and each such hop is a hold path that carries the skew between two leaves and the OCV
# derate on both branches: about 4,000 of them needed hold buffers in the lane. After the tree,
# every chain of a clock is stitched again in tree order: flops under one leaf driver follow
# each other, leaves under one parent follow each other, and parents follow a serpentine.

# Find the instance that drives an instance's pin, or "" for a port or an undriven net
proc fhc_pin_driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [fhc_driver $net]
  if {$driver eq ""} {
    return ""
  }
  return [$driver getInst]
}

# Give the clock input pin of a clock-tree cell: CLK for a gate, A for a buffer or inverter
proc fhc_clock_input {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  return $pin
}

# Order instances by a greedy nearest-neighbour walk from a point in database units
proc fhc_nearest_walk {insts x y} {
  set left {}
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    lappend left [list $inst $ix $iy]
  }
  set result {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend result [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return $result
}

# Give the centroid of instances in database units
proc fhc_inst_centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Find the net that a scan input port carries to its chain, through port buffers
proc fhc_chain_head {bit} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Find the pin that takes a chain's last flop towards its scan output port: the input of the
# first buffer in front of the port, or the port itself
proc fhc_chain_tail {bit} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$bit\]"]
  set net [$bterm getNet]
  set tail $bterm
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set driver [fhc_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    set upstream [$input getNet]
    set others 0
    foreach term [$upstream getITerms] {
      if {[$term isInputSignal] && $term ne $input} {
        incr others
      }
    }
    if {$others > 0 || [llength [$upstream getBTerms]] > 0} {
      set tail $input
      break
    }
    set tail $input
    set net $upstream
  }
  return $tail
}

# Give the centre of a port in database units
proc fhc_port_xy {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take from flops the one nearest to a point, and give it
proc fhc_take_nearest {flops_name x y} {
  upvar $flops_name flops
  set best 0
  set best_distance -1
  set index 0
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $flop
}

# Stitch the chains of each clock again in clock-tree order
# chains is the same dict that fhc_stitch_chains took. ends, if given, is a pattern of leaf
# drivers whose flops start and end the chains of that clock: each chain then begins with the
# such flop nearest to its scan input and ends with the one nearest to its scan output. A block
# whose port registers sit on an early branch of the tree so keeps its scan ports' timing, at
# the level above, close to that of its functional ports.
proc fhc_restitch_chains {chains {ends {}} {order tree}} {
  set block [ord::get_db_block]

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [fhc_clock_root [$inst findITerm CLK]]
    if {![dict exists $chains $root]} {
      error "scan flop [$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend domains $root $inst
  }

  dict for {root bits} $chains {
    set flops [dict get $domains $root]

    # Leaf groups under their parents
    set leaves {}
    foreach flop $flops {
      set leaf [fhc_pin_driver_inst [$flop findITerm CLK]]
      set leaf_name [expr {$leaf eq "" ? "" : [$leaf getName]}]
      dict lappend leaves $leaf_name $flop
    }
    set parents {}
    dict for {leaf_name members} $leaves {
      set parent_name ""
      if {$leaf_name ne ""} {
        set parent [fhc_pin_driver_inst [fhc_clock_input [$block findInst $leaf_name]]]
        if {$parent ne ""} {
          set parent_name [$parent getName]
        }
      }
      dict lappend parents $parent_name $leaf_name
    }

    # Parents along a serpentine of their centroids
    set core [$block getCoreArea]
    set bands [expr {4 * [llength $bits]}]
    set keyed {}
    dict for {parent_name leaf_names} $parents {
      set members {}
      foreach leaf_name $leaf_names {
        lappend members {*}[dict get $leaves $leaf_name]
      }
      lassign [fhc_inst_centroid $members] x y
      set band [expr {min($bands - 1, int(double($y - [$core yMin]) * $bands / max(1, [$core dy])))}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $parent_name]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # Leaves of a parent, and flops of a leaf, by nearest neighbour from where the walk stands
    lassign [fhc_inst_centroid $flops] x y
    set x [$core xMin]
    set ordered {}
    foreach item $keyed {
      set parent_name [lindex $item 2]
      set leaf_names [dict get $parents $parent_name]
      set anchors {}
      set by_anchor {}
      foreach leaf_name $leaf_names {
        set members [dict get $leaves $leaf_name]
        lassign [fhc_inst_centroid $members] cx cy
        lappend anchors [list $leaf_name $cx $cy]
      }
      # Walk the leaves' centroids
      while {[llength $anchors] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach anchor $anchors {
          set distance [expr {abs([lindex $anchor 1] - $x) + abs([lindex $anchor 2] - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set leaf_name [lindex [lindex $anchors $best] 0]
        set anchors [lreplace $anchors $best $best]
        set walk [fhc_nearest_walk [dict get $leaves $leaf_name] $x $y]
        lappend ordered {*}$walk
        lassign [[lindex $walk end] getLocation] x y
      }
    }
    if {[llength $ordered] != [llength $flops]} {
      error "restitching $root ordered [llength $ordered] of [llength $flops] flops"
    }

    # Order by placement instead where the leaves spread their flops wide
    if {$order eq "place"} {
      set ordered [fhc_serpentine $flops $bands]
    } elseif {$order ne "tree"} {
      error "unknown scan order '$order'"
    }

    # Chain ends from the early leaves
    set heads_flops {}
    set tails_flops {}
    if {[dict exists $ends $root]} {
      set pattern [dict get $ends $root]
      set candidates {}
      foreach flop $ordered {
        set leaf [fhc_pin_driver_inst [$flop findITerm CLK]]
        if {$leaf ne "" && [string match $pattern [$leaf getName]]} {
          lappend candidates $flop
        }
      }
      if {[llength $candidates] < 2 * [llength $bits]} {
        error "restitching $root found [llength $candidates] flops under $pattern for [llength $bits] chains"
      }
      set taken [dict create]
      foreach bit $bits {
        set head [fhc_take_nearest candidates {*}[fhc_port_xy "scan_in\[$bit\]"]]
        set tail [fhc_take_nearest candidates {*}[fhc_port_xy "scan_out\[$bit\]"]]
        lappend heads_flops $head
        lappend tails_flops $tail
        dict set taken [$head getName] 1
        dict set taken [$tail getName] 1
      }
      # The other flops keep their place in tree order
      set kept {}
      foreach flop $ordered {
        if {![dict exists $taken [$flop getName]]} {
          lappend kept $flop
        }
      }
      set ordered $kept
    }

    # Heads and tails of the chains, then every scan input freed
    set heads {}
    set tails {}
    foreach bit $bits {
      lappend heads [fhc_chain_head $bit]
      lappend tails [fhc_chain_tail $bit]
    }
    set freed {}
    foreach flop $flops {
      set si [$flop findITerm SI]
      set net [$si getNet]
      $si disconnect
      if {$net ne "NULL"} {
        dict set freed [$net getName] $net
      }
    }
    foreach tail $tails {
      set net [$tail getNet]
      $tail disconnect
      if {$net ne "NULL"} {
        dict set freed [$net getName] $net
      }
    }

    # Connect the chains in order, with even lengths
    set count [llength $ordered]
    set chains_left [llength $bits]
    set first 0
    foreach bit $bits head $heads tail $tails head_flop $heads_flops tail_flop $tails_flops {
      set length [expr {($count - $first + $chains_left - 1) / $chains_left}]
      incr chains_left -1
      set previous $head
      set hops 0
      set last_leaf ""
      set members [lrange $ordered $first [expr {$first + $length - 1}]]
      if {$head_flop ne ""} {
        set members [concat [list $head_flop] $members [list $tail_flop]]
      }
      foreach flop $members {
        set si [$flop findITerm SI]
        $si connect $previous
        set qn [$flop findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
          $qn connect $previous
        }
        set leaf [fhc_pin_driver_inst [$flop findITerm CLK]]
        if {$leaf ne $last_leaf} {
          incr hops
          set last_leaf $leaf
        }
      }
      $tail connect $previous
      incr first $length
      puts "Scan: chain $bit on $root restitched with [llength $members] flops under $hops leaf changes"
    }

    # Remove buffers and nets that only the old chains read
    # Only a net that a buffer drives is taken away; a flop's output always has a load again.
    set removed 0
    dict for {name net} $freed {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set driver [fhc_driver $net]
      if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set loaded 0
        foreach term [$net getITerms] {
          if {[$term isInputSignal]} {
            set loaded 1
          }
        }
        if {!$loaded && [llength [$net getBTerms]] == 0} {
          fhc_remove_unloaded $net
          incr removed
        }
      }
    }
    puts "Scan: $root restitched, $removed buffered scan nets removed"
  }
}
