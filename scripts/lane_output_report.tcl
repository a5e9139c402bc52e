# Camera lane and output window figures at one corner

set corner $::env(CORNER)
puts "Lane and output figures of $::env(DB) at corner $corner, parasitics from $::env(PARASITICS)"

# Load the database with one corner's Liberty, because a forwarded clock mixes corners in a session with several
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Time the output pads as another drive, for the choice of drive: an estimate, with placement and wires as built
if {[info exists ::env(OUTPUT_PAD)] && $::env(OUTPUT_PAD) ne ""} {
  set swapped 0
  foreach inst [get_cells -filter "ref_name =~ sg13g2_IOPadOut*" *] {
    replace_cell $inst $::env(OUTPUT_PAD)
    incr swapped
  }
  if {$swapped == 0} {
    error "no sg13g2_IOPadOut output pad to time as $::env(OUTPUT_PAD)"
  }
  puts "Output pads timed as $::env(OUTPUT_PAD): $swapped"
}

# Read the extracted parasitics, or estimate them from the placement while no routed database exists
if {$::env(PARASITICS) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Latest or earliest arrival of a clock at a pin, counted from the source edge that launched it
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

# Delay from a port to a pin along the worst path of one sense, leaving out the port's external delay
proc path_delay {port pin edge side} {
  set path [lindex [find_timing_paths -${edge}_from $port -to $pin -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  set points [get_property $path points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

set table [open $::env(TABLE) w]
puts $table "# corner $corner, times in ns"

# Capture registers of each lane: data delay from the pin and clock arrival from the pixel clock pin
foreach lane {0 1 2 3} {
  set clock cam_pclk$lane
  for {set bit 0} {$bit < 12} {incr bit} {
    set port [get_ports "cam_data${lane}\[$bit\]"]
    # Take the end points before the next search frees its paths
    set data_pins [lmap path_end [find_timing_paths -from $port -path_delay max -group_path_count 10 -endpoint_path_count 1] {
      get_property $path_end endpoint
    }]
    if {![llength $data_pins]} {
      puts $table "lane $lane $bit none"
      continue
    }
    foreach data_pin $data_pins {
      set clock_pin [get_pins -of_objects [get_cells -of_objects $data_pin] -filter "is_register_clock == 1"]
      set register [get_full_name [get_cells -of_objects $data_pin]]
      set clock_early [clock_arrival $clock_pin $clock rise min]
      set clock_late [clock_arrival $clock_pin $clock rise max]
      foreach edge {rise fall} {
        set early [path_delay $port $data_pin $edge min]
        set late [path_delay $port $data_pin $edge max]
        if {$early eq "" || $late eq "" || $clock_early eq "" || $clock_late eq ""} {
          puts $table "lane $lane $bit $register $edge none"
          continue
        }
        puts $table [format "lane %d %d %s %s %.4f %.4f %.4f %.4f" $lane $bit $register $edge $early $late \
          [ns $clock_early] [ns $clock_late]]
      }
    }
  }
  puts "lane $lane: capture registers written"
}

# Output window of each pin against out_clk at its own pin, from the setup and hold checks that the SDC's output
# delays set up, with the pad's transition at the pin
set outputs [get_ports {out_data[*] out_valid out_row_start out_cam[*]}]
foreach port $outputs {
  set name [get_full_name $port]
  set found {}
  foreach side {max min} {
    set path_end [lindex [find_timing_paths -to $port -path_delay $side -group_path_count 1] 0]
    if {$path_end ne "" && [get_name [get_property $path_end endpoint_clock]] eq "out_clk"} {
      lappend found [ns [$path_end slack]] [ns [$path_end margin]]
    }
  }
  if {[llength $found] != 4} {
    puts $table "output $name none"
    continue
  }
  lassign $found setup_slack setup_margin hold_slack hold_margin
  puts $table [format "output %s %.4f %.4f %.4f %.4f %.4f %.4f" $name $setup_slack $hold_slack $setup_margin $hold_margin \
    [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
}
puts "outputs: [llength $outputs] pins written"
close $table
puts "lane_output_report: table in $::env(TABLE)"
