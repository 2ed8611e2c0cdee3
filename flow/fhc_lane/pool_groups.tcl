# fhc_lane pool groups

# Give each PRB buffer of the pool a region of its own for global placement
# Each buffer's RE slots, slot gates and read multiplexer then lie together, so a slot gate
# drives its 32 registers over a few microns, and the read select stays inside the buffer.
# Left to the placer, the pool lay in bit slices and each slot spread over most of the lane
# (route-6). The regions hold only during global placement (flow/fhc_lane/pool_release.tcl),
# so that repair, tree and hold buffers are placed freely.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Lay the 18 regions out in 3 columns and 6 rows over the west 60% of the core
# The rows leave a tenth of the core free at the north edge for the input FIFO and at the south
# edge for the compressor and packer beside the pins.
set columns 3
set rows 6
set pool_x0 [$core xMin]
set pool_x1 [expr {[$core xMin] + round(0.60 * [$core dx])}]
set pool_y0 [expr {[$core yMin] + round(0.10 * [$core dy])}]
set pool_y1 [expr {[$core yMin] + round(0.90 * [$core dy])}]
set region_w [expr {($pool_x1 - $pool_x0) / $columns}]
set region_h [expr {($pool_y1 - $pool_y0) / $rows}]

# Collect each buffer's instances by name
# The database keeps the netlist's escaped brackets, as in u_stage/g_buffer\[3\].
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^u_stage/g_buffer\\?\[(\d+)\\?\]\.} [$inst getName] -> buffer]} {
    dict lappend members $buffer $inst
  }
}
if {[dict size $members] != $columns * $rows} {
  error "pool groups: found [dict size $members] buffers, expected [expr {$columns * $rows}]"
}

dict for {buffer insts} $members {
  set column [expr {$buffer % $columns}]
  set row [expr {$buffer / $columns}]
  set x0 [expr {$pool_x0 + $column * $region_w}]
  set y0 [expr {$pool_y0 + $row * $region_h}]
  set region [odb::dbRegion_create $block "pool_buffer_$buffer"]
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + $region_w}] [expr {$y0 + $region_h}]
  set group [odb::dbGroup_create $region "pool_buffer_$buffer"]
  foreach inst $insts {
    $group addInst $inst
  }
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  puts [format "Pool groups: buffer %2d, %4d instances, %.1f um2 of cells in %.1f x %.1f um" \
    $buffer [llength $insts] [expr {$area / double($dbu * $dbu)}] \
    [expr {$region_w / double($dbu)}] [expr {$region_h / double($dbu)}]]
}
