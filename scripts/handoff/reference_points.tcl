# Clock arrival at the top's own flip-flops

foreach lib $::env(REFERENCE_LIBS) {
  read_liberty $lib
}
read_db $::env(REFERENCE_DB)
read_sdc $::env(REFERENCE_SDC)
read_spef $::env(REFERENCE_SPEF)
set_propagated_clock [all_clocks]
puts "Reference: $::env(REFERENCE_DB) with [file tail $::env(REFERENCE_SPEF)] in [file tail $::env(REFERENCE_SDC)]"

# Write early and late arrival of every flip-flop's clock pin, by clock and edge
# Macros (lanes and SRAMs) are left out: their registers are timed through their own views.
set stream [open $::env(REFERENCE_OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $name] {
      set cell [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isBlock]} {
        continue
      }
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      puts $stream [join [list $name $edge [get_full_name $pin] [get_property $cell ref_name] $early $late] "\t"]
    }
  }
}
close $stream
puts "Reference: done"
