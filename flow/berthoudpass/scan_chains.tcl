# Scan chains

set block [ord::get_db_block]

# Follow a clock pin back to its pad through buffers, gates and the test clock
# muxes' functional inputs, and count the inversions on the way
proc clock_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  set sense rise
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      error "scan_chains: clock of [$inst getName] has no driver on [$net getName]"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad* { return [list [$cell getName] $sense] }
      sg13g2_inv_* {
        set sense [expr { $sense eq "rise" ? "fall" : "rise" }]
        set pin A
      }
      sg13g2_mux2_* { set pin A0 }
      sg13g2_*lgcp_* { set pin CLK }
      default { set pin A }
    }
    set net [[$cell findITerm $pin] getNet]
  }
  error "scan_chains: clock of [$inst getName] not traced to a pad"
}

# Order cells in rows of 100 um, alternately left to right and right to left
proc snake { insts } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr { int($y / 100000) }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Sort the top's scan flip-flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    dict lappend domains [clock_domain $inst] $inst
  }
}
dict for {domain insts} $domains {
  puts "scan_chains: [llength $insts] flip-flops on [join $domain { }]"
}

# Chain k shifts its share of core_clk flip-flops, then lane k's pixel
# flip-flops, so that scan_in[k] reaches a core_clk flip-flop first, which the
# functional mode times against core_clk itself. A chain that started in a
# pixel domain took its scan input through the 10 ns crossing bound, which the
# shift-mode hold delays on that input overran (run r15). Chain 0 starts with
# the SPI flip-flops, falling edge first, since a falling-edge flip-flop after
# a rising-edge one on the chain would take its data in the same cycle.
set core_flops [snake [concat {*}[lmap key [dict keys $domains] {
  expr { [lindex $key 0] eq "u_pad_core_clk" ? [dict get $domains $key] : {} }
}]]]
set segments [dict create]
for { set chain 0 } { $chain < 4 } { incr chain } {
  set list {}
  if { $chain == 0 } {
    foreach sense {fall rise} {
      if { [dict exists $domains [list u_pad_spi_sclk $sense]] } {
        lappend list [snake [dict get $domains [list u_pad_spi_sclk $sense]]]
      }
    }
  }
  lappend list [snake [dict get $domains [list u_pad_cam_pclk$chain rise]]]
  dict set segments $chain $list
}
set lengths [lmap chain {0 1 2 3} { llength [concat {*}[dict get $segments $chain]] }]
set total [expr { [tcl::mathop::+ {*}$lengths] + [llength $core_flops] }]
set target [expr { int(ceil($total / 4.0)) }]
set start 0
for { set chain 0 } { $chain < 4 } { incr chain } {
  set share [expr { $chain == 3 ? [llength $core_flops] - $start : max(0, $target - [lindex $lengths $chain]) }]
  set list [dict get $segments $chain]
  dict set segments $chain [linsert $list [expr { [llength $list] - 1 }] [lrange $core_flops $start [expr { $start + $share - 1 }]]]
  incr start $share
}
if { $start != [llength $core_flops] } {
  error "scan_chains: [expr { [llength $core_flops] - $start }] core_clk flip-flops left out"
}
set known [expr { [tcl::mathop::+ {*}$lengths] + [llength $core_flops] }]
set all [tcl::mathop::+ {*}[lmap insts [dict values $domains] { llength $insts }]]
if { $known != $all } {
  error "scan_chains: [expr { $all - $known }] flip-flops on clocks that no chain takes"
}

# Keep synchronizer first stages off the end of each segment, where a lock-up latch
# or bp_core's scan input would load them besides their second stage
proc settle_tail { segment } {
  for { set index [expr { [llength $segment] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![string match "*u_stage_1" [[lindex $segment $index] getName]] } {
      set inst [lindex $segment $index]
      return [concat [lreplace $segment $index $index] [list $inst]]
    }
  }
  return $segment
}
for { set chain 0 } { $chain < 4 } { incr chain } {
  dict set segments $chain [lmap segment [dict get $segments $chain] { settle_tail $segment }]
}

# Insert a lock-up latch, open while the launching clock is low
proc lock_up { chain index from } {
  set block [ord::get_db_block]
  set name scan_lockup_${chain}_$index
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_tie_${chain}_$index]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm D] connect [[$from findITerm Q] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  lassign [$from getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $output
}

# Stitch each chain from its scan_in pad into bp_core's scan_in
set expected [dict create]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set partition [$block findInst u_core]
for { set chain 0 } { $chain < 4 } { incr chain } {
  set input [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set core_input [$partition findITerm "scan_in\[$chain\]"]
  $core_input disconnect
  set feed $input
  set previous ""
  set latches 0
  set count 0
  foreach segment [dict get $segments $chain] {
    if { ![llength $segment] } {
      continue
    }
    set first [lindex $segment 0]
    if { $previous ne "" && [clock_domain $previous] ne [clock_domain $first] \
      && [lindex [clock_domain $previous] 0] ne [lindex [clock_domain $first] 0] } {
      set feed [lock_up $chain [incr latches] $previous]
    }
    foreach inst $segment {
      [$inst findITerm SCD] connect $feed
      [$inst findITerm SCE] connect $scan_enable
      set feed [[$inst findITerm Q] getNet]
      set previous $inst
      incr count
    }
  }

  # Cross into bp_core's own tree through one more latch
  set feed [lock_up $chain [incr latches] $previous]
  $core_input connect $feed
  puts "scan_chains: chain $chain holds $count flip-flops and $latches lock-up latches"
  dict set expected $chain $count
}

# Walk every chain back from bp_core to its pad
source $::env(FLOW_TOP)/scan_walk.tcl
for { set chain 0 } { $chain < 4 } { incr chain } {
  set walked [walk_scan_chain $chain]
  if { $walked != [dict get $expected $chain] } {
    error "scan_chains: chain $chain walks through $walked flip-flops, [dict get $expected $chain] stitched"
  }
  puts "scan_chains: chain $chain walked from u_pad_scan_in_$chain to u_core, $walked flip-flops"
}
