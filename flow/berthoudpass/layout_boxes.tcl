# Layout picture boxes, one group a unit

read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

# Name each instance's group, fill cells aside
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {"\\" ""} [$inst getName]]
  if { [string match sg13g2_fill_* [$master getName]] } {
    continue
  }
  if { [$master isBlock] } {
    set group macro
  } elseif { [$master isPad] || [$master isCover] || [$master getName] eq "sg13g2_Corner" } {
    set group pads
  } elseif { [regexp {^(u_lane[0-3]|u_spi|u_out|u_clk_rst)/} $name -> unit] } {
    set group $unit
  } elseif { [regexp {^(clkbuf|clkload|clkinv)} $name] } {
    set group clock_tree
  } elseif { [string match core_diode_* $name] } {
    set group diodes
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Draw the keep-out as a group of its own
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "layout_boxes: wrote $::env(BOXES)"
