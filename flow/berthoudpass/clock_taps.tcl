# core_clk taps by region

# Give each region of the top its own core_clk tap, a buffer at the centroid
# of the region's sinks, and bp_core's clock pin a tap of its own. The tree
# builder then balances the taps from the pad, and builds a tree below each tap
# inside its region. As one tree over all sinks, centred over bp_core, it
# reached the output registers below bp_core last.
proc add_clock_taps { } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set pad [$block findInst u_pad_core_clk]
  set root [[$pad findITerm p2c] getNet]
  set partition [[$block findInst u_core] getBBox]

  # Sort the root net's sinks by region around bp_core
  set regions [dict create]
  foreach term [$root getITerms] {
    set inst [$term getInst]
    if { $inst eq $pad } {
      continue
    }
    if { [$inst getName] eq "u_core" } {
      set region core
      lassign [$term getAvgXY] found x y
    } else {
      lassign [$inst getLocation] x y
      if { $y >= [$partition yMax] } {
        set region north
      } elseif { $y < [$partition yMin] } {
        set region south
      } elseif { $x < [$partition xMin] } {
        set region west
      } else {
        set region east
      }
    }
    dict lappend regions $region [list $term $x $y]
  }

  # Move each region's sinks to a tap at their centroid
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  dict for {region sinks} $regions {
    set x [expr { round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double([llength $sinks])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / double([llength $sinks])) }]
    if { $region eq "core" } {
      set y [expr { [$partition yMax] + 10 * $dbu }]
    }
    set tap [odb::dbInst_create $block $master core_clk_tap_$region]
    set net [odb::dbNet_create $block core_clk_$region]
    $net setSigType CLOCK
    foreach sink $sinks {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $net
    }
    [$tap findITerm A] connect $root
    [$tap findITerm X] connect $net
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    puts [format "clock_taps: %-5s %4d sinks, tap at %.1f %.1f" $region [llength $sinks] \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  add_clock_trunk $root [$pad findITerm p2c] [lmap region [dict keys $regions] { $block findInst core_clk_tap_$region }]
  global_connect
  detailed_placement
}

# Drive the taps from the pad through lines of buffers that run round bp_core.
# Left to the tree builder, the pad's net went first to a root buffer at the
# centroid of the taps, over bp_core, and back out to each tap: bp_core's own
# tap, 800 um from the pad, was reached 2.0 ns after the pad at the slow corner
# (run r15). Here a buffer beside the pad drives a trunk down to the channel
# between bp_core and the keep-out, and a line of its own runs from there to
# each tap, along that channel, down the west or the east strip and along the
# south strip, whichever way is shorter, with a buffer every 400 um.
proc add_clock_trunk { root pad_pin taps } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set step [expr { 400 * $dbu }]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set core [$block getCoreArea]
  set partition [[$block findInst u_core] getBBox]

  # Channels round bp_core: halfway to the core's edge, and 50 um above bp_core on the north side, below the keep-out
  set north_y [expr { [$partition yMax] + 50 * $dbu }]
  set west_x [expr { ([$core xMin] + [$partition xMin]) / 2 }]
  set east_x [expr { ([$core xMax] + [$partition xMax]) / 2 }]
  set south_y [expr { ([$core yMin] + [$partition yMin]) / 2 }]

  # The trunk starts at the core's edge below the pad
  lassign [$pad_pin getAvgXY] found pad_x pad_y
  set start_x [expr { min(max($pad_x, [$core xMin]), [$core xMax]) }]
  set start_y [expr { min(max($pad_y, [$core yMin]), [$core yMax]) }]

  set count 0
  set feed [clock_line $root [list [list $start_x $start_y]] $step $master core_clk_root count 1 0]
  set feed [clock_line $feed [list [list $start_x $start_y] [list $start_x $north_y]] $step $master core_clk_trunk count 0 1]

  foreach tap $taps {
    lassign [$tap getLocation] tap_x tap_y
    set name [string range [$tap getName] [string length core_clk_tap_] end]
    if { $tap_y >= [$partition yMax] } {
      # North of bp_core: along the channel, then up or down to the tap
      set points [list [list $start_x $north_y] [list $tap_x $north_y] [list $tap_x $tap_y]]
    } else {
      # Round bp_core by the nearer strip, then along the south strip where the tap lies below bp_core
      set routes {}
      foreach side_x [list $west_x $east_x] {
        set points [list [list $start_x $north_y] [list $side_x $north_y]]
        if { $tap_y < [$partition yMin] } {
          lappend points [list $side_x $south_y] [list $tap_x $south_y] [list $tap_x $tap_y]
        } else {
          lappend points [list $side_x $tap_y] [list $tap_x $tap_y]
        }
        lappend routes [list [path_length $points] $points]
      }
      set points [lindex [lsort -integer -index 0 $routes] 0 1]
    }
    [$tap findITerm A] disconnect
    set line_feed [clock_line $feed $points $step $master core_clk_line_$name count 1 0]
    [$tap findITerm A] connect $line_feed
    puts [format "clock_taps: line to %-5s %5.0f um, %s" $name [expr { [path_length $points] / double($dbu) }] \
      [join [lmap point $points { format "(%.0f %.0f)" [expr { [lindex $point 0] / double($dbu) }] [expr { [lindex $point 1] / double($dbu) }] }] " "]]
  }
  puts "clock_taps: $count trunk and line buffers"
}

