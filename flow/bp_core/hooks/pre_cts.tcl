# Core partition before the clock tree
#
# With BP_CORE_CLOCK_TREE = trunk, build the column trunk and its taps (clock_trunk.tcl explains), and give the
# tree builder the tap nets to build below. With the stock tree (BP_CORE_CLOCK_TREE = stock) this hook does
# nothing, and the tree builder builds one tree from core_clk with the flow's settings.

if {$::env(BP_CORE_CLOCK_TREE) eq "trunk"} {
  source [file dirname [info script]]/../clock_trunk.tcl
  source [file dirname [info script]]/../../common/corner_spef.tcl
  scale_corner_wire_rc
  clock_trunk::clock_wire_rc
  clock_trunk::detach_sram_clocks
  clock_trunk::build_trunk
  # The stock step reads its arguments from CTS_ARGS when it is set; dummy loads are left out, since the taps
  # are balanced by delay pads after the tree
  set ::env(CTS_ARGS) [list -clk_nets $clock_trunk::tap_nets -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -dont_use_dummy_load]
} elseif {$::env(BP_CORE_CLOCK_TREE) ne "stock"} {
  error "pre_cts: BP_CORE_CLOCK_TREE is '$::env(BP_CORE_CLOCK_TREE)', not stock or trunk"
}
