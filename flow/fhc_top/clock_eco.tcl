# fhc_top clock ECO on the routed database, ahead of the timing repair
#
# Sourced by flow/fhc_top/eco_edits.tcl in the ECO run (flow/common/eco.tcl), after the routed
# wires are extracted for every corner and before any repair. It reads core_clk's arrival at
# every top register on the extracted wires, groups the registers by the cell that drives their
# clock pins (a leaf buffer, a clock gate or a gate's copy), and evens the groups out:
#
# * a group whose latest register comes after the top's window at SS (340 ps, the specification's
#   350 ps less 10 ps of margin) gets its driver one size larger, and, where every group under
#   a tap is late, the tap too, in up to three passes;
# * a group whose earliest register comes more than 70 ps (the top's skew window) before the
#   latest group after those changes gets BUFx4 delay cells in front of its driver, as many as
#   bring it into the window without passing the latest;
# * a group with a register on a path to or from a lane gets them for a window of 15 ps below
#   the latest instead, and is never sped up. The lanes' port registers come about 180 to 210 ps
#   after their pins at SS, so these groups must lie near the top's latest for the skew across
#   the hierarchy: with the 40 ps window of the clock stage alone, the fifth attempt's first
#   route (route-8, eco-7) put the top's partners at 258.8 to 326.0 ps and missed that limit
#   with 131.5 ps at SS, 117.8 ps at TT and 112.2 ps at FF.
#
# That is the binary tree's clock ECO (::fhc_clock_eco_mode binary). With release 1.2's trunk, the
# default clock plan, eco_edits.tcl sources it after its other edits instead (mode trunk), and it
# evens out every top clock's groups by delay cells alone (see "Release 1.2's trunk" below).
#
# Each edit is printed with its group and its arrivals before and after, the latter on the
# extracted wires of the unchanged nets and the clock stage's estimate (M6) for the new ones. The ECO's incremental global route and its
# detailed route then route every changed net again.
#
# Arrivals are the slow corner's late arrivals without the 5% late derate, as in the clock stage.

set block [ord::get_db_block]
set ::fhc_clock_eco_high 340.0
set ::fhc_clock_eco_window 70.0
set ::fhc_clock_eco_delay 20.0
set ::fhc_clock_eco_partner_window 15.0

proc fhc_ceco_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock ECO: no arrival at [get_full_name $pin]"
  }
  return [expr {$value / 1.05}]
}

# The top's registers on paths to and from the lanes
proc fhc_ceco_partners {} {
  set partners {}
  set outputs {}
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells u_lane*]] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^(q_|sec_req|sec_port|sec_symbol|sec_parity|cfg_ack|cfg_rdata)} $name]} {
      lappend outputs $pin
    } elseif {[regexp {^(rl_|sec_r|cfg_req|cfg_write|cfg_addr|cfg_wdata)} $name]} {
      lappend inputs $pin
    }
  }
  foreach pin [concat [get_fanout -from $outputs -endpoints_only -flat] [get_fanin -to $inputs -startpoints_only -flat]] {
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
      dict set partners [get_full_name $cell] 1
    }
  }
  return $partners
}

# Group the top's core_clk registers by the driver of their clock net
proc fhc_ceco_groups {partners} {
  set groups {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match u_lane* $name] || [string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "clock ECO: no single driver on the clock net of $name"
    }
    set driver_cell [get_cells -of_objects $driver]
    set key [get_full_name $driver_cell]
    set time [fhc_ceco_arrival $pin]
    if {![dict exists $groups $key]} {
      dict set groups $key [dict create min $time max $time sum 0.0 count 0 partner 0 \
        inst [sta::sta_to_db_inst $driver_cell] cell $driver_cell]
    }
    dict with groups $key {
      set min [expr {min($min, $time)}]
      set max [expr {max($max, $time)}]
      set sum [expr {$sum + $time}]
      incr count
    }
    if {[dict exists $partners $name]} {
      dict set groups $key partner 1
    }
  }
  return $groups
}

# The next larger master of a clock driver, or nothing
proc fhc_ceco_larger {master} {
  set ladder {
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
    ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
    ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
  }
  foreach {from to} $ladder {
    if {$master eq $from} {
      return $to
    }
  }
  return ""
}

