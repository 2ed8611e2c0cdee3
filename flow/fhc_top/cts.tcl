# fhc_top clock tree settings

# Estimate clock wires as M6
# The global router keeps every clock net above the leaves on M6 and M7, and the trunk's long
# legs set the insertion, so their layer is the one to estimate with.
set_wire_rc -clock -layer M6
set buffers [list BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL]

# Build the binary tree of the fifth insertion attempt when asked
# FHC_CLOCK=fifth (or FHC_TOP_TREE=binary, make top-cts-binary) builds core_clk's whole tree in
# flow/fhc_top/binary_tree.tcl and leaves the tree builder mac_clk and apb_clk alone. Its routed
# trial met the top's insertion and skew limits but missed the skew across the hierarchy and
# sign-off, so the default stays release 1.2's trunk below; the top's clock-tree record compares
# them.
if {([info exists ::env(FHC_CLOCK)] && $::env(FHC_CLOCK) eq "fifth")
    || ([info exists ::env(FHC_TOP_TREE)] && $::env(FHC_TOP_TREE) eq "binary")} {
  source $::env(FHC_ROOT)/flow/fhc_top/binary_tree.tcl
  set ::env(CTS_ARGS) [list -sink_clustering_enable -no_insertion_delay -buf_list $buffers \
    -root_buf BUFx16f_ASAP7_75t_SL -clk_nets [join $::fhc_builder_nets " "]]
  return
}

# Build the core_clk trunk and its taps
source $::env(FHC_ROOT)/flow/fhc_top/trunk.tcl

# Build the leaf trees below the register taps
# The tree builder skips every net that touches a trunk buffer, because those are marked as
# built clock buffers of masters in its list, and the skip nets that the trunk script gave it.
# It still walks through the trunk to the register taps, whose buffers are not marked. Its
# latency balancing is off, because it put delay buffers into the trunk and balanced the
# lanes against the top's registers. The closing step balances the taps instead.
set ::env(CTS_ARGS) [list -sink_clustering_enable -no_insertion_delay -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_SL]
