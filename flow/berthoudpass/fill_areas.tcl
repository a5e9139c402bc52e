# Fill keep-outs from the final database

read_db $::env(BERTHOUDPASS_DB)
set block [ord::get_db_block]
set out [open $::env(BERTHOUDPASS_AREAS) w]
puts $out "dbu [$block getDefUnits]"

# Write the die and the keep-out's placement blockage
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set keep_outs 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr keep_outs
}
if { $keep_outs != 1 } {
  error "fill_areas: $keep_outs placement blockages, one keep-out expected"
}

# Write every instance box by kind: bp_core, pad ring cells, standard cells
set counts [dict create macro 0 pad 0 cell 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master isPad] || [$master isCover] || [string match sg13g2_Corner [$master getName]] } {
    set kind pad
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  dict incr counts $kind
}
close $out
puts "fill_areas: [dict get $counts macro] macros, [dict get $counts pad] pad ring cells, [dict get $counts cell] standard cells"
