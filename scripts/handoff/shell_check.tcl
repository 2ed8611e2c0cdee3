# fhc_top read back in an integration shell

set corner $::env(SHELL_CORNER)
set views $::env(SHELL_VIEWS)
set platform $::env(SHELL_PLATFORM)
puts "Shell: corner $corner, views from $views"

# Read the kit's abstracts and the macro's
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/fhc_top.lef

# Read the corner's flip-flops and the macro's timing model
set kit_corner [dict get {slow SS typ TT fast FF} $corner]
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
read_liberty $views/fhc_top_$corner.lib

# Compare the abstract's pins with the timing model's
set master [[ord::get_db] findMaster fhc_top]
if {$master eq "NULL"} {
  error "fhc_top.lef defines no macro fhc_top"
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_cell [get_lib_cells -quiet fhc_top/fhc_top]
if {$lib_cell eq ""} {
  error "fhc_top_$corner.lib defines no cell fhc_top in library fhc_top"
}
set lib_pins [dict create]
foreach port [get_lib_pins fhc_top/fhc_top/*] {
  if {![$port is_bus] && ![$port is_bundle]} {
    dict set lib_pins [get_name $port] [get_property $port direction]
  }
}
puts "SHELL PINS lef [dict size $lef_pins] liberty [dict size $lib_pins]"
foreach name [lsort [dict keys $lib_pins]] {
  if {![dict exists $lef_pins $name]} {
    puts "SHELL PIN_NOT_IN_LEF $name"
  } elseif {[dict get $lef_pins $name] ne [dict get $lib_pins $name]} {
    puts "SHELL PIN_DIRECTION $name lef [dict get $lef_pins $name] liberty [dict get $lib_pins $name]"
  }
}
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $lib_pins $name]} {
    puts "SHELL PIN_NOT_IN_LIBERTY $name"
  }
}

# Report the outline against the timing model's area
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set area [get_property $lib_cell area]
puts "SHELL MACRO width $width height $height liberty_area $area"

# Link the shell
read_verilog $::env(SHELL_VERILOG)
link_design fhc_shell

# Build a floorplan around the macro
# The margin is a whole number of rows and sites, so the macro sits on the placement grid.
set margin 10.8
set die_width [expr {ceil(($width + 2 * $margin) / 0.054) * 0.054}]
set die_height [expr {ceil(($height + 2 * $margin) / 0.27) * 0.27}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
puts "SHELL DIE width [format %.3f $die_width] height [format %.3f $die_height]"

# Place the macro and cut the rows under it
place_inst -name u_top -location "$margin $margin" -orientation R0 -status FIRM
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# Place each flip-flop just outside the macro pin that it serves
set block [ord::get_db_block]
set top [$block findInst u_top]
set outline [$top getBBox]
foreach {flop pin} $::env(SHELL_FLOPS) {
  set iterm [$top findITerm $pin]
  if {$iterm eq "NULL"} {
    error "u_top has no pin $pin"
  }
  set box [$iterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {[$box xMin] <= [$outline xMin]} {
    set x [expr {$x - 5}]
  } elseif {[$box xMax] >= [$outline xMax]} {
    set x [expr {$x + 2}]
  } elseif {[$box yMin] <= [$outline yMin]} {
    set y [expr {$y - 3}]
  } else {
    set y [expr {$y + 2}]
  }
  place_inst -name $flop -location "$x $y" -status PLACED
}

# Place the shell's own pins and legalize the flip-flops
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
detailed_placement
check_placement -verbose

# Constrain the shell and estimate its wires
# The clocks stay ideal, as before a clock tree. The timer then takes the insertion of the
# macro's own tree (its clock tree path arcs) off the macro's checks and clock-to-output arcs,
# as if the shell's tree were balanced to the macro's registers.
read_sdc $::env(SHELL_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report each path through the macro's pins
foreach {name through to} $::env(SHELL_PATHS) {
  set points [list -to [get_pins $to]]
  if {$through ne $to} {
    lappend points -through [get_pins $through]
  }
  foreach delay {max min} {
    set ends [find_timing_paths {*}$points -path_delay $delay]
    if {[llength $ends] == 0} {
      puts "SHELL NO_PATH $name $delay"
      continue
    }
    set end [lindex $ends 0]
    set pins [lmap point [get_property $end points] {get_full_name [get_property $point pin]}]
    set arrivals [lmap point [get_property $end points] {get_property $point arrival}]
    puts "SHELL PATH $name $delay [get_full_name [get_property $end startpoint]]\
      [get_full_name [get_property $end endpoint]] [get_property $end slack]\
      [join $pins ,] [join $arrivals ,]"
    report_checks {*}$points -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1
  }
}
puts "SHELL DONE $corner"
