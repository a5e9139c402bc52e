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
  global_connect
  detailed_placement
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
