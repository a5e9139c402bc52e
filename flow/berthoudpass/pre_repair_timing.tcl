# Before timing repair after placement

source $::env(FLOW_TOP)/forwarded_clock.tcl
model_forwarded_clock

# Buffer each scan output beside the partition
# Every chain ends on a flip-flop inside bp_core, whose pin alone drove the long wire to the pad: scan_out[0]'s
# pad input had 2.642 ns of slew at the slow corner against 2.5 in run r18's sign-off, and the flow, timing the
# partition by its view, did not see it.
set block [ord::get_db_block]
set core [$block findInst u_core]
set um [expr {double([$block getDbUnitsPerMicron])}]
foreach index {0 1 2 3} {
  set input [[$block findInst u_pad_scan_out_$index] findITerm c2p]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne "u_core"} {
    puts "scan_out\[$index\]: pad driven by [expr {$driver eq "NULL" ? "nothing" : [[$driver getInst] getName]}], left as it is"
    continue
  }
  set from [$driver getBBox]
  set to [$input getBBox]
  set x0 [expr {([$from xMin] + [$from xMax]) / 2.0 / $um}]
  set y0 [expr {([$from yMin] + [$from yMax]) / 2.0 / $um}]
  set x1 [expr {([$to xMin] + [$to xMax]) / 2.0 / $um}]
  set y1 [expr {([$to yMin] + [$to yMax]) / 2.0 / $um}]
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set step [expr {min(150.0, $length / 2.0) / $length}]
  set location [list [expr {$x0 + ($x1 - $x0) * $step}] [expr {$y0 + ($y1 - $y0) * $step}]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 -location $location \
    -buffer_name scan_out_buffer_$index
  puts "scan_out\[$index\]: buffer at $location, [format %.0f $length] um from bp_core's pin to the pad"
}
