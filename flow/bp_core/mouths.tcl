# Core partition channel mouths

# Split every signal net that has pins inside a channel and pins elsewhere at that channel's mouth.
# A buffer at the column edge then joins the part in the channel, which runs along it, to the part
# outside. Without it the Steiner tree of a net with pins in two channels, or in a channel and far
# up or down the column, has branch points over the SRAMs, where no vertical track is free, and
# global routing cannot clear it.
proc split_channel_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffer_width [$buffer_master getWidth]

  # Find the channels below the SRAMs, and the mouth of each at the column edge
  set channels {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] - round(60.0 * $dbu)}]
    if {[$box xMin] == [[$block getCoreArea] xMin]} {
      set mouth_x [expr {[$box xMax] + round(3.0 * $dbu)}]
    } else {
      set mouth_x [expr {[$box xMin] - round(3.0 * $dbu) - $buffer_width}]
    }
    set mouth_y [expr {($bottom + [$box yMin]) / 2}]
    lappend channels [list [$box xMin] $bottom [$box xMax] [expr {[$box yMin] + round(1.0 * $dbu)}] $mouth_x $mouth_y]
  }

  # Name the channel of a point, or -1 outside every channel
  proc ::channel_of {x y channels} {
    set index 0
    foreach channel $channels {
      lassign $channel x_low y_low x_high y_high
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        return $index
      }
      incr index
    }
    return -1
  }

  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }

  # Number new buffers after those of an earlier pass
  set first 0
  foreach inst [$block getInsts] {
    if {[regexp {^mouth_(in|out)_[0-9]+_([0-9]+)$} [$inst getName] -> side number] && $number >= $first} {
      set first [expr {$number + 1}]
    }
  }

  set buffers 0
  set new_buffers [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]

    # Sort the net's pins by channel, and find its driver's channel
    set pins [dict create]
    set driver_channel {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set channel [::channel_of $x $y $channels]

      # A mouth buffer's pin on the channel side counts as in its channel, wherever legalization put it
      if {[regexp {^mouth_(in|out)_([0-9]+)_[0-9]+$} [[$iterm getInst] getName] -> side buffer_channel]} {
        set pin [[$iterm getMTerm] getName]
        if {($side eq "out" && $pin eq "A") || ($side eq "in" && $pin eq "X")} {
          set channel $buffer_channel
        } else {
          set channel -1
        }
      }
      dict lappend pins $channel [list iterm $iterm]
      if {[$iterm isOutputSignal]} {
        set driver_channel $channel
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set channel [::channel_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $channels]
      dict lappend pins $channel [list bterm $bterm]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_channel $channel
      }
    }
    if {[dict size $pins] < 2 || $driver_channel eq ""} {
      continue
    }

    # Split off one channel: the driver's, so that the rest is handled on the new net, or else any other
    if {$driver_channel >= 0} {
      set channel $driver_channel
    } else {
      set channel [lindex [lsearch -all -inline -not [dict keys $pins] -1] 0]
    }
    set side [expr {$channel == $driver_channel ? "out" : "in"}]
    set new_net [odb::dbNet_create $block "mouth_net_[expr {$first + $buffers}]"]
    set buffer [odb::dbInst_create $block $buffer_master "mouth_${side}_${channel}_[expr {$first + $buffers}]"]
    lassign [lindex $channels $channel] x_low y_low x_high y_high mouth_x mouth_y
    $buffer setLocation $mouth_x [expr {$mouth_y - [$buffer_master getHeight] / 2}]
    dict lappend new_buffers $channel $buffer
    incr buffers

    # Move the pins on the far side of the buffer to the new net
    dict for {place members} $pins {
      set far [expr {$channel == $driver_channel ? $place != $channel : $place == $channel}]
      if {!$far} {
        continue
      }
      foreach member $members {
        lassign $member kind term
        $term disconnect
        $term connect $new_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net

    # Look again at the part that may still reach another channel
    if {$channel == $driver_channel} {
      lappend nets $new_net
    } else {
      lappend nets $net
    }
  }

  # Pack each mouth's buffers in rows along the column edge, nearest the channel first, and fix them
  # Left to the legalizer, they spill into the channel, where their column side would cross the SRAMs.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set margin [expr {round(12.0 * $dbu)}]
  dict for {channel members} $new_buffers {
    lassign [lindex $channels $channel] x_low y_low x_high y_high mouth_x mouth_y
    set west [expr {$mouth_x > $x_high}]
    set edge [expr {$west ? $x_high + $margin : $x_low - $margin}]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($row_y - $mouth_y) < round(60.0 * $dbu) && [$box xMin] <= $edge && [$box xMax] >= $edge} {
        lappend rows [list [expr {abs($row_y - $mouth_y)}] $row]
      }
    }
    set rows [lsort -integer -index 0 $rows]

    # Start each row after the mouth buffers that an earlier pass fixed there
    set frontier {}
    foreach entry $rows {
      set box [[lindex $entry 1] getBBox]
      set start $edge
      foreach inst [$block getInsts] {
        if {![regexp {^mouth_(in|out)_} [$inst getName]] || [$inst getPlacementStatus] ne "FIRM"} {
          continue
        }
        set inst_box [$inst getBBox]
        if {[$inst_box yMin] != [$box yMin]} {
          continue
        }
        set reach [expr {round(200.0 * $dbu)}]
        if {$west && [$inst_box xMin] >= $edge - $margin && [$inst_box xMin] < $edge + $reach} {
          set start [expr {max($start, [$inst_box xMax])}]
        } elseif {!$west && [$inst_box xMax] <= $edge + $margin && [$inst_box xMax] > $edge - $reach} {
          set start [expr {min($start, [$inst_box xMin])}]
        }
      }
      lappend frontier $start
    }

    foreach buffer $members {
      set width [[$buffer getMaster] getWidth]
      set best {}
      set best_cost {}
      for {set index 0} {$index < [llength $rows]} {incr index} {
        set cost [expr {abs([lindex $frontier $index] - $edge) + [lindex $rows $index 0]}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best $index
        }
      }
      set row [lindex $rows $best 1]
      set row_x [[$row getBBox] xMin]
      set x [lindex $frontier $best]
      if {!$west} {
        set x [expr {$x - $width}]
      }
      set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
      if {$west && $x < [lindex $frontier $best]} {
        set x [expr {$x + $site_width}]
      }
      $buffer setOrient [$row getOrient]
      $buffer setLocation $x [[$row getBBox] yMin]
      $buffer setPlacementStatus FIRM
      lset frontier $best [expr {$west ? $x + $width : $x}]
    }
  }
  puts "Channel nets split at their mouths: $buffers buffers"
}
