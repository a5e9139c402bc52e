# bp_core's timing and electrical checks on its parasitics with fill, one mode and corner a session
#
# Sign-off times bp_core on its own extraction, which leaves the metal fill out; this session reads the final
# database with the parasitics with fill (fill_parasitics.tcl's nominal SPEF, scaled for the corner as sign-off
# scales its own) and the mode's constraints, with the clock tree propagated, and reports setup, hold, and the
# Liberty's and the constraints' slew, capacitance and fanout limits. It fails on a negative slack or a pin over
# a limit.
#
# Environment: CORNER (slow or fast), DB, SPEF (nominal, with fill), BP_CORE_SDC (the mode's constraints),
#              MODE (a label), REPORT (the report to write)

foreach name {CORNER DB SPEF BP_CORE_SDC MODE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "fill_timing: $name is not set"
  }
}
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
read_sdc $::env(BP_CORE_SDC)
source [file dirname [info script]]/../common/corner_spef.tcl
read_corner_spefs $::env(SPEF)

# Every driver with a load must have parasitics from the SPEF, since a name that fails to match is only a warning
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set missing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "bare" : "partial"}]
  } elseif {$section eq "bare" && [regexp {^ (\S+)$} $line -> driver]} {
    set pin [get_pins -quiet $driver]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr missing
    }
  }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
sta::find_timing
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
# Fanout from the database, since the timer's own fanout check crashes here (sta::CheckFanouts::check): at most
# the Liberty's limit of 8 inputs on every net, clock nets too, antenna diodes aside
set fanouts 0
set worst_fanout 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set inputs 0
  foreach term [$net getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getIoType] in {INPUT INOUT} && [$mterm getSigType] ni {POWER GROUND}
        && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr inputs
    }
  }
  if {$inputs > 8} {
    incr fanouts
    puts "fill_timing: fanout $inputs on [$net getName]"
  }
  set worst_fanout [expr {max($worst_fanout, $inputs)}]
}

set report [open $::env(REPORT) w]
set line [format "fill_timing: %s %s setup %.4f ns tns %.4f ns hold %.4f ns, over a limit: %d slew %d capacitance %d fanout, %d nets without parasitics" \
  $::env(MODE) $::env(CORNER) $setup $tns $hold $slews $caps $fanouts $missing]
puts $line
puts $report $line
close $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {capacitance slew fanout} -digits 3
report_check_types -max_slew -max_capacitance -violators

set failed {}
if {$setup < 0} { lappend failed "setup" }
if {$hold < 0} { lappend failed "hold" }
if {$slews + $caps + $fanouts > 0} { lappend failed "electrical" }
if {$missing > 0} { lappend failed "parasitics" }
if {[llength $failed] > 0} {
  puts "fill_timing: FAIL $::env(MODE) $::env(CORNER): [join $failed {, }]"
  exit 1
}
puts "fill_timing: PASS $::env(MODE) $::env(CORNER)"
