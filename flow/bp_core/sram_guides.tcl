# Nets with global-route guides on Metal4 over an SRAM

proc count_sram_crossings {} {
  set block [ord::get_db_block]
  set strip [expr {45 * [$block getDbUnitsPerMicron]}]
  set sram_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_boxes [$inst getBBox]
    }
  }

  set crossing_nets 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "Metal4"} {
        continue
      }
      set box [$guide getBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set over 0
      foreach sram $sram_boxes {
        if {$x > [$sram xMin] && $x < [$sram xMax] && $y > [$sram yMin] + $strip && $y < [$sram yMax] - $strip} {
          set over 1
        }
      }
      if {$over} {
        incr crossing_nets
        break
      }
    }
  }
  return $crossing_nets
}
