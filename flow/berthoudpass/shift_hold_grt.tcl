# Shift-mode hold and repair fanout after global routing
#
# Repair at global routing works on the functional constraints, and in run r13
# it put fast wire buffers on the scan inputs behind the delay cells of the
# shift pass after the tree, which took two scan inputs to -0.824 ns of hold.
# This pass runs in a session of its own on the global-route database: it
# routes again, splits every net that a repair buffer drives past the kit's
# fanout limit of eight, repairs hold in shift mode with both corners loaded,
# and routes the changed nets incrementally.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_HOLD_IN)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Split nets that repair buffers drive past eight loads
proc split_repair_fanout { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      } elseif { [$term isInputSignal] } {
        lappend loads [list $term {*}[[$term getInst] getLocation]]
      }
    }
    if { $driver eq "" || [llength $loads] <= 8 || ![regexp {(^|/)(hold|rebuffer|split|wire)[0-9]+$} [$driver getName]] } {
      continue
    }

    # Hang the loads, in order of position, on buffers of eight loads each
    set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
    set groups [expr { ([llength $loads] + 7) / 8 }]
    for { set group 0 } { $group < $groups } { incr group } {
      set members [lrange $loads [expr { $group * 8 }] [expr { $group * 8 + 7 }]]
      set name fanout_split_[incr ::fanout_split_count]
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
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
    puts "shift hold: [$net getName] from [$driver getName] drove [llength $loads] loads, now $groups buffers"
    incr split
  }
  return $split
}
set ::fanout_split_count 0

# Split, legalize, and route again as the flow did
split_repair_fanout
global_connect
detailed_placement
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "shift hold after global route, before repair: worst %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -format end -group_path_count 20

# Repair, then legalize and route the changed nets
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Put a buffer after each delay cell that drives a long wire, then repair hold again.
# On a scan input a delay cell drove 320 fF, past the kit's limit, and took 2 ns,
# which put that path 0.6 ns over its functional bound.
proc buffer_delay_cell_wires { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_dlygate*" [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
      + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    if {$length < 250.0} {
      continue
    }
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    set name delay_wire_buffer_[incr ::delay_wire_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set wire [odb::dbNet_create $block ${name}_net]
    foreach term $loads {
      $term disconnect
      $term connect $wire
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $wire
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "shift hold: buffered %s after %s, %.0f um" [$net getName] [$inst getName] $length]
    incr count
  }
  return $count
}
set ::delay_wire_buffers 0
if {[buffer_delay_cell_wires] > 0} {
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_hold.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_hold.rpt
estimate_parasitics -global_routing

set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "shift hold after global route: worst %.3f ns" $worst]
report_checks -path_delay min -format end -group_path_count 20
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(SHIFT_HOLD_OUT)
