# Forwarded clock before the tree

# Longest delay of one cell arc, from the delay calculator's report
proc arc_delay { from to { scene "" } } {
  set options [expr { $scene eq "" ? {} : [list -scene $scene] }]
  sta::redirect_string_begin
  report_dcalc -from [get_pins $from] -to [get_pins $to] -max {*}$options
  set text [sta::redirect_string_end]
  set delays [regexp -all -inline {Delay = ([0-9.]+)} $text]
  if { [llength $delays] == 0 } {
    error "forwarded_clock: no delay from $from to $to"
  }
  return [tcl::mathfunc::max {*}[lmap {match value} $delays { set value }]]
}

# Give out_clk the delay of its inverter and pad as source latency.
# With ideal clocks out_clk would rise at its pin with no pad delay while the
# data pays theirs. The tree adds this delay once it is built, and the SDC
# then needs nothing of the kind. The inverter's input is given the 0.15 ns
# slew that sign-off allows at clock pins, in place of the unbuffered clock
# net's slew before the tree.
proc model_forwarded_clock { } {
  set inverter [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_out_clk/c2p]] -filter "direction == output"]]
  set inverter_name [get_full_name $inverter]
  set input [get_full_name [get_pins -of_objects $inverter -filter "direction == input"]]
  set output [get_full_name [get_pins -of_objects $inverter -filter "direction == output"]]

  # With the slow and fast corners in one session, one latency serves both.
  # out_clk only captures, and a setup check takes the capture clock's -min
  # latency and a hold check its -max, so give -min the slow delay and -max the
  # fast one. Setup at the slow corner and hold at the fast one then see their
  # own delays, and the other two checks are optimistic, which they can afford.
  if { [info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1 } {
    foreach scene $::env(CORNERS) {
      set_assigned_transition -scene $scene 0.15 [get_pins $input]
    }
    set slow [expr { [arc_delay $input $output slow] + [arc_delay u_pad_out_clk/c2p u_pad_out_clk/pad slow] }]
    set fast [expr { [arc_delay $input $output fast] + [arc_delay u_pad_out_clk/c2p u_pad_out_clk/pad fast] }]
    set_clock_latency -source -min $slow [get_clocks out_clk]
    set_clock_latency -source -max $fast [get_clocks out_clk]
    puts [format "forwarded_clock: out_clk source latency %.3f ns slow, %.3f ns fast, through %s and u_pad_out_clk" \
      $slow $fast $inverter_name]
    return $slow
  }
  set_assigned_transition 0.15 [get_pins $input]
  set latency [expr { [arc_delay $input $output] + [arc_delay u_pad_out_clk/c2p u_pad_out_clk/pad] }]
  set_clock_latency -source $latency [get_clocks out_clk]
  puts [format "forwarded_clock: out_clk source latency %.3f ns through %s and u_pad_out_clk" $latency $inverter_name]
  return $latency
}

# Keep timing repair off the output paths once out_clk is propagated.
# With both corners in one session, out_clk's latency mixes them, so repair
# sees misses of several ns on outputs that meet timing at each corner alone,
# and holding the paths by dont_touch stops hold repair (RSZ-3009). The outputs
# are left out while repair runs and timed again afterwards, and the output
# window is judged one corner a session.
proc skip_output_paths { } {
  set_false_path -to [get_ports {out_data* out_valid out_row_start out_cam*}]
  puts "forwarded_clock: output paths left out of repair"
}

proc time_output_paths { } {
  unset_path_exceptions -to [get_ports {out_data* out_valid out_row_start out_cam*}]
  puts "forwarded_clock: output paths timed again"
}