# The driver of a cell's clock input
proc fhc_ceco_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}
proc fhc_ceco_feeder {inst} {
  set net [[$inst findITerm [fhc_ceco_input $inst]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Arrivals after an edit
# Nothing is read again after the edits: reading the extracted wires once more left the
# parasitics inconsistent for the repair that follows (EST-0104 once registers had been moved,
# eco-8's first two runs). Arrivals read after an edit keep the extracted wires of the nets it
# left alone, and a pin that an edit adds to an extracted net is read without the net's wire to
# it (a probe on the route of commit 6daed13, see the trunk's section below), so the figures of
# such nets are short.
proc fhc_ceco_refresh {} {
}


# Release 1.2's trunk: even out every top clock's register groups, after the ECO's edits
#
# Sourced by flow/fhc_top/eco_edits.tcl with ::fhc_clock_eco_mode trunk when
# FHC_TRUNK_CLOCK_ECO=1 (off by default), after the repeaters on slow gate branches and the
# register moves, so that it reads the clock with them.
# For each of core_clk, mac_clk and apb_clk it groups the top's flip-flops by the cell that drives
# their clock pins and gives each group whose earliest flip-flop comes more than the window before
# the clock's latest a chain of BUFx4 delay cells, one cell at a time, until the group is inside
# the window or the next cell would carry its latest flip-flop past the clock's latest. Every
# cell's delay is read on the timer after it goes in, and the next one is counted with it. No
# group is made faster and no group passes the clock's latest, so the insertion does not grow.
#
# Two spreads of make signoff on commit 548f2a9 set the window. mac_clk's free flip-flops hang two
# builder stages below the port (81.7 to 83.7 ps at SS on the clock stage's estimate), and the 145
# behind the AXI4-Stream load gate come through the gate, hung on one of those leaves, and twelve
# cluster drivers (180.5 to 188.0 ps): 106.4 ps on the estimate and 97.6 ps in sign-off, against
# 80. core_clk's flip-flops lie within 36.7 ps on the estimate (418.8 to 455.5 ps) and spread to
# 98.5 ps once routed, where the groups behind slow gate branches come last. A window of 60 ps
# leaves 20 ps of the limit for the routing of the new nets.
#
# Its one run, on the route of commit 6daed13 (run record make signoff, "Trunk clock ECO on the
# route of commit 6daed13"), shows two faults, which keep it off by default. It read core_clk's
# latest at 476.9 ps before the branch repeaters' nets had an estimate and 450.7 ps after its
# first cell, so its goal put 1,476 cells on 1,007 of 1,053 groups. After the detailed route the
# first cell of a chain far from its gate took up to 100.6 ps at FF, where one near the gate took
# 22.3 ps and each cell about 20 ps was counted, and hold ended at -34.7 ps at FF into
# u_regs/g_cfg[1].lane_addr[6]. The cells stood beside their drivers: a pin that an edit adds to
# an extracted net is read without the net's wire to it (a BUFx4 in front of clk_gate_driver100
# read its input at 383.7 ps at SS, where the driver's own pin had read 392.8 ps).
set ::fhc_clock_eco_trunk_window 60.0
set ::fhc_clock_eco_trunk_first 25.0

# Clock pins of a clock's top flip-flops, by the cell that drives their clock net
proc fhc_ceco_by_driver {clock} {
  set found {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_lane* [get_full_name $cell]] || [string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "clock ECO: no single cell drives the clock net of [get_full_name $cell]"
    }
    dict lappend found [get_full_name [get_cells -of_objects $driver]] $pin
  }
  return $found
}

proc fhc_ceco_span {pins} {
  set times [lmap pin $pins {fhc_ceco_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

if {$::fhc_clock_eco_mode eq "trunk"} {
  set delays 0
  foreach clock {core_clk mac_clk apb_clk} {
    set groups [fhc_ceco_by_driver $clock]
    if {[dict size $groups] == 0} {
      error "clock ECO: no top flip-flops on $clock"
    }
    set spans {}
    dict for {key pins} $groups {
      dict set spans $key [fhc_ceco_span $pins]
    }
    set latest [tcl::mathfunc::max {*}[lmap {key span} $spans {lindex $span 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap {key span} $spans {lindex $span 0}]]
    set goal [expr {$latest - $::fhc_clock_eco_trunk_window}]
    puts [format "Clock ECO: %s, %d groups, flip-flops from %.1f to %.1f ps before" $clock [dict size $groups] $earliest $latest]
    set cells 0
    set delayed 0
    dict for {key span} $spans {
      lassign $span min max
      if {$min >= $goal} {
        continue
      }
      # A driver that also clocks a gate or a buffer gets the delay cells on its group's own clock
      # pins, at their centre, so that the gate's registers keep their arrival; any other gets
      # them in front of its input.
      set pins [dict get $groups $key]
      set loads [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == input"]
      if {[llength $loads] > [llength $pins]} {
        set pin $pins
        set sum_x 0.0
        set sum_y 0.0
        foreach load $pins {
          lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
          set sum_x [expr {$sum_x + $load_x}]
          set sum_y [expr {$sum_y + $load_y}]
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]
        set where "on its [llength $pins] clock pins"
      } else {
        set inst [sta::sta_to_db_inst [get_cells $key]]
        lassign [$inst getLocation] x y
        set pin [get_pins -of_objects [get_cells $key] -filter "lib_pin_name == [fhc_ceco_input $inst]"]
        set where "in front"
      }
      set step $::fhc_clock_eco_trunk_first
      set count 0
      set before_min $min
      set before_max $max
      while {$min < $goal && $max + $step <= $latest} {
        set name clk_eco_delay[incr delays]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pin \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $pin 0]] -filter "direction == output"]
        if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "BUFx4_ASAP7_75t_SL"} {
          error "clock ECO: no delay cell in front of [get_full_name [lindex $pin 0]]"
        }
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        incr count
        lassign [fhc_ceco_span [dict get $groups $key]] new_min new_max
        set step [expr {max(5.0, $new_max - $max)}]
        set min $new_min
        set max $new_max
      }
      if {$count > 0} {
        incr cells $count
        incr delayed
        puts [format "Clock ECO: %-44s %d BUFx4 delay cells %s, before %6.1f to %6.1f ps, after %6.1f to %6.1f ps" \
          $key $count $where $before_min $before_max $min $max]
      }
    }
    set after {}
    dict for {key pins} $groups {
      lappend after {*}[fhc_ceco_span $pins]
    }
    puts [format "Clock ECO: %s, %d delay cells on %d groups; flip-flops from %.1f to %.1f ps after" $clock $cells $delayed \
      [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
  }
  return
}

set partners [fhc_ceco_partners]
set before [fhc_ceco_groups $partners]
if {[dict size $before] == 0} {
  error "clock ECO: no top register groups on core_clk"
}
set latest [tcl::mathfunc::max {*}[lmap {key group} $before {dict get $group max}]]
set earliest [tcl::mathfunc::min {*}[lmap {key group} $before {dict get $group min}]]
puts [format "Clock ECO: %d groups, registers from %.1f to %.1f ps before" [dict size $before] $earliest $latest]

# Speed up the late groups, one size a pass, in up to three passes
set edits {}
set last {}
for {set pass 1} {$pass <= 3} {incr pass} {
  if {$pass > 1} {
    fhc_ceco_refresh
  }
  set groups [expr {$pass == 1 ? $before : [fhc_ceco_groups $partners]}]
  set taps {}
  set resized 0
  set next {}
  dict for {key group} $groups {
    dict with group {}
    set feeder [fhc_ceco_feeder $inst]
    if {$feeder ne ""} {
      dict lappend taps [$feeder getName] [expr {$max > $::fhc_clock_eco_high}]
    }
    if {$max <= $::fhc_clock_eco_high || $partner} {
      continue
    }
    # A further size only where the last one gained a picosecond or more
    if {$pass > 1 && (![dict exists $last $key] || [dict get $last $key] - $max < 1.0)} {
      continue
    }
    set larger [fhc_ceco_larger [[$inst getMaster] getName]]
    if {$larger eq ""} {
      continue
    }
    set old [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    lappend edits [list $key "pass $pass: driver $old to $larger" $min $max]
    dict set next $key $max
    incr resized
  }
  dict for {tap flags} $taps {
    if {[llength $flags] > 1 && [tcl::mathop::+ {*}$flags] == [llength $flags] && [string match clk_top_tap* $tap]} {
      set inst [$block findInst $tap]
      set larger [fhc_ceco_larger [[$inst getMaster] getName]]
      if {$larger ne ""} {
        set old [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $larger]
        lappend edits [list $tap "pass $pass: tap $old to $larger for its [llength $flags] late groups" "" ""]
        incr resized
      }
    }
  }
  set last $next
  if {$resized == 0} {
    break
  }
}

# Delay the early groups towards the latest group after the changes above
fhc_ceco_refresh
set middle [fhc_ceco_groups $partners]
set latest [tcl::mathfunc::max {*}[lmap {key group} $middle {dict get $group max}]]
set low [expr {min($latest, $::fhc_clock_eco_high) - $::fhc_clock_eco_window}]
set delays 0
set partner_low [expr {min($latest, $::fhc_clock_eco_high) - $::fhc_clock_eco_partner_window}]
dict for {key group} $middle {
  dict with group {}
  set goal [expr {$partner ? $partner_low : $low}]
  if {$min >= $goal} {
    continue
  }
  set room [expr {$latest - $max}]
  set count [expr {min(int(ceil(($goal - $min) / $::fhc_clock_eco_delay)), int(floor($room / $::fhc_clock_eco_delay)))}]
  if {$count <= 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == [fhc_ceco_input $inst]"]
  for {set step 0} {$step < $count} {incr step} {
    set name clk_eco_delay[incr delays]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
    # The next cell goes in front of this one; insert_buffer adds a number to the name given, so
    # the new cell is found as the driver of the load pin.
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "BUFx4_ASAP7_75t_SL"} {
      error "clock ECO: no delay cell in front of [get_full_name $pin]"
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  lappend edits [list $key "$count BUFx4 delay cells in front" $min $max]
}
fhc_ceco_refresh

# Report each edit with its group's arrivals before and after
set after [fhc_ceco_groups $partners]
foreach edit $edits {
  lassign $edit key what min max
  if {[dict exists $after $key]} {
    puts [format "Clock ECO: %-40s %-44s before %6.1f to %6.1f ps, after %6.1f to %6.1f ps" $key $what \
      $min $max [dict get $after $key min] [dict get $after $key max]]
  } else {
    puts [format "Clock ECO: %-40s %s" $key $what]
  }
}
set latest [tcl::mathfunc::max {*}[lmap {key group} $after {dict get $group max}]]
set earliest [tcl::mathfunc::min {*}[lmap {key group} $after {dict get $group min}]]
puts [format "Clock ECO: %d edits, %d delay cells; registers from %.1f to %.1f ps after" [llength $edits] $delays $earliest $latest]
