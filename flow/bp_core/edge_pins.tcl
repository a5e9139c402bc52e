# Core partition: edge pins clear of the supply straps
#
# Each upright TopMetal1 strap lands on the south and north edge rows' Metal1 rails through a via stack whose
# Metal2 pad reaches the edge. In run r24 a pair-data pin under a VSS strap shorted to it (pair_data[23] at
# x 1158.64 um) and two broke the Metal2 spacing rule (M2.b) there. This moves each south or north edge pin
# that lies within 1 um of a strap to the nearest place on its track grid outside every strap's span, at
# least two tracks from every other pin of that edge. It runs on the placed partition, ahead of global routing:
# excluding the straps' spans at pin placement instead moved a few pins by a few microns, and the global placer
# then filled bank 0's channel at its mouth (5,075 tracks of global-route overflow there, against 128).
proc move_edge_pins_off_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set clear [expr {round(1.0 * $dbu)}]
  set pitch [expr {round(0.48 * $dbu)}]

  # The straps' spans, widened by the clearance
  set spans {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDX] < [$box getDY]} {
          lappend spans [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
        }
      }
    }
  }
  if {[llength $spans] == 0} {
    error "edge_pins: no upright TopMetal1 strap found"
  }

  # The signal pins of each edge
  set edges {bottom {} top {}}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] <= [$die yMin]} {
          dict lappend edges bottom [list $bterm $box $bpin]
        } elseif {[$box yMax] >= [$die yMax]} {
          dict lappend edges top [list $bterm $box $bpin]
        }
      }
    }
  }

  set moved 0
  dict for {edge pins} $edges {
    foreach pin $pins {
      lassign $pin bterm box bpin
      set blocked 0
      foreach span $spans {
        if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
          set blocked 1
        }
      }
      if {!$blocked} {
        continue
      }
      # Try shifts of one track, then two, and so on, either way
      set placed 0
      for {set step 1} {$step <= 40 && !$placed} {incr step} {
        foreach sign {-1 1} {
          set shift [expr {$sign * $step * $pitch}]
          set x_low [expr {[$box xMin] + $shift}]
          set x_high [expr {[$box xMax] + $shift}]
          set free [expr {$x_low >= [$die xMin] && $x_high <= [$die xMax]}]
          foreach span $spans {
            if {$x_high > [lindex $span 0] && $x_low < [lindex $span 1]} {
              set free 0
            }
          }
          foreach other [dict get $edges $edge] {
            set other_box [lindex $other 1]
            if {$other_box ne $box && abs([$other_box xMin] - $x_low) < 2 * $pitch} {
              set free 0
            }
          }
          if {$free} {
            set layer [$box getTechLayer]
            set y_low [$box yMin]
            set y_high [$box yMax]
            set old_x [$box xMin]
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            set new_box [odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high]
            $bpin setPlacementStatus $status
            # Keep the edge's list current for the next pin's check
            set updated {}
            foreach other [dict get $edges $edge] {
              lappend updated [expr {[lindex $other 1] eq $box ? [list $bterm $new_box $bpin] : $other}]
            }
            dict set edges $edge $updated
            puts [format "edge_pins: %s moved from x %.2f to %.2f um" [$bterm getName] \
              [expr {double($old_x) / $dbu}] [expr {double($x_low) / $dbu}]]
            incr moved
            set placed 1
            break
          }
        }
      }
      if {!$placed} {
        error "edge_pins: no free place for [$bterm getName] within 40 tracks"
      }
    }
  }
  puts "edge_pins: $moved pins moved off [llength $spans] straps"
}
