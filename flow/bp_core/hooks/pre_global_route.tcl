# Core partition before global routing

# Move the south and north edge pins that lie under a supply strap, ahead of the input diodes beside them
source [file dirname [info script]]/../edge_pins.tcl
move_edge_pins_off_straps

# Split any net that still leaves a channel away from its mouth
source [file dirname [info script]]/../mouths.tcl
split_channel_nets

# Take the tree's non-default rules off its nets, because with the overflow that is left global routing
# drops them a few nets at a time and starts its iterations again each time
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rules removed from $ndr_nets clock nets"

# Put an antenna diode on every input pin's net beside the pin
# The partition's abstract carries no antenna area, so the top's wire on each input would otherwise reach
# the gate inside unprotected.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] eq "core_clk"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set diode [odb::dbInst_create $block $diode_master "input_diode_$name"]
  [$diode findITerm A] connect $net
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "Input antenna diodes: $diodes"

# Legalize the diodes and connect their supplies
detailed_placement
check_placement -verbose
global_connect

# Derate Metal2 and Metal3 less than the top does. Every vertical wire runs in the center column or a
# channel, and every horizontal one of a bank runs along its channel, since over the SRAMs only Metal5 is
# free. FastRoute's region adjustments only reduce capacity, so these are set for the whole layer.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.3
