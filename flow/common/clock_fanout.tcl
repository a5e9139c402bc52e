# Clock fanout

# Split clock nets that drive more than eight loads, the kit's fanout limit.
# The tree builder drove sixteen buffers from the root of one gated tree at the
# top, and with 400 um between buffers sixteen from each fourth-level buffer of
# bp_core's register tree, where the short branches below need no buffer.
proc split_clock_fanout { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set loads {}
    foreach term [$net getITerms] {
      if { [$term isInputSignal] || ([$term getIoType] eq "INPUT") } {
        if { [[$term getInst] getMaster] ne "NULL" && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp" } {
          lappend loads [list $term {*}[[$term getInst] getLocation]]
        }
      }
    }
    if { [llength $loads] <= 8 } {
      continue
    }

    # Hang the loads, in order of position, on buffers of eight loads each
    set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
    set groups [expr { ([llength $loads] + 7) / 8 }]
    for { set group 0 } { $group < $groups } { incr group } {
      set members [lrange $loads [expr { $group * 8 }] [expr { $group * 8 + 7 }]]
      # Name the net apart from its buffer, since a netlist cannot give a cell and a wire one name
      set name clock_split_[incr ::clock_split_count]
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      set x 0
      set y 0
      foreach member $members {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $branch
        incr x [lindex $member 1]
        incr y [lindex $member 2]
      }
      $buffer setLocation [expr { $x / [llength $members] }] [expr { $y / [llength $members] }]
      $buffer setPlacementStatus PLACED
    }
    puts "clock fanout: [$net getName] drove [llength $loads] loads, now $groups buffers"
    incr split
  }
  if { $split } {
    global_connect
    estimate_parasitics -placement
  }
  return $split
}
set ::clock_split_count 0
