# fhc_top ECO edits, made ahead of the repair on the extracted wires

# Put a repeater half-way on each slow branch from a large clock gate to a cluster driver
# A large gate drives a BUFx16f at each cluster of its registers (flow/fhc_top/trunk.tcl). The
# byte gate of u_framer sits 200 um from one of its clusters, and that driver's input reached
# 0.347 ns of slew at SS after routing against the 0.32 ns limit, which delayed the cluster's
# clock enough to miss hold from u_regs (route-4). The repair leaves clock nets alone, so each
# cluster driver whose input slew is over 90% of the limit at the slow corner gets a BUFx16f
# half-way between its gate and itself. At 80%, four more branches qualified (0.266 to 0.269 ns),
# three of them of the gate of u_ctab's answer registers, whose paths into u_lane3 already hold
# the worst skew across the hierarchy; branches inside the limit keep the delays that the tree was
# balanced with.
set limit 0.320

# Estimate new clock wires as the tree stage does (flow/fhc_top/cts.tcl)
# At the platform's clock estimate (51 ohm/um), the repeater's two nets put the cluster's clock
# 40 ps later than before and the hold repair delayed two u_regs paths into u_framer by about as
# much; once routed and extracted the clock came earlier and those paths missed setup by 22.3 ps.
set_wire_rc -clock -layer M6
set block [ord::get_db_block]

# The binary tree's clock ECO comes first (flow/fhc_top/clock_eco.tcl): it evens out the top's
# register groups on the extracted wires, and the repair below then sees the clock as it will
# be routed.
if {[$block findInst clk_lane_root] ne "NULL"} {
  set ::fhc_clock_eco_mode binary
  source $::env(FHC_ROOT)/flow/fhc_top/clock_eco.tcl
}

# Find the slow branches first, all on the extracted wires
set slow {}
foreach inst [$block getInsts] {
  if {![string match clk_gate_driver* [$inst getName]]} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/A] slew_max]
  if {$slew eq ""} {
    error "ECO edits: no slew at [$inst getName]/A"
  }
  # Properties come in the libraries' time unit, ps
  set slew_ns [expr {$slew / 1000.0}]
  if {$slew_ns > 0.9 * $limit} {
    lappend slow $inst $slew_ns
  }
}

# Then put a repeater half-way between each one's gate and itself
set repeaters 0
foreach {inst slew_ns} $slow {
  set gate ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "ECO edits: no driver on the input net of [$inst getName]"
  }
  lassign [$gate getLocation] xa ya
  lassign [$inst getLocation] xb yb
  set x [expr {($xa + $xb) / 2000.0}]
  set y [expr {($ya + $yb) / 2000.0}]
  set name [$inst getName]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [get_pins $name/A] \
    -location [list $x $y] -buffer_name ${name}_repeater -net_name ${name}_in
  puts "ECO: $name/A at [format %.3f $slew_ns] ns of slew behind [$gate getName]: BUFx16f ${name}_repeater at $x $y"
  incr repeaters
}
puts "ECO: $repeaters repeaters on clock-gate branches"

# Hang a register that its cluster driver reaches only around a macro on a nearer driver
# A cluster driver serves the registers of one gate within 40 um (flow/fhc_top/trunk.tcl), and
# some clusters lie on both sides of a queue SRAM. Most of their wires cross the SRAM, but in
# make signoff on commit cc1becd the wire of clk_gate_driver227 ran 204.5 um (M3 down to the die's
# south edge and back, around u_qram3) to reach u_qmgr's hold[52] register 27.7 um away, and
# clk_gate_driver143's ran 114.5 um to u_framer's chunk_bytes[34]; sign-off read 212.6 and 94.7
# ps of slew at their clock pins at TT against 60. A cluster-driver net whose routed wire is more
# than twice its half-perimeter (plus 10 um) has each register that stands more than 10 um from
# its driver, and more than twice as far as from another driver of the same gate, moved to that
# nearer driver. The net's pins change, so the ECO routes it again.
# The binary tree's leaf buffers (clk_top_leaf*) are treated alike, with every other leaf as a
# nearer driver, since all of them drive free core_clk registers: on the fifth attempt's route
# (route-8 with the ECO of eco-7), clk_top_leaf4 stood east of u_qram1 and reached five of its
# registers west of it and one in the strip above it, and sign-off read up to 232.8 ps of slew at
# their clock pins at TT.
proc fhc_eco_wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) \
          + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    }
  }
  return $total
}

