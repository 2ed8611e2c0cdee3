# fhc_top power grid

# Connect supplies, the lanes' and SRAMs' pins too
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 and M6 straps, an M8 and M9 mesh with the supply pins on M9
# The M6 straps leave tracks free between them for the clock trunk's east-west legs. Sparse M7
# straps carry the M6 straps up to the mesh, since pdngen cannot stack cuts from M6 to M8 alone.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# At a pitch of 25.2 um for M7 to M9 the static drop on VSS reached 2.44% at the lanes against
# the top's 2% (route-2); M8 and M9 carry no signals, and M7 gives up about 9% of its tracks.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.0 -pitch 12.6 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.0 -pitch 12.6 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.0 -pitch 12.6 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the cuts above M6 and between M8 and M9 as the deck wants.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: join their M4 supply bars from the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Lanes: join their M5 supply pins from the M6 straps that cross them
define_pdn_grid -name lane -voltage_domains CORE -macro -cells {fhc_lane} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lane -layers {M5 M6}
