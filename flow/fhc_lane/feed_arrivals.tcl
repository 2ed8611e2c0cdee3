# Clock arrivals by feed buffer of the lane's clock gates
#
# Prints, for each feed buffer of the small and the large clock gates (clk_gate_feed*,
# clk_big_feed*), its gates, the rising arrival at its input and output, and the range of
# arrivals at the registers below its gates, at the one corner loaded (CORNERS=slow), without
# derate. FHC_DB names the database; with FHC_SPEF the wires are read from that extraction (such
# as sign-off's parasitics/SS.spef), otherwise from the placement estimate with clock wires as
# M5, as the tree stage estimates them. Run through the flow's run target, for example:
#
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/fhc_lane/config.mk WORK_HOME=build/fhc_lane \
#     CORNERS=slow run RUN_SCRIPT=flow/fhc_lane/feed_arrivals.tcl FHC_DB=.../4_cts.odb
#
# with FHC_ROOT and FHC_RTL set as the project's Makefile sets them.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FHC_DB)
set ::clock_tree_built 1
read_sdc $::env(FHC_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
# No derate: the figures are the tree's own delays
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {[info exists ::env(FHC_SPEF)]} {
  read_spef $::env(FHC_SPEF)
} else {
  estimate_parasitics -placement
}
# Build the timing graph before reading arrivals
report_worst_slack -max

set block [ord::get_db_block]
set feeds 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clk_big_feed* $name] && ![string match clk_gate_feed* $name]} {
    continue
  }
  incr feeds
  set gates {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gates [$iterm getInst]
    }
  }
  set arrival_in [get_property [get_pins $name/A] arrival_max_rise]
  set arrival_out [get_property [get_pins $name/Y] arrival_max_rise]
  if {$arrival_in eq "" || $arrival_out eq ""} {
    error "feed arrivals: no arrival at $name"
  }
  # Walk from each gate's output through buffers and gates down to the register clock pins
  set low 1e9
  set high -1e9
  set registers 0
  foreach gate $gates {
    set stack [list [[$gate findITerm GCLK] getNet]]
    while {[llength $stack] > 0} {
      set net [lindex $stack 0]
      set stack [lrange $stack 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master]} {
          lappend stack [[$load findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          lappend stack [[$load findITerm GCLK] getNet]
        } else {
          set arrival [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
          if {$arrival eq ""} {
            error "feed arrivals: no arrival at [$load getName]"
          }
          set low [expr {min($low, $arrival)}]
          set high [expr {max($high, $arrival)}]
          incr registers
        }
      }
    }
  }
  if {$registers == 0} {
    error "feed arrivals: no register below $name"
  }
  lassign [$inst getLocation] x y
  puts [format "FEED %-18s gates %2d in %6.1f out %6.1f registers %4d from %6.1f to %6.1f at %6.1f %6.1f" \
    $name [llength $gates] $arrival_in $arrival_out $registers $low $high [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
if {$feeds == 0} {
  error "feed arrivals: no feed buffer in $::env(FHC_DB)"
}
