# Core partition timing ECO, global route of the changed nets

# Route the whole design globally with no wires in place, as the partition's global route stage does, so that
# the changed nets get their share of the column and channels. Routed among the wires that stay, they found the
# column full and crossed the SRAMs on Metal4, where the SRAMs' supply pins and the grid's vias leave no room
# (86 Metal4 shorts in run r19, and about 1,500 violations after nine passes of a second round, most of them
# shorts to VDD and VSS over the SRAMs). route_eco_guides.py then gives the changed nets these guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco_applied.odb 5_route.sdc
set block [ord::get_db_block]

# Take every signal wire and guide off
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

# Route globally with the stage's derating
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.3
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_guides.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Count the nets with guides on Metal4 over the SRAMs, above their pin strips
source [file dirname [info script]]/sram_guides.tcl
puts "route eco guides: [count_sram_crossings] nets with Metal4 guides over the SRAMs"
orfs_write_db $::env(RESULTS_DIR)/5_route_eco_guides.odb