proc fhc_eco_distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

set dbu [$block getDbUnitsPerMicron]
set detours 0
set moved 0
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clk_top_leaf* [$inst getName]]} {
    lappend leaves $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match clk_gate_driver* [$inst getName]] && ![string match clk_top_leaf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set half [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [fhc_eco_wire_length $net]
  if {$length <= 2 * ($half + 10 * $dbu)} {
    continue
  }
  incr detours
  puts "ECO: [$net getName] routed [format %.1f [expr {$length / double($dbu)}]] um over a\
    half-perimeter of [format %.1f [expr {$half / double($dbu)}]] um"
  # The other drivers of the same gate, or every other leaf
  set siblings {}
  if {[string match clk_top_leaf* [$inst getName]]} {
    set siblings [lsearch -all -inline -not -exact $leaves $inst]
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    set other [$iterm getInst]
    if {![$iterm isOutputSignal] && $other ne $inst && [string match clk_gate_driver* [$other getName]]} {
      lappend siblings $other
    }
  }
  foreach sink $sinks {
    set register [$sink getInst]
    set here [fhc_eco_distance $register $inst]
    set best ""
    foreach other $siblings {
      set there [fhc_eco_distance $register $other]
      if {$best eq "" || $there < $best_distance} {
        set best $other
        set best_distance $there
      }
    }
    if {$best eq "" || $here <= 10 * $dbu || $here <= 2 * $best_distance} {
      continue
    }
    $sink disconnect
    $sink connect [[$best findITerm Y] getNet]
    puts "ECO: [$register getName] moved from [$inst getName]\
      ([format %.1f [expr {$here / double($dbu)}]] um) to [$best getName]\
      ([format %.1f [expr {$best_distance / double($dbu)}]] um)"
    incr moved
  }
}
puts "ECO: $detours cluster-driver nets routed around a macro, $moved registers moved"

# With FHC_TRUNK_CLOCK_ECO=1, release 1.2's trunk gets a clock ECO last
# (flow/fhc_top/clock_eco.tcl): it delays the early register groups of each clock towards that
# clock's latest, on the clock as the edits above left it, so that the branch repeaters and the
# moved registers are counted. It is off by default: on the route of commit 6daed13 it left hold at -34.7 ps at FF (run record
# make signoff, "Trunk clock ECO on the route of commit 6daed13").
if {[$block findInst clk_lane_root] eq "NULL" && [info exists ::env(FHC_TRUNK_CLOCK_ECO)]
    && $::env(FHC_TRUNK_CLOCK_ECO) eq "1"} {
  set ::fhc_clock_eco_mode trunk
  source $::env(FHC_ROOT)/flow/fhc_top/clock_eco.tcl
}

# Measure the port budgets' reference points again on the routed tree
# The constraints count the port budgets from the register nearest the mean clock arrival
# (at_mean_arrival), measured when the flow read them after the tree was built, on the placement
# estimate; the written constraints keep that register. Sign-off measures on the final layout. In
# make signoff on commit cc1becd the flow's register, u_regs/g_cfg[1].lane_wdata[27], arrived
# 281.6 ps at FF and sign-off's, u_regs/g_eaxc[16].eaxc_value[9], 264.0 ps, so a scan input that
# the ECO read at +7.9 ps of hold missed by 9.7 ps in sign-off. Read again here, on the extracted
# wires and after the edits above, the repair works to at_mean_arrival's register of this session
# (flow/fhc_top/flow.sdc keeps it in every session of the flow). Sign-off counts instead from the
# reference registers that the constraints name, read on the final layout; the hand-off record
# gives the distance between the two at each corner.
set ::clock_tree_built 1
read_sdc $::env(FHC_ROOT)/flow/fhc_top/flow.sdc
set_propagated_clock [all_clocks]
if {[info exists ::core_outside] && [llength $::core_outside] == 4} {
  puts "ECO: core_clk port budgets now count from [get_full_name [lindex $::core_outside end]]"
} else {
  error "ECO edits: no reference point for core_clk's port budgets after reading the constraints again"
}