proc path_length { points } {
  set length 0
  for { set index 1 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points [expr { $index - 1 }]] x1 y1
    lassign [lindex $points $index] x2 y2
    incr length [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
  }
  return $length
}

# Buffers from net feed along the points: one at the start if asked, then one every step of the path, and one at
# its end if asked. Returns the last buffer's output net.
proc clock_line { feed points step master prefix count_var at_start at_end } {
  upvar $count_var count
  set block [ord::get_db_block]
  set places {}
  if { $at_start } {
    lappend places [lindex $points 0]
  }
  set done 0
  for { set index 1 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points [expr { $index - 1 }]] x1 y1
    lassign [lindex $points $index] x2 y2
    set length [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
    # Distance along the path of the next buffer, counted from this segment's start
    for { set at [expr { $step - $done % $step }] } { $at < $length } { incr at $step } {
      set fraction [expr { double($at) / $length }]
      lappend places [list [expr { round($x1 + ($x2 - $x1) * $fraction) }] [expr { round($y1 + ($y2 - $y1) * $fraction) }]]
    }
    incr done $length
  }
  if { $at_end } {
    lappend places [lindex $points end]
  }
  set index 0
  foreach place $places {
    set name ${prefix}_[incr index]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    set feed $net
    incr count
  }
  return $feed
}

# Insertion delay that a Liberty view gives its clock pin
proc view_insertion { library pin } {
  set text [read [set channel [open $library]]]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    error "clock_taps: no pin $pin in $library"
  }
  if { ![regexp -start $start {max_clock_tree_path\s*?;.*?values\("([-0-9.eE]+)"\)} $text -> insertion] } {
    error "clock_taps: no insertion delay for $pin in $library"
  }
  return $insertion
}

# Mean core_clk arrival of each tap's region at the slow corner. bp_core counts
# with its clock pin's arrival plus the insertion delay that its view gives.
proc tap_arrivals { core_insertion } {
  set block [ord::get_db_block]
  set partition [[$block findInst u_core] getBBox]
  set sums [dict create]
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
    if { [get_full_name [get_property $pin clocks]] ne "core_clk" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    if { [$inst getName] eq "u_core" } {
      set region core
      set arrival [expr { $arrival + $core_insertion }]
    } else {
      lassign [$inst getLocation] x y
      if { $y >= [$partition yMax] } {
        set region north
      } elseif { $y < [$partition yMin] } {
        set region south
      } elseif { $x < [$partition xMin] } {
        set region west
      } else {
        set region east
      }
    }
    dict lappend sums $region $arrival
  }
  return [dict map {region values} $sums {
    expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
  }]
}

# Delay every tap to the latest region. A delay cell goes in ahead of a tap
# while the region is more than 0.5 ns early, and a buffer while it is more
# than half a buffer early. Timing repair after the tree sees the result.
proc balance_clock_taps { } {
  set block [ord::get_db_block]
  set core_insertion [view_insertion [lindex [lsearch -all -inline $::env(ADDITIONAL_SLOW_LIBS) *bp_core*] 0] core_clk]
  set arrivals [tap_arrivals $core_insertion]
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "clock_taps: bp_core's view gives %.3f ns of insertion, latest region %.3f ns" $core_insertion $target]
  set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  set count 0
  dict for {region arrival} $arrivals {
    set tap [$block findInst core_clk_tap_$region]
    set added 0
    for { set step 0 } { $step < 40 } { incr step } {
      set early [expr { $target - [dict get [tap_arrivals $core_insertion] $region] }]
      if { $early > 0.5 } {
        set master $delay_master
      } elseif { $early > 0.05 } {
        set master $buffer_master
      } else {
        break
      }
      set input [$tap findITerm A]
      set feed [$input getNet]
      # Name the net apart from its cell, since a netlist cannot give a cell and a wire one name
      set cell [odb::dbInst_create $block $master core_clk_delay_${region}_$step]
      set net [odb::dbNet_create $block core_clk_delay_${region}_${step}_net]
      $net setSigType CLOCK
      [$cell findITerm A] connect $feed
      [$cell findITerm X] connect $net
      $input disconnect
      $input connect $net
      $cell setLocation {*}[$tap getLocation]
      $cell setPlacementStatus PLACED
      estimate_parasitics -placement
      incr added
      incr count
    }
    puts [format "clock_taps: %-5s %.3f ns, %d delay cells and buffers added" $region $arrival $added]
  }
  global_connect
  estimate_parasitics -placement
  set arrivals [tap_arrivals $core_insertion]
  dict for {region arrival} $arrivals {
    puts [format "clock_taps: %-5s now %.3f ns" $region $arrival]
  }
  return $count
}

