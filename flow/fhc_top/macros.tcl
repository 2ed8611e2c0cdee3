# fhc_top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

# Snap a coordinate to the placement sites and rows
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Snap a coordinate down to a grid, or to the nearest point of a grid with an offset
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
proc snap_offset {value pitch offset} {
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# Macro pins on the routing tracks
# The detailed router found no path to pins whose centres lie between tracks (DRT-0419, then
# DRT-0255 on the SRAMs' and lanes' nets). Tracks: M4 rows at 0.012 + 0.048k um, M5 columns at
# 0.012 + 0.048k um. A lane's pins are on M5 columns of its own grid, so its x is a multiple of
# 0.048, and of the 0.054 um site: 0.432 um. An SRAM's signal pins are M4 squares centred 0.012 um
# inside its west edge at 0.060 + 0.048k um, so its y is a multiple of 0.048, and of the 0.27 um
# row: 2.16 um. Its pin column lands on an M5 column when x is a multiple of 0.048 (R0), or of
# 0.048 plus 0.008 um once mirrored (MY, 16.72 um wide).
set lane_grid 0.432
set sram_row_grid 2.16

# Find a macro by the RTL instance that holds it, such as u_qram3 for u_qram3/u_ram
proc macro_under {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ([$inst getName] eq $name || [string first "$name/" [$inst getName]] == 0)} {
      return $inst
    }
  }
  error "no macro lies under $name"
}

# Place a macro found by its RTL instance
proc place_under {name location orientation} {
  place_macro -macro_name [[macro_under $name] getName] -location $location -orientation $orientation -exact
}

proc size_of {name} {
  set master [[macro_under $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lanes west to east along the north edge, in DFE order
# The channels share what the lanes leave of the core width.
lassign [size_of u_lane0] lane_width lane_height
set channel [expr {[snap_down [expr {($right - $left - 4 * $lane_width) / 3 + $lane_width}] $lane_grid] - $lane_width}]
puts "Macros: lane $lane_width x $lane_height um, channels $channel um"
if {$channel < 0 || $channel > 12} {
  error "lanes leave channels of $channel um, and the plan allows 0 to 12"
}
# A strip of 24 rows (6.48 um) stays free above the lanes for the DFE input port buffers. With the
# lanes flush against the core's north edge those buffers sat in the 10 um channels between the
# lanes, and global routing overflowed there by 480 tracks on M6.
set north_strip 6.48
set lane_y [snap [expr {$top - $north_strip - $lane_height}] 0.27]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_x($lane) [snap [expr {$left + $lane * ($lane_width + $channel)}] $lane_grid]
  place_under u_lane$lane [list $lane_x($lane) $lane_y] R0
}

# Queue SRAM pairs upright under their lanes
# The west SRAM is mirrored so that both pin edges face the queue logic between them.
lassign [size_of u_qram0] sram_width sram_height
set inset 25.0
set gap 4.05
set sram_y [snap_down [expr {$lane_y - $gap - $sram_height}] $sram_row_grid]
for {set lane 0} {$lane < 4} {incr lane} {
  set west [snap_offset [expr {$lane_x($lane) + $inset}] 0.048 0.008]
  set east [snap [expr {$lane_x($lane) + $lane_width - $inset - $sram_width}] 0.048]
  place_under u_qram[expr {2 * $lane}] [list $west $sram_y] MY
  place_under u_qram[expr {2 * $lane + 1}] [list $east $sram_y] R0
}

# Section-table SRAMs stacked at the west end, pins facing east
lassign [size_of u_ctab0] table_width table_height
set table_x [expr {[snap_offset $left 0.048 0.008] + ([snap_offset $left 0.048 0.008] < $left ? 0.048 : 0.0)}]
# Leave at least 1 um between them on the SRAM row grid
# Abutted, their M4 edges broke the spacing rule in detailed routing (route-1).
set table_y [expr {ceil(($sram_y + $table_height + 1.0) / $sram_row_grid - 1e-6) * $sram_row_grid}]
if {$table_y + $table_height > $lane_y - 1.0} {
  error "the section-table SRAMs reach [expr {$table_y + $table_height}] um, into the lanes at $lane_y um"
}
place_under u_ctab0 [list $table_x $table_y] MY
place_under u_ctab1 [list $table_x $sram_y] MY

# Hold every macro where it is
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
