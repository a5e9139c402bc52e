# Core partition cells over the SRAMs

# Move every cell that repair has dropped over an SRAM to the channel or the column edge nearest its
# pins by a route that goes around the SRAMs. Legalized where it was dropped, such a buffer lands in
# the channel above or below and leaves a net that can only cross the SRAM on Metal5, where the
# SRAM's Metal4 supply pins leave no vertical track.
proc snap_cells_off_srams {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Find the SRAMs, the two strips and the channels
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [$inst getBBox]
    }
  }
  set west_edge [$core xMin]
  set east_edge [$core xMax]
  foreach box $srams {
    if {[$box xMin] == [$core xMin]} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
  set tops [list [$core yMin]]
  set bottoms {}
  foreach box $srams {
    if {[$box xMin] == [$core xMin]} {
      lappend bottoms [$box yMin]
      lappend tops [$box yMax]
    }
  }
  set bottoms [lsort -integer $bottoms]
  set tops [lsort -integer $tops]

  # Name the place of a point: a channel of a strip, the column or an SRAM
  proc ::snap_place {x y west_edge east_edge bottoms tops} {
    if {$x > $west_edge && $x < $east_edge} {
      return column
    }
    set strip [expr {$x <= $west_edge ? "west" : "east"}]
    for {set index 0} {$index < [llength $bottoms]} {incr index} {
      if {$y < [lindex $bottoms $index]} {
        return "$strip $index"
      }
      if {$y < [lindex $tops [expr {$index + 1}]]} {
        return sram
      }
    }
    return column
  }

  # Length of a route from a to b that goes around the SRAMs through the column
  proc ::snap_distance {ax ay bx by west_edge east_edge bottoms tops} {
    set a [::snap_place $ax $ay $west_edge $east_edge $bottoms $tops]
    set b [::snap_place $bx $by $west_edge $east_edge $bottoms $tops]
    if {$a ne $b && [llength $a] == 2 && [llength $b] == 2 && [lindex $a 0] eq [lindex $b 0]} {
      set edge [expr {[lindex $a 0] eq "west" ? $west_edge : $east_edge}]
      return [expr {abs($ax - $edge) + abs($bx - $edge) + abs($ay - $by)}]
    }
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
  }

  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over {}
    foreach sram $srams {
      if {$x > [$sram xMin] && $x < [$sram xMax] && $y > [$sram yMin] && $y < [$sram yMax]} {
        set over $sram
        break
      }
    }
    if {$over eq ""} {
      continue
    }

    # Collect the other pins on the cell's signal nets
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [$other getAvgXY] found pin_x pin_y
        if {$found} {
          lappend pins [list $pin_x $pin_y]
        }
      }
    }

    # Try the channel below, the channel above and the column edge
    set edge [expr {[$over xMin] == [$core xMin] ? $west_edge + 1 : $east_edge - 1}]
    set candidates [list [list $x [expr {[$over yMin] - 1}]] [list $edge $y]]
    if {[$over yMax] < [lindex $tops end]} {
      lappend candidates [list $x [expr {[$over yMax] + 1}]]
    }
    set best {}
    set best_length {}
    foreach candidate $candidates {
      lassign $candidate cx cy
      set length 0
      foreach pin $pins {
        set length [expr {$length + [::snap_distance $cx $cy {*}$pin $west_edge $east_edge $bottoms $tops]}]
      }
      if {$best_length eq "" || $length < $best_length} {
        set best_length $length
        set best $candidate
      }
    }
    lassign $best cx cy
    if {$cy >= [$over yMax]} {
      set cy [expr {[$over yMax] + [$box getDY]}]
    } elseif {$cy < [$over yMin]} {
      set cy [expr {[$over yMin] - 2 * [$box getDY]}]
    }
    if {$cx == $edge} {
      set cx [expr {$edge == $west_edge + 1 ? $west_edge + [$box getDX] : $east_edge - 2 * [$box getDX]}]
    }
    $inst setLocation [expr {$cx - [$box getDX] / 2}] $cy
    incr moved
  }
  puts "Cells moved off the SRAMs: $moved"
}
