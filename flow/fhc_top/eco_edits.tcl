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
