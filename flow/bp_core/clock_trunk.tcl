# Core partition clock trunk
#
# With the stock tree, the tree builder spans the whole partition with one H-tree, whose branches run up to
# 1 mm into the channels below the SRAMs, and hangs the ten SRAM clock pins on a macro tree of their own. On run
# r34 that tree reached the registers 2.85 to 3.25 ns and the SRAM pins up to 4.03 ns after the chip's clock pad
# at the slow corner: one sg13g2_buf_16 drove 15 loads over 1.05 pF, and the wire to each SRAM's clock buffer
# cost 0.6 to 1.1 ns.
#
# This tree follows the floorplan instead: a trunk of sg13g2_buf_16 down the centre column from the clock pin,
# a row buffer at the level of each channel, a buffer at each channel's mouth, and 30 taps: one in the middle of
# each of the ten channels, and four across the column in each of its five bands. The tree builder then builds
# one tree below each tap (clock_tree_synthesis -clk_nets), the SRAM clock pins are taken off before it and hung
# on the nearest leaf net afterwards, and early taps get sg13g2_buf_8 delay pads until the middles of all taps'
# arrival ranges lie within one pad step. Clock wires are estimated on Metal4, the lowest layer that global
# routing gives the clock (global_route.tcl).
#
# Trials of this tree on run r34's placed partition, at the slow corner from the clock pin: 1.843 to 1.954 ns
# with placement estimates, 1.910 to 2.163 ns with global-route parasitics and the clock on Metal4 and Metal5.

namespace eval clock_trunk {
  variable master sg13g2_buf_16
  variable pad_master sg13g2_buf_8
  # Column bands each take this many taps across the column
  variable column_parts 4
  # Pad an early tap while the middle of its range is at least this far before the latest middle (ns); one
  # sg13g2_buf_8 ahead of a tap buffer adds about 0.10 ns at the slow corner
  variable tap_step 0.05
  # Pad an early leaf net whose earliest sink is more than this before the latest sink (ns)
  variable leaf_window 0.15
  variable sram_clock_pins {}
  variable tap_nets {}
  variable sink_tap {}
}

proc clock_trunk::um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_trunk::microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The floorplan in microns: the centre column's edges, the channels' centre lines, the core's box and the
# clock pin. The SRAMs stand in a west and an east strip with an 80 um channel below each.
proc clock_trunk::floorplan {} {
  variable plan
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west [$core xMin]
  set east [$core xMax]
  set bottoms {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
    dict set bottoms [$box yMin] 1
  }
  set bottoms [lsort -integer [dict keys $bottoms]]
  if {[llength $bottoms] != 5 || $west >= $east} {
    error "clock_trunk: expected five rows of SRAMs in two strips, found rows at $bottoms and a column from $west to $east"
  }
  set channels {}
  foreach bottom $bottoms {
    lappend channels [expr {[microns $bottom] - 40.0}]
  }
  set pin [$block findBTerm core_clk]
  if {$pin eq "NULL"} {
    error "clock_trunk: no core_clk pin"
  }
  set pin_box [$pin getBBox]
  set plan [dict create west [microns $west] east [microns $east] channels $channels \
    core_x [microns [$core xMax]] core_y [microns [$core yMax]] pin_x [microns [$pin_box xMin]]]
  return $plan
}

# Place a buffer centred on a point given in microns
proc clock_trunk::place_buffer {name master x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Join a driver's output to buffers' inputs on a new clock net
proc clock_trunk::join_net {driver loads} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block [$driver getName]_net]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  foreach load $loads {
    [$load findITerm A] connect $net
  }
  return $net
}

# Take the SRAM clock pins off the clock net before the tree, so that the tree builder does not give them a
# macro tree of their own
proc clock_trunk::detach_sram_clocks {} {
  variable sram_clock_pins
  set sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set term [$inst findITerm A_CLK]
      if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getName] ne "core_clk"} {
        error "clock_trunk: [$inst getName] A_CLK is not on core_clk"
      }
      lappend sram_clock_pins $term
      $term disconnect
    }
  }
  if {[llength $sram_clock_pins] != 10} {
    error "clock_trunk: [llength $sram_clock_pins] SRAM clock pins taken off, not 10"
  }
  puts "clock_trunk: SRAM clock pins taken off: [llength $sram_clock_pins]"
}

# The tap of a point: a column band and part, or the channel of a strip and row
proc clock_trunk::tap_of {x y} {
  variable plan
  variable column_parts
  set channels [dict get $plan channels]
  set row 0
  for {set index 1} {$index < [llength $channels]} {incr index} {
    # A row runs from its channel up to the next channel
    if {$y >= [lindex $channels $index] - 40.0} { set row $index }
  }
  set west [dict get $plan west]
  set east [dict get $plan east]
  if {$x > $west && $x < $east} {
    set part [expr {min($column_parts - 1, int(($x - $west) / (($east - $west) / $column_parts)))}]
    return "tap_column_${part}_$row"
  }
  return [expr {$x <= $west ? "tap_channel_w$row" : "tap_channel_e$row"}]
}

