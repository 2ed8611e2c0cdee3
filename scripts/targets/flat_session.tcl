# Flat timing of fhc_top and its lanes

set out $::env(TARGETS_OUT)
set lanes $::env(TARGETS_LANES)
set start [clock seconds]
puts "Flat: mode $::env(TARGETS_MODE), corner $::env(TARGETS_CORNER)"

proc names {pins} {
  return [lmap pin $pins {get_full_name $pin}]
}

# Read the corner's libraries
catch {suppress_msg 1212}
foreach lib $::env(TARGETS_LIBS) {
  read_liberty $lib
}

# Link the top over the lane's own netlist
read_verilog $::env(TARGETS_LANE_NETLIST)
read_verilog $::env(TARGETS_TOP_NETLIST)
link_design fhc_top
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} {
    error "the top has no instance $lane"
  }
}
puts "Flat: linked [llength [get_cells -hierarchical *]] instances"

# Read parasitics, each lane copy under its own instance
read_spef $::env(TARGETS_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(TARGETS_LANE_SPEF)
}
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set stream [open $out/annotation.txt w]
puts $stream $annotation
close $stream

# Count unannotated drivers that have a load
set missing 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set name [string trim $name]
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    incr missing
    continue
  }
  set loads [get_fanout -from $object -flat -pin_levels 1]
  if {[llength [lsearch -all -inline -not -exact [names $loads] $name]] > 0} {
    incr missing
  }
}
puts "FIGURE unannotated_drivers $missing"
puts "Flat: parasitics read after [expr {[clock seconds] - $start}] s"

# Constrain the mode
# Register clock pins see the built tree only from the clock tree stage on.
set ::clock_tree_built $::env(TARGETS_TREE)
set sdc $::env(TARGETS_SDC)

# Select the corner's reference points of the hand-off constraints
set corner_variable $::env(TARGETS_CORNER_VARIABLE)
if {$corner_variable ne ""} {
  set ::$corner_variable $::env(TARGETS_CORNER)
}

cd $::env(TARGETS_ROOT)
source $sdc
if {$corner_variable ne ""} {
  puts "Flat: $corner_variable $::env(TARGETS_CORNER), reference points [lsort -stride 2 [array get arrival]]"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Lane input FIFOs
# Each lane's own constraints bound its dfe_clk to core_clk crossing to one core_clk period and
# drop hold there. The top's constraints see a lane only through its timing model, which has no
# such path, so the same bound is set here for every copy.
set bound [get_property [get_clocks core_clk] period]
foreach lane $lanes {
  set dfe_clock [get_clocks dfe_clk[string range $lane end end]]
  set_max_delay $bound -ignore_clock_latency -from $dfe_clock -to [get_clocks core_clk]
  set_false_path -hold -from $dfe_clock -to [get_clocks core_clk]
  set_max_delay $bound -ignore_clock_latency -from [get_clocks core_clk] -to $dfe_clock
  set_false_path -hold -from [get_clocks core_clk] -to $dfe_clock
}
puts "Flat: constraints read from $sdc after [expr {[clock seconds] - $start}] s"

# Report untimed endpoints and registers
with_output_to_variable unchecked {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set stream [open $out/check_setup.txt w]
puts $stream $unchecked
close $stream

if {$::env(TARGETS_SLACK)} {
  # Sum slack of each check
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      incr failing [expr {[get_property $path slack] < 0}]
    }
    puts "FIGURE ${check}_wns $worst"
    puts "FIGURE ${check}_tns $total"
    puts "FIGURE ${check}_failing $failing"
  }

  # List the worst paths
  foreach {check side} {setup max hold min} {
    set stream [open $out/${check}_worst.tsv w]
    foreach path [find_timing_paths -path_delay $side -group_path_count $::env(TARGETS_PATHS) \
                    -endpoint_path_count 1 -sort_by_slack] {
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
      puts $stream [join [list [get_property $path slack] $clock $from $to] "\t"]
    }
    close $stream
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $out/${check}_paths.txt
  }
  puts "Flat: slack read after [expr {[clock seconds] - $start}] s"
}

if {$::env(TARGETS_CLOCKS)} {
  # Read arrival at every register clock pin, by clock
  set stream [open $out/registers.tsv w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock_pins -edge_triggered -clock $name] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      puts $stream [join [list $name [get_full_name $pin] $cell $early $late] "\t"]
    }
  }
  close $stream

  # Trace registers on each side of every lane pin
  set stream [open $out/boundary.tsv w]
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      set starts [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
      set ends [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]
      puts $stream [join [list [get_full_name $pin] [join [names $starts]] [join [names $ends]]] "\t"]
    }
  }
  close $stream

  # Read arrival at each lane's clock pins
  # A hierarchical pin has no timing node, so its arrival is read at the cells that it feeds.
  set stream [open $out/lane_pins.tsv w]
  foreach lane $lanes {
    foreach pin [get_pins $lane/*_clk] {
      foreach load [get_fanout -from $pin -flat -pin_levels 1] {
        if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
          continue
        }
        set early [get_property $load arrival_min_rise]
        set late [get_property $load arrival_max_rise]
        puts $stream [join [list [get_full_name $pin] [get_full_name $load] $early $late] "\t"]
      }
    }
  }
  close $stream

  # Trace the registers that drive each SRAM
  set stream [open $out/srams.tsv w]
  foreach sram [get_cells -hierarchical * -filter "ref_name=~fakeram_*"] {
    set clock [get_pins -of_objects $sram -filter "is_clock==1"]
    if {[llength $clock] != 1} {
      error "[get_full_name $sram] has [llength $clock] clock pins"
    }
    set inputs [get_pins -of_objects $sram -filter "direction==input&&is_clock==0"]
    set starts [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled]
    set early [get_property $clock arrival_min_rise]
    set late [get_property $clock arrival_max_rise]
    puts $stream [join [list [get_full_name $clock] $early $late [join [names $starts]]] "\t"]
  }
  close $stream
  puts "Flat: clock arrivals read after [expr {[clock seconds] - $start}] s"
}

if {$::env(TARGETS_SLEW)} {
  # Read slew at every pin of the clock network
  # Leaf cells are taken first, because is_clock on a hierarchical pin crashes the timer.
  set stream [open $out/clock_slew.tsv w]
  set leaves [get_cells -hierarchical * -filter "is_hierarchical==0"]
  foreach pin [get_pins -of_objects $leaves -filter "is_clock==1"] {
    puts $stream [join [list [get_full_name $pin] [get_property $pin slew_max]] "\t"]
  }
  close $stream
  puts "Flat: clock slews read after [expr {[clock seconds] - $start}] s"
}
puts "Flat: done"
