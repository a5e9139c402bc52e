# Core partition after global placement

# Release the channels, so that repair, the clock tree and hold buffers can use the room beside the SRAM pins
set block [ord::get_db_block]
set removed_spacers 0
set released_cells 0
foreach inst [$block getInsts] {
  if {[string match "channel_spacer_*" [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed_spacers
  } elseif {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released_cells
  }
}
puts "Channels released: $released_cells cells, $removed_spacers spacers removed"