# Build the trunk and the taps, and move every sink of core_clk onto its tap's net
proc clock_trunk::build_trunk {} {
  variable plan
  variable master
  variable column_parts
  variable tap_nets
  variable sink_tap
  variable sram_clock_pins
  set block [ord::get_db_block]
  floorplan
  set x [expr {([dict get $plan west] + [dict get $plan east]) / 2}]
  set west [dict get $plan west]
  set east [dict get $plan east]
  set channels [dict get $plan channels]
  set top [dict get $plan core_y]

  # Spine from the pin down the column to the centre, its buffers 360 um apart, there split north to the rows
  # of channels 3 and 4 and south to those of channels 0 to 2; these places are the trials' (y 2120, 1760, 1400,
  # 1072, 1497 and 470 um on this floorplan)
  set root [place_buffer trunk_root $master $x [expr {$top - 25.0}]]
  set down1 [place_buffer trunk_down1 $master $x [expr {$top - 385.0}]]
  set down2 [place_buffer trunk_down2 $master $x [expr {$top - 745.0}]]
  set centre [place_buffer trunk_centre $master $x [expr {[lindex $channels 2] + 199.08}]]
  set north [place_buffer trunk_north $master $x [expr {([lindex $channels 3] + [lindex $channels 4]) / 2}]]
  set south [place_buffer trunk_south $master $x [expr {[lindex $channels 1] + 13.54}]]

  # A row buffer at each channel's level in the column, a buffer at each channel's mouth, a tap in the middle
  # of each channel, and taps across the column at the middle of each band
  set rows {}
  set taps {}
  set count [llength $channels]
  for {set row 0} {$row < $count} {incr row} {
    set y [lindex $channels $row]
    set low [expr {$row == 0 ? 0.0 : $y - 40.0}]
    set high [expr {$row == $count - 1 ? $top : [lindex $channels [expr {$row + 1}]] - 40.0}]
    set band_y [expr {($low + $high) / 2}]
    set row_buffer [place_buffer trunk_row$row $master $x $y]
    set mouth_w [place_buffer trunk_mouth_w$row $master [expr {$west - 12.0}] $y]
    set mouth_e [place_buffer trunk_mouth_e$row $master [expr {$east + 12.0}] $y]
    set channel_w [place_buffer tap_channel_w$row $master [expr {$west / 2}] $y]
    set channel_e [place_buffer tap_channel_e$row $master [expr {($east + [dict get $plan core_x]) / 2}] $y]
    set width [expr {($east - $west) / $column_parts}]
    set columns {}
    for {set part 0} {$part < $column_parts} {incr part} {
      lappend columns [place_buffer tap_column_${part}_$row $master [expr {$west + ($part + 0.5) * $width}] $band_y]
    }
    join_net $row_buffer [concat [list $mouth_w $mouth_e] $columns]
    join_net $mouth_w [list $channel_w]
    join_net $mouth_e [list $channel_e]
    lappend taps $channel_w $channel_e {*}$columns
    lappend rows $row_buffer
  }
  set clock [$block findNet core_clk]
  join_net $root [list $down1]
  join_net $down1 [list $down2]
  join_net $down2 [list $centre]
  join_net $centre [list $north $south]
  join_net $north [lrange $rows 3 4]
  join_net $south [lrange $rows 0 2]

  # Tap nets, and the sinks moved onto them
  set tap_nets {}
  set sink_tap [dict create]
  set counts [dict create]
  foreach tap $taps {
    set net [odb::dbNet_create $block [$tap getName]_net]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    lappend tap_nets [$net getName]
  }
  foreach term [$clock getITerms] {
    lassign [$term getAvgXY] found px py
    set tap [tap_of [microns $px] [microns $py]]
    $term disconnect
    $term connect [$block findNet ${tap}_net]
    dict set sink_tap [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName] $tap
    dict incr counts $tap
  }
  # An SRAM's clock pin lies on its bottom edge, over its channel
  foreach term $sram_clock_pins {
    lassign [$term getAvgXY] found px py
    set tap [tap_of [microns $px] [expr {[microns $py] - 40.0}]]
    dict set sink_tap [string map {\\ {}} [[$term getInst] getName]]/A_CLK $tap
  }
  [$root findITerm A] connect $clock
  if {[llength [$clock getITerms]] != 1} {
    error "clock_trunk: core_clk still has [llength [$clock getITerms]] instance pins, not the trunk's root alone"
  }
  puts "clock_trunk: trunk built, [llength $tap_nets] taps, sinks per tap: $counts"
}

