# Core partition SRAM channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist

# Collect the rows of each channel, which lies below its SRAM's pin edge
# Keep 2 um from both SRAMs, as the rows are cut there.
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set channel_bottom [expr {[$box yMin] - round(80.0 * $dbu)}]
  set channel_top [expr {[$box yMin] - round(2.0 * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $channel_bottom && [$row_box yMax] <= $channel_top
        && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      lappend rows [list [$row_box yMin] $row]
    }
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  lappend channels [list $inst $rows]
}

# Find the spacer cells, widest first
set spacers {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
  lappend spacers [[ord::get_db] findMaster $name]
}

# Place each bank's registers, enable gate and ties under the SRAM pin they serve
# The placer fills empty channels with unrelated logic, whose nets then cross the SRAMs between two
# channels, where Metal2 to Metal4 are blocked. So the bank cells are fixed here first, and fixed spacer
# cells fill the rest of each channel until global placement is done. Soft blockages would do the same,
# but the global placer then counts their area inside the release engine's region and diverges.
set channel_cells 0
set channel_spacers 0
foreach channel $channels {
  lassign $channel sram rows
  set sram_box [$sram getBBox]
  if {[llength $rows] == 0} {
    utl::error FLW 910 "no rows below [$sram getName]"
  }

  # Find the cells on the SRAM's signal pins, with the pin's x position
  set wanted {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $sram || [[$cell getMaster] isBlock]} {
        continue
      }
      if {[llength [$net getITerms]] > 3} {
        continue
      }
      lappend wanted [list $pin_x [$cell getName] $cell]
    }
  }
  set wanted [lsort -integer -index 0 [lsort -unique -index 1 $wanted]]

  # Pack them row by row, nearest the SRAM first, each at the site closest to its pin
  set frontier_x {}
  set occupied {}
  foreach entry $rows {
    lappend frontier_x [[[lindex $entry 1] getBBox] xMin]
    lappend occupied {}
  }
  foreach entry $wanted {
    lassign $entry pin_x name cell
    set width [[$cell getMaster] getWidth]
    set best_cost {}
    set best_row 0
    set best_x 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row [lindex $rows $index 1]
      set row_box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set x [expr {$pin_x - $width / 2}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width / 2) / $site_width) * $site_width}]
      if {$x + $width > [$row_box xMax]} {
        set x [expr {[$row_box xMax] - $width}]
      }
      if {$x < [lindex $frontier_x $index]} {
        set x [lindex $frontier_x $index]
      }
      if {$x + $width > [$row_box xMax]} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $pin_x) + ($index * [$row_box dy])}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_row $index
        set best_x $x
      }
    }
    if {$best_cost eq ""} {
      utl::error FLW 911 "no room for $name below [$sram getName] in [llength $rows] rows"
    }
    set row [lindex $rows $best_row 1]
    $cell setOrient [$row getOrient]
    $cell setLocation $best_x [[$row getBBox] yMin]
    $cell setPlacementStatus FIRM
    lset frontier_x $best_row [expr {$best_x + $width}]
    lset occupied $best_row [concat [lindex $occupied $best_row] [list [list $best_x [expr {$best_x + $width}]]]]
    incr channel_cells
  }

  # Fill the free sites under the SRAM with fixed spacers
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index 1]
    set row_y [[$row getBBox] yMin]
    set x [[$row getBBox] xMin]
    set x [expr {max($x, [$sram_box xMin])}]
    set gaps {}
    foreach interval [lindex $occupied $index] {
      lappend gaps [list $x [lindex $interval 0]]
      set x [lindex $interval 1]
    }
    lappend gaps [list $x [expr {min([[$row getBBox] xMax], [$sram_box xMax])}]]
    foreach gap $gaps {
      lassign $gap x gap_end
      set site_width [[$row getSite] getWidth]
      set row_x [[$row getBBox] xMin]
      set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
      foreach spacer $spacers {
        set width [$spacer getWidth]
        while {$x + $width <= $gap_end} {
          set cell [odb::dbInst_create $block $spacer "channel_spacer_$channel_spacers"]
          $cell setOrient [$row getOrient]
          $cell setLocation $x $row_y
          $cell setPlacementStatus FIRM
          set x [expr {$x + $width}]
          incr channel_spacers
        }
      }
    }
  }
  puts "Channel below [$sram getName]: [llength $wanted] cells placed in [llength $rows] rows"
}
puts "Channels: $channel_cells cells fixed, $channel_spacers spacers"

# Halve the rows at the foot of the column beside the two lowest mouths
# Their channels open there at the die's south edge, so bank 0's and bank 5's wires can only turn north, and in
# run r28 11,287 of the router's 13,522 violations lay in the 260 um square at bank 0's mouth, where 1,177 cells
# of the slot manager's queue sat among them. Spacers on every other row there until global placement is done
# spread that logic up the column.
set die [$block getDieArea]
set column_left [$die xMin]
set column_right [$die xMax]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set column_left [expr {max($column_left, [$box xMax])}]
    } else {
      set column_right [expr {min($column_right, [$box xMin])}]
    }
  }
}
set foot_size [expr {round(200.0 * $dbu)}]
set foot_spacers 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] > [$die yMin] + $foot_size || (([$row_box yMin] - [$die yMin]) / [$row_box dy]) % 2 == 1} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  foreach span [list [list $column_left [expr {$column_left + $foot_size}]] [list [expr {$column_right - $foot_size}] $column_right]] {
    lassign $span x_low x_high
    set x_low [expr {max($x_low, [$row_box xMin])}]
    set x_high [expr {min($x_high, [$row_box xMax])}]
    set x [expr {[$row_box xMin] + (($x_low - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set width [[lindex $spacers 0] getWidth]
    while {$x + $width <= $x_high} {
      set cell [odb::dbInst_create $block [lindex $spacers 0] "channel_spacer_foot_$foot_spacers"]
      $cell setOrient [$row getOrient]
      $cell setLocation $x [$row_box yMin]
      $cell setPlacementStatus FIRM
      set x [expr {$x + $width}]
      incr foot_spacers
    }
  }
}
puts "Column foot: $foot_spacers spacers on every other row of two [expr {$foot_size / $dbu}] um squares"
