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
# Spread each lane over three of its side's six openings, a third of its pins in each, since the
# banks' own wires fill most of each channel's mouth
set openings {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$die xMin]} {
    lappend openings [expr {[[$inst getBBox] yMin] / double($dbu)}]
  }
}
set openings [lsort -real $openings]
set spans {}
set bottom [expr {[$die yMin] / double($dbu)}]
foreach sram_bottom $openings {
  lappend spans [list $bottom $sram_bottom]
  set bottom [expr {$sram_bottom + 336.46}]
}
lappend spans [list $bottom $die_top]
set lane_spans {0 {0 1 2} 1 {3 4 5} 2 {0 1 2} 3 {3 4 5}}
foreach lane {0 1 2 3} {
  set names [list lane${lane}_valid lane${lane}_head lane${lane}_last lane${lane}_ok]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "lane${lane}_data\[$bit\]"
  }
  set side [expr {$lane < 2 ? "left" : "right"}]
  set share [expr {([llength $names] + 2) / 3}]
  foreach span [dict get $lane_spans $lane] part {0 1 2} {
    lassign [lindex $spans $span] low high
    set group [lrange $names [expr {$part * $share}] [expr {$part * $share + $share - 1}]]
    set_io_pin_constraint -region [format "%s:%.2f-%.2f" $side [expr {$low + 1.0}] [expr {$high - 1.0}]] -pin_names $group
  }
}
set_io_pin_constraint -region bottom:* -pin_names {pair_*}
set_io_pin_constraint -region top:* -pin_names {core_clk rst_n test_mode scan_en scan_in* scan_out* cfg_* sts_*}

# Put the clock pin at the middle of the north edge, above the center column, so that the tree's trunk
# is no longer than half the partition's width plus its height
set clock_x [expr {round(([$die xMin] + [$die xMax]) / 2.0 / 480.0) * 0.48}]
place_pin -pin_name core_clk -layer Metal4 -location [list $clock_x [expr {$die_top - 0.5}]] -pin_size {0.3 1.0}
