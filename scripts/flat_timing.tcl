# Flat timing across bp_core and the chip top

set corner $::env(CORNER)
set mode $::env(MODE)
set partition u_core
puts "Flat timing of berthoudpass, mode $mode, corner $corner"

# Read both netlists and link the top, so that bp_core is timed from its own cells and not its timing view
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CORE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design berthoudpass
if {[llength [get_cells $partition]] != 1 || [get_property [get_cells $partition] is_hierarchical] != 1} {
  error "$partition is not linked to bp_core's netlist"
}

# Time with clocks propagated through the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read each level's parasitics, bp_core's under its instance. They follow the constraints, because a load set
# after the parasitics is timed wrongly until they are read again.
read_spef $::env(TOP_SPEF)
read_spef -path $partition $::env(CORE_SPEF)

# Count the drivers that the two parasitics files leave bare, since a name that fails to match is only a warning.
# The wire between a chip port and its pad may carry none, and neither may the output of a clock tree's dummy load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set bare {}
set ports 0
set unloaded 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "bare" : "partial"}]
  } elseif {$section eq "bare" && [regexp {^ (\S+)$} $line -> driver]} {
    set pin [get_pins -quiet $driver]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" || ($net ne "" && [llength [get_ports -quiet -of_objects $net]])} {
      incr ports
    } elseif {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unloaded
    } else {
      lappend bare $driver
    }
  }
}
puts [lindex [split $annotation "\n"] 0]
puts "parasitics: [llength $bare] drivers inside the chip without parasitics[expr {[llength $bare] ? " (first [lindex $bare 0])" : ""}],\
  $ports drivers of the wires between ports and pads and $unloaded drivers without loads left out"

# Summarize setup and hold
proc summary {side} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
  return [list $worst $total $failing]
}
lassign [summary max] setup_wns setup_tns setup_failing
lassign [summary min] hold_wns hold_tns hold_failing
puts [format "setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $setup_wns $setup_tns $setup_failing]
puts [format "hold WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $hold_wns $hold_tns $hold_failing]

# List the worst paths that cross the boundary of bp_core, each way
set inputs [get_pins -filter "direction == input" $partition/*]
set outputs [get_pins -filter "direction == output" $partition/*]
foreach {side label} {max setup min hold} {
  foreach {way pins} [list "into bp_core" $inputs "out of bp_core" $outputs] {
    puts "\n== worst $label paths $way"
    puts [format "%-9s %-12s %-60s %s" slack clock startpoint endpoint]
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "none"
    }
    foreach path $paths {
      set clock [get_property $path endpoint_clock]
      puts [format "%-9.3f %-12s %-60s %s" [get_property $path slack] [expr {$clock eq "" ? "-" : [get_name $clock]}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Show the worst setup and hold path across the boundary in full
puts "\n== worst paths across the boundary"
report_checks -through [concat $inputs $outputs] -path_delay min_max -format full_clock_expanded -fields {slew cap} -digits 3

# Write the core_clk arrival at every register and SRAM clock pin, for the clock report. Each arrival counts from
# the source edge that launched it, so a falling-edge register is measured from the falling edge at the pad.
proc clock_arrival {pin clock edge side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "\\m$clock (\[v^\]) \\(clock (prop|ideal)\\)" [$path tag] -> mark]} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}
if {[info exists ::env(CLOCK_TABLE)]} {
  set table [open $::env(CLOCK_TABLE) w]
  puts $table "# core_clk arrival from its pad, corner $corner: pin, level, kind, edge, early ns, late ns"

  # Keep the registers that core_clk reaches once case analysis has set the test clock muxes
  set sinks {}
  foreach {edge selector} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $selector core_clk -edge_triggered -clock_pins] {
      if {"core_clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        lappend sinks [list $pin $edge register]
      }
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist"] {
    lappend sinks [list [get_pins [get_full_name $cell]/A_CLK] rise sram]
  }

  set missing 0
  foreach sink $sinks {
    lassign $sink pin edge kind
    set name [get_full_name $pin]
    set level [expr {[string match "$partition/*" $name] ? "bp_core" : "berthoudpass"}]
    set early [clock_arrival $pin core_clk $edge min]
    set late [clock_arrival $pin core_clk $edge max]
    if {$early eq "" || $late eq ""} {
      puts $table "$name $level $kind $edge none none"
      incr missing
      continue
    }
    puts $table [format "%s %s %s %s %.4f %.4f" $name $level $kind $edge [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
  }
  close $table
  puts "\ncore_clk arrivals of [llength $sinks] clock pins in $::env(CLOCK_TABLE), $missing without an arrival"
}

puts [format "flat_timing: mode %s corner %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f bare_drivers %d" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $bare]]
