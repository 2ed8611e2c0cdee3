# Clock-tree paths of a timing model, with the blocks' own clock latency inside
# write_timing_model picks each clock's earliest and latest sink by its whole latency, the
# clock-tree path of a block's own timing model included, but writes only the wire and cell delay
# up to that sink's pin. Where the latest sink is a block (a lane partition's clock pin), the
# model's max_clock_tree_path then lies below its min_clock_tree_path: the top's fast model read
# 176.95 ps for the latest rising core_clk arrival, the lane pin's own, against 244.21 ps for the
# earliest, while that lane's registers come 186.58 ps after its pin. This procedure rewrites each
# value with the latency that report_clock_latency -include_internal_latency gives for the same
# sink, and stops where the model's value is not that report's network latency.
#
# Call it after write_timing_model, in the same session, with the model's path. It removes the
# timing derates, as write_timing_model does while it measures, and leaves them removed.

proc fhc_clock_latency_sides {clock} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock -digits 5
  set text [sta::redirect_string_end]
  set sides {}
  set edge ""
  set number {(-?[0-9]+\.[0-9]+)}
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      if {$from ne $to} {
        error "clock-tree paths: $clock reaches a sink inverted ($from -> $to), which this procedure does not handle"
      }
      set edge $from
      set network {}
      set internal {0 0}
      continue
    }
    if {$edge eq ""} {
      continue
    }
    if {[regexp "^\\s*$number\\s+network latency " $line -> value]} {
      lappend network $value
    } elseif {[regexp "^\\s*$number\\s+$number internal clock latency\\s*$" $line -> low high]} {
      set internal [list $low $high]
    } elseif {[regexp "^\\s*$number\\s+$number source latency\\s*$" $line -> low high]} {
      if {$low != 0 || $high != 0} {
        error "clock-tree paths: $clock has a source latency of $low/$high"
      }
    } elseif {[regexp "^\\s*$number\\s+$number latency\\s*$" $line -> low high]} {
      if {[llength $network] != 2} {
        error "clock-tree paths: read [llength $network] network latencies of $clock $edge, not 2"
      }
      dict set sides $edge min [list [lindex $network 0] $low]
      dict set sides $edge max [list [lindex $network 1] $high]
      foreach side {0 1} total [list $low $high] {
        set sum [expr {[lindex $network $side] + [lindex $internal $side]}]
        if {abs($sum - $total) > 0.001} {
          error "clock-tree paths: $clock $edge: network $network and internal $internal do not add up to $low/$high"
        }
      }
      set edge ""
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(min\s+max|-+|[0-9.]+\s+skew)\s*$} $line]
              && ![regexp {^Clock } $line]} {
      error "clock-tree paths: unread line of report_clock_latency for $clock: '$line'"
    }
  }
  foreach edge {rise fall} {
    if {![dict exists $sides $edge]} {
      error "clock-tree paths: report_clock_latency gave no $edge -> $edge latency for $clock"
    }
  }
  return $sides
}

proc fhc_fix_clock_tree_paths {view} {
  unset_timing_derate
  set handle [open $view]
  set text [read $handle]
  close $handle
  if {[regexp {timing_sense : negative_unate;\s*timing_type : (min|max)_clock_tree_path} $text]} {
    error "clock-tree paths: $view has an inverted clock-tree path, which this procedure does not handle"
  }
  set number {-?[0-9]+\.[0-9]+}
  set fixed 0
  set changed 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      continue
    }
    set port [get_full_name [lindex $sources 0]]
    if {[llength [get_ports -quiet $port]] != 1} {
      continue
    }
    set start [string first "    pin(\"$port\") \{" $text]
    if {$start < 0} {
      error "clock-tree paths: no pin $port in $view"
    }
    set stop [string first "\n    pin(" $text [expr {$start + 1}]]
    if {$stop < 0} {
      set stop [string first "\n  \}" $text $start]
    }
    set block [string range $text $start [expr {$stop - 1}]]
    set sides [fhc_clock_latency_sides $name]
    foreach side {min max} {
      set pattern [string map [list SIDE $side NUMBER $number] \
        {(timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")(NUMBER)("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")(NUMBER)("\);)}]
      if {![regexp $pattern $block whole head rise middle fall tail]} {
        error "clock-tree paths: no ${side}_clock_tree_path with rise and fall on $port in $view"
      }
      set values {}
      foreach edge {rise fall} written [list $rise $fall] {
        lassign [dict get $sides $edge $side] network latency
        if {abs($written - $network) > 0.001} {
          error "clock-tree paths: $port ${side} $edge reads $written in the model but $network in report_clock_latency"
        }
        if {abs($latency - $written) > 0.001} {
          puts "Handoff: $port ${side}_clock_tree_path $edge $written -> [format %.5f $latency] ps"
          incr changed
        }
        lappend values [format %.5f $latency]
        incr fixed
      }
      set block [string map [list $whole "$head[lindex $values 0]$middle[lindex $values 1]$tail"] $block]
    }
    set text "[string range $text 0 [expr {$start - 1}]]$block[string range $text $stop end]"
  }
  if {$fixed == 0} {
    error "clock-tree paths: no clock port found in $view"
  }
  set handle [open $view w]
  puts -nonewline $handle $text
  close $handle
  puts "Handoff: $fixed clock-tree path values read, $changed rewritten with the blocks' own latency"
}