# Keep clock fanout within the kit's limit of eight
source [file dirname [info script]]/../common/clock_fanout.tcl

# Register clock pins below a clock net, through buffers, delay cells and clock gates
proc clock_branch_pins { net } {
  set pins {}
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    set inst [$term getInst]
    set out [$inst findITerm X]
    set name [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp* $name] && [[$term getMTerm] getName] eq "CLK" } {
      set out [$inst findITerm GCLK]
      if { [$out getNet] ne "NULL" } {
        lappend pins {*}[clock_branch_pins [$out getNet]]
      }
    } elseif { $out ne "NULL" && [$out getNet] ne "NULL" && ([string match sg13g2_buf* $name] || [string match sg13g2_dlygate* $name]) } {
      lappend pins {*}[clock_branch_pins [$out getNet]]
    } elseif { [string match sg13g2_*df* $name] } {
      lappend pins [register_clock_pin $term]
    }
  }
  return $pins
}

# Register clock pins below one load pin of a clock net
proc clock_branch_pins_of { term } {
  set inst [$term getInst]
  set name [[$inst getMaster] getName]
  if { [string match sg13g2_slgcp* $name] } {
    set out [$inst findITerm GCLK]
  } elseif { [string match sg13g2_buf* $name] || [string match sg13g2_dlygate* $name] } {
    set out [$inst findITerm X]
  } elseif { [string match sg13g2_*df* $name] } {
    return [list [register_clock_pin $term]]
  } else {
    return {}
  }
  if { [$out getNet] eq "NULL" } {
    return {}
  }
  return [clock_branch_pins [$out getNet]]
}

# The timer's pin of a register's clock pin in the database
proc register_clock_pin { term } {
  if { ![info exists ::register_clock_pins] } {
    set ::register_clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
      set db [sta::sta_to_db_pin $pin]
      dict set ::register_clock_pins [[$db getInst] getName]/[[$db getMTerm] getName] $pin
    }
  }
  set key [[$term getInst] getName]/[[$term getMTerm] getName]
  if { ![dict exists $::register_clock_pins $key] } {
    error "clock_taps: $key is not a register clock pin"
  }
  return [dict get $::register_clock_pins $key]
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Delay each region's ungated register branch to the region's gated registers
# The tree builder hangs a region's registers that no clock gate drives on a
# branch of their own beside the gates (a buffer clkbuf_regs_* below the tap),
# and balances neither against the other. In run r35 the lanes' read-side
# registers on that branch (24 east, 25 west) were clocked 0.55 to 0.7 ns
# before the lane registers behind the gates, the earliest core_clk sinks of
# the chip. A delay cell goes in ahead of the branch's buffer while its mean
# arrival is more than 0.5 ns early, and a buffer while it is more than half
# a buffer early.
proc balance_register_branches { } {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  set count 0
  foreach region { north west south east } {
    set tap [$block findInst core_clk_tap_$region]
    if { $tap eq "NULL" } {
      error "clock_taps: no tap core_clk_tap_$region"
    }
    set branches {}
    set gated {}
    foreach term [[[$tap findITerm X] getNet] getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      if { [string match clkbuf_regs_* [$inst getName]] } {
        lappend branches $inst
      } else {
        lappend gated {*}[clock_branch_pins_of $term]
      }
    }
    if { [llength $branches] == 0 || [llength $gated] == 0 } {
      puts "clock_taps: $region has [llength $branches] register branches and [llength $gated] other registers, nothing to balance"
      continue
    }
    set target [mean_arrival $gated]
    foreach branch $branches {
      set pins [clock_branch_pins [[$branch findITerm X] getNet]]
      if { [llength $pins] == 0 } {
        continue
      }
      set before [mean_arrival $pins]
      set added 0
      for { set step 0 } { $step < 20 } { incr step } {
        set early [expr { $target - [mean_arrival $pins] }]
        if { $early > 0.5 } {
          set master $delay_master
        } elseif { $early > 0.05 } {
          set master $buffer_master
        } else {
          break
        }
        set input [$branch findITerm A]
        set feed [$input getNet]
        set cell [odb::dbInst_create $block $master core_clk_branch_${region}_$count]
        set net [odb::dbNet_create $block core_clk_branch_${region}_${count}_net]
        $net setSigType CLOCK
        [$cell findITerm A] connect $feed
        [$cell findITerm X] connect $net
        $input disconnect
        $input connect $net
        $cell setLocation {*}[$branch getLocation]
        $cell setPlacementStatus PLACED
        estimate_parasitics -placement
        incr added
        incr count
      }
      puts [format "clock_taps: %-5s branch %s, %d registers: %.3f ns, now %.3f ns against %.3f ns behind the gates, %d cells added" \
        $region [$branch getName] [llength $pins] $before [mean_arrival $pins] $target $added]
    }
  }
  global_connect
  return $count
}
