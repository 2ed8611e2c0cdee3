# fhc_lane pool groups released

# Remove the pool's placement regions once global placement has used them
# Cells that later steps add join no group, and the legalizer would move them out of a region.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  if {[string match pool_buffer_* [$region getName]]} {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
  }
}
puts "Pool groups: $released regions released"

source $::env(FHC_ROOT)/flow/common/connect.tcl
