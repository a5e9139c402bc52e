# Core partition pins

# Keep pins off the edges that the SRAMs cover, because their obstructions block the pin layers there
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set exclude {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] / double($dbu) - 1.0}]
  set x_high [expr {[$box xMax] / double($dbu) + 1.0}]
  set y_low [expr {[$box yMin] / double($dbu) - 1.0}]
  set y_high [expr {[$box yMax] / double($dbu) + 1.0}]
  if {[$box xMin] == [$die xMin]} {
    lappend exclude -exclude left:${y_low}-${y_high}
  }
  if {[$box xMax] == [$die xMax]} {
    lappend exclude -exclude right:${y_low}-${y_high}
  }
  if {$die_top - [$box yMax] / double($dbu) < 10.0} {
    lappend exclude -exclude top:${x_low}-${x_high}
  }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $exclude]

# Place each interface on the edge that faces its logic
set_io_pin_constraint -region left:* -pin_names {lane0_* lane1_*}
set_io_pin_constraint -region right:* -pin_names {lane2_* lane3_*}
set_io_pin_constraint -region bottom:* -pin_names {pair_*}
set_io_pin_constraint -region top:* -pin_names {core_clk rst_n test_mode scan_en scan_in* scan_out* cfg_* sts_*}

# Put the clock pin at the middle of the north edge, above the center column, so that the tree's trunk
# is no longer than half the partition's width plus its height
set clock_x [expr {round(([$die xMin] + [$die xMax]) / 2.0 / 480.0) * 0.48}]
place_pin -pin_name core_clk -layer Metal4 -location [list $clock_x [expr {$die_top - 0.5}]] -pin_size {0.3 1.0}