# Hang each SRAM clock pin on the nearest leaf net, by its driver, that has room for one more load
proc clock_trunk::hang_sram_clocks {} {
  variable sram_clock_pins
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set loads 0
    set registers 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
        if {[string match "sg13g2_*df*" [[[$term getInst] getMaster] getName]]} { incr registers }
      }
    }
    if {$registers > 0 && $loads < 8} {
      lappend leaves $net
    }
  }
  foreach term $sram_clock_pins {
    lassign [$term getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach net $leaves {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { continue }
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock_trunk: no leaf net with room for [[$term getInst] getName] A_CLK"
    }
    $term connect $best
    set leaves [lsearch -all -inline -not -exact $leaves $best]
    puts "clock_trunk: [[$term getInst] getName] A_CLK on [$best getName], driver [format %.0f [microns $best_distance]] um away"
  }
}

# Every sink's arrival, and each tap's range of arrivals
proc clock_trunk::arrivals {} {
  variable sink_tap
  set rows {}
  set ranges [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $sink_tap $name]} {
      error "clock_trunk: clock pin $name belongs to no tap"
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend rows [list $arrival $name]
    set tap [dict get $sink_tap $name]
    if {![dict exists $ranges $tap]} { dict set ranges $tap [list $arrival $arrival] }
    lassign [dict get $ranges $tap] low high
    dict set ranges $tap [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  }
  return [list $rows $ranges]
}

# Put a buffer ahead of each early tap until the middle of each tap's range lies within one step of the latest
# middle. The target stays fixed, so that taps padded past it are not chased by the others. Each pad goes on
# the tap buffer's input alone (insert_buffer -load_pins), so that it delays no other tap on the same net.
proc clock_trunk::pad_taps {} {
  variable tap_step
  variable pad_master
  set pads 0
  lassign [arrivals] rows ranges
  set target 0
  dict for {tap range} $ranges {
    set target [expr {max($target, ([lindex $range 0] + [lindex $range 1]) / 2)}]
  }
  for {set round 0} {$round < 10} {incr round} {
    lassign [arrivals] rows ranges
    set added 0
    dict for {tap range} $ranges {
      set need [expr {$target - ([lindex $range 0] + [lindex $range 1]) / 2}]
      if {$need < $tap_step} { continue }
      set input [get_pins $tap/A]
      lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
      insert_buffer -buffer_cell $pad_master -load_pins [list $input] -location [list [microns $x] [microns $y]] \
        -buffer_name clock_pad_${tap}_$pads -net_name clock_pad_${tap}_net
      incr pads
      incr added
    }
    puts "clock_trunk: tap padding round $round, target middle [format %.3f $target] ns, pads added $added"
    if {!$added} { break }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock_trunk: tap pads: $pads"
}

# Put a buffer ahead of the sinks of each leaf net whose earliest sink is more than the window before the latest
# sink of all, while its own latest sink stays a pad's delay below that
proc clock_trunk::pad_leaves {} {
  variable leaf_window
  variable pad_master
  variable sink_tap
  set pads 0
  for {set round 0} {$round < 6} {incr round} {
    lassign [arrivals] rows ranges
    set latest 0
    foreach row $rows { set latest [expr {max($latest, [lindex $row 0])}] }
    set floor [expr {$latest - $leaf_window}]
    set nets [dict create]
    foreach row $rows {
      dict lappend nets [get_full_name [get_nets -of_objects [get_pins [lindex $row 1]]]] [lindex $row 0]
    }
    set added 0
    dict for {name values} $nets {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      if {$low >= $floor || $high + 0.11 > $latest} { continue }
      set loads {}
      foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        if {[dict exists $sink_tap [get_full_name $pin]]} { lappend loads $pin }
      }
      set x 0
      set y 0
      foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
        incr x $px
        incr y $py
      }
      set x [microns [expr {$x / [llength $loads]}]]
      set y [microns [expr {$y / [llength $loads]}]]
      insert_buffer -buffer_cell $pad_master -load_pins $loads -location [list $x $y] \
        -buffer_name clock_leaf_pad_$pads -net_name clock_leaf_pad_net
      incr pads
      incr added
    }
    puts "clock_trunk: leaf padding round $round, latest [format %.3f $latest] ns, pads added $added"
    if {!$added} { break }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock_trunk: leaf pads: $pads"
}

# Estimate clock wires on Metal4 in every corner, with the corner's scaled layer values
proc clock_trunk::clock_wire_rc {} {
  foreach name [sta::scenes] {
    set_wire_rc -clock -layer Metal4 -corner $name
  }
  puts "clock_trunk: clock wires estimated on Metal4"
}

# Arrivals of every sink, worst first, with the spread, for the log
proc clock_trunk::report {label} {
  lassign [arrivals] rows ranges
  set values {}
  foreach row $rows { lappend values [lindex $row 0] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "clock_trunk: %s: %d sinks from %.3f to %.3f ns after the pin, spread %.3f ns" $label \
    [llength $values] $low $high [expr {$high - $low}]]
  foreach tap [lsort [dict keys $ranges]] {
    lassign [dict get $ranges $tap] low high
    puts [format "clock_trunk:   %-18s %.3f to %.3f" $tap $low $high]
  }
}
