# fhc_lane clock tree

# Estimate clock wires as M5, which the tree routes on, instead of the platform's mean layer.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

# Add one tree buffer and its output net at a point given in microns
proc fhc_tree_buffer {name cell x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  # The net has a name of its own: a Verilog netlist cannot hold an instance and a net of one name.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Move load pins onto the output net of a driver
proc fhc_drive {driver loads} {
  set net [[$driver findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Give the centroid of some pins in microns
proc fhc_centroid {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]]
}

# Give the half perimeter of some pins' bounding box in microns
proc fhc_span {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Split pins into compact groups by halving along the longer side
# A group is split while it has more than size pins, or more than a quarter of that and a
# half perimeter above span microns.
proc fhc_split {iterms size span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set count [llength $points]
  if {$count <= $size && ($count <= $size / 4 || $width + $height <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {$count / 2}]
  return [concat [fhc_split [lrange $sorted 0 $half-1] $size $span] \
                 [fhc_split [lrange $sorted $half end] $size $span]]
}

# Drive groups of pins from new buffers at the groups' centroids, and return the buffers' inputs
proc fhc_level {prefix cell pins size span} {
  set inputs {}
  set number 0
  foreach group [fhc_split $pins $size $span] {
    set buffer [fhc_tree_buffer $prefix$number $cell {*}[fhc_centroid $group]]
    fhc_drive $buffer $group
    lappend inputs [$buffer findITerm A]
    incr number
  }
  return $inputs
}

# Find the core_clk loads
# Every load that is not a clock gate is a register clock pin.
set root_net [$block findNet core_clk]
set gates {}
set registers {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend registers $iterm
  }
}
puts "Clock tree: core_clk reaches [llength $registers] registers and [llength $gates] clock gates"

# Build a small tree under each clock gate
# A gate of at most 32 registers, such as each RE slot of a pool buffer, drives them itself from
# their centroid, in place of a leaf buffer. A larger gate gets leaf buffers over at most 16
# registers, mid buffers over pairs of leaves, and a driver beside it where it has several mids.
# A single net from a driver to leaves across the lane reached 78 fF and 256 ps at FF after
# global routing.
set gate_leaves 0
set gate_number 0
set split_gates 0
set direct_gates {}
set big_gates {}
# Gates are ICGx5, one site wider than ICGx2: as ICGx2, the byte gates' eight registers saw
# clock-pin slews up to 132 ps at TT after routing, against 60 ps (route-4).
foreach gate $gates {
  $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  # Move the gate to the centroid of its registers
  # The enable has a cycle to spare.
  lassign [fhc_centroid $loads] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  if {[llength $loads] <= 32} {
    # Split a gate whose registers span 50 um or more between it and a copy
    # Driven from one ICGx5, registers of such gates saw clock-pin slews of 60 to 104 ps at TT
    # after routing (40 gates), against at most 55 ps below that span (route-5). The copy takes
    # the same clock, enable and test enable, and the half of the registers further along the
    # longer side; each gate then stands at the centre of its half. A pool slot gate of 32
    # registers in one compact region is split too: as one ICGx5 its registers saw up to 72.1 ps
    # of clock-pin slew at TT after routing (172 pins, route-7), and split in halves of 16 they
    # came 178 to 225 ps after the pin with 47 ps of skew at the clock-tree stage (trial run).
    if {[fhc_span $loads] >= 50.0 || [llength $loads] > 16} {
      lassign [fhc_split $loads [expr {([llength $loads] + 1) / 2}] 1000] first second
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gate getName]_copy_gclk"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $second {
        $iterm disconnect
        $iterm connect $copy_net
      }
      foreach half [list $first $second] inst [list $gate $copy] {
        lassign [fhc_centroid $half] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
      }
      lappend direct_gates $copy
      incr split_gates
    }
    lappend direct_gates $gate
    incr gate_number
    continue
  }
  lappend big_gates $gate

  # Drive up to eight leaves from the gate itself, and more through mid buffers
  set leaves [fhc_level clk_gate${gate_number}_leaf BUFx16f_ASAP7_75t_SL $loads 24 60]
  if {[llength $leaves] <= 8} {
    foreach leaf $leaves {
      $leaf connect $gated_net
    }
  } else {
    set mids [fhc_level clk_gate${gate_number}_mid BUFx16f_ASAP7_75t_SL $leaves 4 80]
    foreach mid $mids {
      $mid connect $gated_net
    }
  }
  incr gate_leaves [llength $leaves]
  incr gate_number
}
puts "Clock tree: [llength $gates] clock gates, $split_gates of them split in two, [llength $direct_gates] gates driving their registers, the rest $gate_leaves leaf buffers"

# Feed the small clock gates in groups through taps and two hubs
# The tree has as few levels as the lane's size allows: every level costs about 20 ps at SS, and
# the lane's window ends 185 ps after its pin. At the clock-tree stage of the first run with the
# pool in compact groups, the deeper tree of route-6 put the registers 182 to 247 ps after the
# pin (tree-1).
set feeds [fhc_level clk_gate_feed BUFx16f_ASAP7_75t_SL [lmap gate $direct_gates {$gate findITerm CLK}] 24 40]
set feed_taps [fhc_level clk_gate_tap BUFx16f_ASAP7_75t_SL $feeds 6 80]
set gate_hubs [fhc_level clk_gate_hub BUFx24_ASAP7_75t_SL $feed_taps [expr {([llength $feed_taps] + 1) / 2}] 1000]
puts "Clock tree: [llength $gate_hubs] hubs, [llength $feed_taps] taps and [llength $feeds] feed buffers drive the small clock gates"

# Feed the large gates from a hub of their own through one level of feed buffers
set big_feeds [fhc_level clk_big_feed BUFx16f_ASAP7_75t_SL [lmap gate $big_gates {$gate findITerm CLK}] 24 40]
set big_hubs [fhc_level clk_big_hub BUFx24_ASAP7_75t_SL $big_feeds 1000 1000]
puts "Clock tree: [llength $big_hubs] hub and [llength $big_feeds] feed buffers drive the large clock gates"

# Cluster the free registers under leaf buffers, then taps and branches, with even fanout at
# each level so that the levels have even delay
# The port registers get no branch of their own: the lane's port budgets count the whole
# window of its registers.
set leaves [fhc_level clk_leaf BUFx12f_ASAP7_75t_SL $registers 24 40]
set taps [fhc_level clk_tap BUFx16f_ASAP7_75t_SL $leaves 6 80]
set branches [fhc_level clk_branch BUFx24_ASAP7_75t_SL $taps 8 1000]
puts "Clock tree: [llength $branches] branches, [llength $taps] taps and [llength $leaves] leaf buffers drive the free registers"

# Drive the branches from the centre of the core
set hub [fhc_tree_buffer clk_hub BUFx24_ASAP7_75t_SL [expr {$core_x + $core_w / 2}] [expr {$core_y + $core_h / 2}]]
fhc_drive $hub $branches

# Put the root right at the core_clk pin
# The port then drives one short wire, so the top's trunk sees a small load.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
set pin_y [expr {max([$pin_box yCenter] / double($dbu), $core_y)}]
set root [fhc_tree_buffer clk_root BUFx24_ASAP7_75t_SL $pin_x $pin_y]
[$root findITerm A] connect $root_net

# Drive the hubs from the root
set hub_inputs [concat [list [$hub findITerm A]] $gate_hubs $big_hubs]
fhc_drive $root $hub_inputs

# Move each hub half-way from its loads' centre towards the root
# The lane's port registers must come within 185 ps of the pin for the top's registers to meet
# 350 ps of insertion with 100 ps of skew across the hierarchy. With the four hubs half-way, the
# port registers came 169.4 to 182.5 ps after the pin on the clock stage's estimate, 21 to 29 ps
# sooner than with the hubs at their loads' centres, and the latest register 6 ps sooner; at the
# pin, a third or two thirds of the way they came later or the lane's window was wider (lane
# clock-tree record, "Hubs towards the pin", tree-10 to tree-13).
# Only with FHC_CLOCK=fifth, the fifth clock attempt, whose routed trial did not pass sign-off; the
# default keeps release 1.2's hubs at their loads' centres.
if {[info exists ::env(FHC_CLOCK)] && $::env(FHC_CLOCK) eq "fifth"} {
  lassign [$root getLocation] root_x root_y
  foreach iterm $hub_inputs {
    set inst [$iterm getInst]
    lassign [$inst getLocation] hub_x hub_y
    $inst setLocation [expr {($hub_x + $root_x) / 2}] [expr {($hub_y + $root_y) / 2}]
  }
}

# Give dfe_clk a root at its pin and leave the rest to the tree builder
set dfe_net [$block findNet dfe_clk]
set dfe_loads {}
set clock_nets {}
foreach iterm [$dfe_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend dfe_loads $iterm
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
set pin_box [[lindex [[$block findBTerm dfe_clk] getBPins] 0] getBBox]
set pin_y [expr {min([$pin_box yCenter] / double($dbu), $core_y + $core_h - 1.0)}]
set dfe_root [fhc_tree_buffer clk_dfe_root BUFx12f_ASAP7_75t_SL [expr {[$pin_box xCenter] / double($dbu)}] $pin_y]
[$dfe_root findITerm A] connect $dfe_net
fhc_drive $dfe_root $dfe_loads
lappend clock_nets [[$dfe_root findITerm Y] getNet]

# Join the new buffers to the supplies
global_connect

# Hand the dfe_clk nets to the flow's clock_tree_synthesis call
# The core_clk tree is complete, and a net left off this list is not buffered again.
set ::env(CTS_ARGS) [list -sink_clustering_enable -dont_use_dummy_load \
  -buf_list "BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL" \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -clk_nets [join [lmap net $clock_nets {$net getName}] " "]]
