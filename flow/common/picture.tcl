# Layout picture, instance boxes for KLayout

read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

# Write each instance under its first level of hierarchy, fill cells left out
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {^([^/]+)/} [string map {"\\" ""} [$inst getName]] -> top]} {
    set group [regsub {\[[0-9]+\]} $top {}]
  } else {
    set group top
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "Wrote $::env(BOXES)"
