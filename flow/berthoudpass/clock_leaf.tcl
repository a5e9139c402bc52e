# out_clk inverter leaf

# Keep the out_clk inverter on the clock leaf of the output registers, so that
# out_clk and the data leave the same leaf and only the pads' delays differ.
# Move it to the leaf of the nearest output register if the tree put it elsewhere.
proc place_out_clk_on_leaf { } {
  set block [ord::get_db_block]
  set pad [$block findInst u_pad_out_clk]
  set inverter [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
  lassign [$inverter getLocation] inverter_x inverter_y

  # Find the output registers and the one nearest the inverter
  set registers {}
  set nearest ""
  foreach output_pad [$block getInsts] {
    if { [[$output_pad getMaster] getName] ne "sg13g2_IOPadOut16mA" || [$output_pad getName] eq "u_pad_out_clk" } {
      continue
    }
    set net [[$output_pad findITerm c2p] getNet]
    if { $net eq "NULL" || ![string match u_pad_out_* [$output_pad getName]] } {
      continue
    }
    set register [[$net getFirstOutput] getInst]
    if { ![[$register getMaster] isSequential] } {
      continue
    }
    lappend registers [$register getName]
    lassign [$register getLocation] x y
    set distance [expr { abs($x - $inverter_x) + abs($y - $inverter_y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $register
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    error "clock_leaf: no output register found"
  }

  # Keep the leaf that the tree chose when it also clocks output registers
  set input [$inverter findITerm A]
  set leaf [$input getNet]
  set clocked {}
  foreach term [$leaf getITerms] {
    if { [lsearch -exact $registers [[$term getInst] getName]] >= 0 } {
      lappend clocked [[$term getInst] getName]
    }
  }
  if { ![llength $clocked] } {
    set leaf [[$nearest findITerm CLK] getNet]
    puts "clock_leaf: moving [$inverter getName] from [[$input getNet] getName] to [$leaf getName]"
    $input disconnect
    $input connect $leaf
    estimate_parasitics -placement
    set clocked [list [$nearest getName]]
  }
  puts "clock_leaf: [$inverter getName] on leaf [$leaf getName] with [join $clocked {, }]"
}
