# Core partition channel mouths

# Split every signal net that has several pins inside a channel and pins elsewhere, by a buffer among
# its pins in the channel. The buffer then joins the part in the channel to the part outside by one
# branch, which leaves the channel at its mouth. Without it the Steiner tree of a net with pins in two channels, or in a channel and far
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
    set bottom [expr {[$box yMin] - round(80.0 * $dbu)}]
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

    # Leave a net with one pin in one channel and the rest outside every channel. The Steiner points of
    # such a tree lie at the median x of its pins, in the column, and the one branch into the channel is a
    # two-pin segment whose L shape the router turns away from the SRAMs. A buffer there only crowds the
    # mouth with pins.
    # A lone channel pin more than 300 um from its mouth is split off too, by a buffer halfway between the
    # mouth and the pin: in run r24 the worst setup paths were such nets, a crossbar gate in the column driving
    # about 430 fF across 1,170 um into a bank register far along its channel.
    set channel_keys [lsearch -all -inline -not [dict keys $pins] -1]
    set lone_x {}
    if {[llength $channel_keys] == 1 && [llength [dict get $pins [lindex $channel_keys 0]]] == 1} {
      lassign [lindex [dict get $pins [lindex $channel_keys 0]] 0] kind term
      set box [expr {$kind eq "iterm" ? [[$term getInst] getBBox] : [$term getBBox]}]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set lone_mouth_x [lindex [lindex $channels [lindex $channel_keys 0]] 4]
      if {abs($pin_x - $lone_mouth_x) <= round(300.0 * $dbu)} {
        continue
      }
      set lone_x [expr {($pin_x + $lone_mouth_x) / 2}]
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

    # Put the buffer among its pins in the channel, where the rows are mostly free. Packed in a block at
    # the mouth, the buffers' pins crowded the gcells there and global routing overflowed around them.
    set sum_x 0
    set sum_y 0
    set count 0
    foreach member [dict get $pins $channel] {
      lassign $member kind term
      if {$kind eq "iterm"} {
        set box [[$term getInst] getBBox]
      } else {
        set box [$term getBBox]
      }
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    set x [expr {$lone_x ne "" ? $lone_x : $sum_x / $count}]
    set x [expr {min(max($x, $x_low), $x_high - $buffer_width)}]
    set y [expr {min(max($sum_y / $count, $y_low), $y_high - round(2.0 * $dbu) - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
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

  puts "Channel nets split at their mouths: $buffers buffers"
}
