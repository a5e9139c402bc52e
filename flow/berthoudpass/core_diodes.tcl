# Antenna diodes at bp_core's edge

# bp_core's abstract carries no antenna values, so the router's antenna check
# cannot see gates behind its inputs or the lack of a diode behind its outputs.
# Put a diode beside each input pin of bp_core and beside each gate that bp_core
# drives, then let the legalizer find them rows.
proc place_core_diodes { } {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set partition [$block findInst u_core]
  set inputs 0
  set gates 0
  foreach term [$partition getITerms] {
    set net [$term getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set places {}
    if { [$term isInputSignal] } {
      set box [$term getBBox]
      lappend places [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      incr inputs
    } elseif { [$term isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load getInst] ne $partition && [$load isInputSignal] } {
          lappend places [[$load getInst] getLocation]
          incr gates
        }
      }
    }
    foreach place $places {
      set diode [odb::dbInst_create $block $diode_master "core_diode_[incr ::core_diode_count]"]
      [$diode findITerm A] connect $net
      $diode setLocation {*}$place
      $diode setPlacementStatus PLACED
    }
  }
  puts "core_diodes: $::core_diode_count diodes, $inputs at bp_core's inputs and $gates at gates that it drives"
}
set ::core_diode_count 0
