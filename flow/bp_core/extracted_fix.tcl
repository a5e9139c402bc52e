# Setup and electrical repair judged on the extracted wires
#
# The route ECO's repair_timing judges each net that it changes on placement estimates, which came out short of
# the routed wires: in run r31 the third round repaired setup to +0.101 ns on its estimates, and sign-off read
# -0.502 ns. A buffer that it put on the crossbar's read-return chain (u_release/rebuffer13687, buf_2) drove 61 fF
# once routed and took 0.460 ns; that path had been at -0.004 ns before the round. The links of that chain are
# driven by sg13g2_inv_1 and sg13g2_nand3_1 gates over 50 to 104 fF of extracted wire (1.474 ns for one stage).
#
# This step judges every change on the extracted parasitics, before any net is estimated:
# - a resized cell keeps its nets' extracted parasitics, so each size of a driver is tried and timed in place, and
#   kept only where the total negative slack improves and the worst slack does not get worse;
# - a weak driver that has no larger size, or whose stage stays slow at its largest, gets a buffer beside it, and
#   the buffer takes over the driver's net with its routed wire: the net's SPEF section is rewritten to start at
#   the buffer's output (spef_driver.py) and read again, and the driver drives a new short net to the buffer.
# Candidates are the drivers on paths under the slack target, the drivers of nets over their slew limit, and the
# pins over their capacitance limit, at the corner that binds.
#
# A buffer or a larger size only counts where the cell can stand: a buffer judged beside its driver that the
# legalizer then puts far off makes the driver's short net long and the path slower than before. In run r36, round
# 7's repair read +0.158 ns at slow with 20 buffers, 5 of which the session's placement step put 120 to 166 um from
# their drivers (no free site nearer, in the bottom of the centre column), and the routed database read -0.158 ns
# on a path through two of them. With ROUTE_ECO_FIX_MAX_MOVE (um) set, each pass therefore legalizes its new
# buffers and resized cells with every other cell held, takes back each buffer and size that moved farther than
# that from where it was judged, and leaves that driver alone for the rest of the step.
#
# Two settings narrow the step, so that a round repeats a build or touches only what it must:
# - ROUTE_ECO_FIX_MACROS = 0 looks pins over a limit up by an escaped pattern alone, which does not find a macro's
#   bus pin (A_DOUT[63]), as the step did when round 4 of run r32 was built; round 4 keeps that, so that it builds
#   the database that run r32 signed off;
# - ROUTE_ECO_FIX_SCOPE = macro_limits buffers the macro outputs over a limit and changes nothing else: no sizing,
#   no slow stages. Round 5 runs so, since round 4 with the macro's pin buffered as well changed enough of the
#   crossbar column that its detailed route kept 56 violations.
#
# xfix::run SPEF READER: SPEF is the nominal extraction that the session has read, READER a command prefix that
# reads a SPEF file into the session's corners. Returns the SPEF file that holds the rewritten nets.

namespace eval xfix {
  variable target [expr {[info exists ::env(ROUTE_ECO_FIX_TARGET)] ? $::env(ROUTE_ECO_FIX_TARGET) : 0.15}]
  variable min_stage 0.30
  variable buffer_stage 0.50
  variable buffer_cap 0.030
  variable buffer_cell sg13g2_buf_4
  variable passes 5
  variable resized 0
  variable buffered 0
  variable here [file dirname [file normalize [info script]]]
  variable macros [expr {[info exists ::env(ROUTE_ECO_FIX_MACROS)] ? $::env(ROUTE_ECO_FIX_MACROS) : 1}]
  variable scope [expr {[info exists ::env(ROUTE_ECO_FIX_SCOPE)] ? $::env(ROUTE_ECO_FIX_SCOPE) : "all"}]
  variable max_move [expr {[info exists ::env(ROUTE_ECO_FIX_MAX_MOVE)] ? $::env(ROUTE_ECO_FIX_MAX_MOVE) : ""}]
  if {$max_move ne "" && (![string is double -strict $max_move] || $max_move <= 0)} {
    error "xfix: ROUTE_ECO_FIX_MAX_MOVE is $max_move, not a distance in um"
  }
  # Drivers whose buffer or size was taken back, and the cells that this pass resized: name {master x y sta_name}
  variable left_alone {}
  variable pass_resized [dict create]
  variable dropped 0
  if {$scope ni {all macro_limits}} {
    error "xfix: ROUTE_ECO_FIX_SCOPE is $scope, not all or macro_limits"
  }
}

proc xfix::escape { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# A pin by its full name; a macro's bus pin (A_DOUT[63]) is not found by an escaped pattern, so the instance's pins
# are searched too
proc xfix::find_pin { name } {
  set pin [get_pins -quiet [escape $name]]
  if {[llength $pin] == 1} {
    return $pin
  }
  foreach other [get_pins -quiet -of_objects [get_cells -quiet [escape [file dirname $name]]]] {
    if {[get_full_name $other] eq $name} {
      return $other
    }
  }
  return {}
}

proc xfix::pin { name } {
  set pin [find_pin $name]
  if {[llength $pin] != 1} {
    error "xfix: pin $name found [llength $pin] times"
  }
  return $pin
}

proc xfix::score { } {
  return [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]]
}

proc xfix::state { label } {
  lassign [score] wns tns
  puts [format "xfix %s: setup %.3f ns, tns %.3f ns, resized %d, buffered %d, taken back %d" $label \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $xfix::resized $xfix::buffered $xfix::dropped]
}

# The liberty cell's family and size: sg13g2_nand2_1 is {sg13g2_nand2 1}
proc xfix::family { cell } {
  if {![regexp {^(.*)_([0-9]+)$} $cell -> base size]} {
    return {}
  }
  return [list $base $size]
}

# Larger sizes of a cell that have a layout and are not barred
proc xfix::upsizes { cell } {
  set family [family $cell]
  if {$family eq {}} {
    return {}
  }
  lassign $family base size
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $lib_cell]
    if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> other] || $other <= $size} {
      continue
    }
    if {[[ord::get_db] findMaster $name] eq "NULL" || [dont_use $name]} {
      continue
    }
    lappend sizes [list $other $name]
  }
  return [lmap entry [lsort -integer -index 0 -unique $sizes] { lindex $entry 1 }]
}

proc xfix::dont_use { name } {
  if {![info exists ::env(DONT_USE_CELLS)]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc xfix::db_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [escape $name]]
  }
  return $inst
}

# A driver that may be changed: a placed standard cell's output, or an SRAM output (buffered only), on no clock
proc xfix::changeable { pin_name } {
  set instance [file dirname $pin_name]
  set inst [db_inst $instance]
  if {$inst eq "NULL" || ([$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock])} {
    return 0
  }
  if {[$inst getName] in $xfix::left_alone} {
    return 0
  }
  set term [$inst findITerm [file tail $pin_name]]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return 0
  }
  set net [$term getNet]
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getFirstOutput] ne $term} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[string match *clk* $master] || [string match *antenna* $master] || [string match *tie* $master]} {
    return 0
  }
  return 1
}

# Stages of the paths under the target: {pin cell delay cap} of each driver, slowest first, one entry a driver
proc xfix::path_stages { } {
  variable target
  variable min_stage
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $target \
    -fields {cap slew} -format full -digits 4
  set text [sta::redirect_string_end]
  set stages [dict create]
  set in_data 0
  foreach line [split $text "\n"] {
    if {[string match "Startpoint:*" $line]} {
      set in_data 1
    } elseif {[string match "*data arrival time*" $line]} {
      set in_data 0
    }
    if {!$in_data} {
      continue
    }
    if {[regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line \
           -> cap slew delay time pin cell] && $delay >= $min_stage} {
      if {![dict exists $stages $pin] || [lindex [dict get $stages $pin] 1] < $delay} {
        dict set stages $pin [list $cell $delay $cap]
      }
    }
  }
  set list {}
  dict for {pin entry} $stages {
    lappend list [list $pin {*}$entry]
  }
  return [lsort -real -decreasing -index 2 $list]
}

# Drivers of nets over their slew limit and pins over their capacitance limit
proc xfix::electrical_drivers { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    if {$xfix::macros} {
      set pin [find_pin $name]
    } else {
      set pin [get_pins -quiet [escape $name]]
    }
    if {[llength $pin] != 1} {
      puts "xfix: pin $name over a limit not found"
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $name
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name $driver]
    }
  }
  return [lsort -unique $drivers]
}

# Try each larger size of an instance; keep the best that improves the total negative slack without making the
# worst slack or any limit worse, where must_fix asks for the net's limits to be met
proc xfix::try_sizes { instance must_fix } {
  set cell_object [get_cells [escape $instance]]
  set cell [get_property $cell_object ref_name]
  set sizes [upsizes $cell]
  if {$sizes eq {}} {
    return 0
  }
  lassign [score] wns0 tns0
  set best $cell
  set best_score [list $wns0 $tns0]
  set base_violations [expr {$must_fix ? [driver_violations $instance] : 0}]
  foreach size $sizes {
    replace_cell $cell_object $size
    lassign [score] wns tns
    set ok [expr {$wns >= [lindex $best_score 0] - 0.5e-12 && $tns > [lindex $best_score 1] + 0.5e-12}]
    if {$must_fix} {
      set violations [driver_violations $instance]
      if {$violations < $base_violations && $wns >= $wns0 - 0.5e-12} {
        set ok 1
        set base_violations $violations
      }
    }
    if {$ok} {
      set best $size
      set best_score [list $wns $tns]
    }
  }
  replace_cell $cell_object $best
  if {$best ne $cell} {
    incr xfix::resized
    set inst [db_inst $instance]
    if {![dict exists $xfix::pass_resized [$inst getName]]} {
      dict set xfix::pass_resized [$inst getName] [list $cell {*}[$inst getLocation] $instance]
    }
    return 1
  }
  return 0
}

# Limit violations on an instance's output nets
proc xfix::driver_violations { instance } {
  set count 0
  foreach pin [get_pins -quiet -of_objects [get_cells [escape $instance]] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq {}} {
      continue
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -net $net
    set text [sta::redirect_string_end]
    incr count [regexp -all {VIOLATED} $text]
  }
  return $count
}

# Put a buffer beside a driver: the buffer's output takes the driver's net, the driver a new net to the buffer
proc xfix::buffer { pin_name } {
  variable buffer_cell
  set block [ord::get_db_block]
  set instance [file dirname $pin_name]
  set inst [db_inst $instance]
  set term [$inst findITerm [file tail $pin_name]]
  set net [$term getNet]
  set net_name [get_full_name [get_nets -of_objects [pin $pin_name]]]
  incr xfix::buffered
  set number $xfix::buffered
  while {[$block findInst "xfix_buffer_$number"] ne "NULL" || [$block findNet "xfix_net_$number"] ne "NULL"} {
    incr number 1000
  }
  set name "xfix_buffer_$number"
  set new_net "xfix_net_$number"
  # Beside the driver: a cell's origin, or 6 um out from a macro's pin, as the SRAM clock buffers stand. One put
  # 2 um out came to rest against the SRAM's corner, and in that build the ECO's detailed route kept 56 violations
  # over five passes (where they lay was not read; the build was stopped)
  if {[[$inst getMaster] isBlock]} {
    set um [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] - 6 * $um}]
    if {[$inst getOrient] in {MX R180}} {
      set y [expr {[$box yMax] + 6 * $um}]
    }
  } else {
    lassign [$inst getLocation] x y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set short [odb::dbNet_create $block $new_net]
  $short setSigType SIGNAL
  $term disconnect
  $term connect $short
  [$buffer findITerm A] connect $short
  [$buffer findITerm X] connect $net
  return [list $name [join [list $net_name $pin_name $name/X $buffer_cell] " "]]
}

# Take a buffer back: its driver drives the net again, and the short net goes
proc xfix::unbuffer { name } {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set net [[$buffer findITerm X] getNet]
  set short [[$buffer findITerm A] getNet]
  set driver ""
  foreach term [$short getITerms] {
    if {[$term getInst] ne $buffer} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    error "xfix: buffer $name has no driver"
  }
  odb::dbInst_destroy $buffer
  $driver disconnect
  $driver connect $net
  odb::dbNet_destroy $short
  incr xfix::buffered -1
  incr xfix::dropped
  lappend xfix::left_alone [[$driver getInst] getName]
}

# Legalize this pass's new buffers and resized cells with every other cell held (the fill cells go first, as the
# session's own placement step removes them), and take back each one that moved farther than max_move from where it
# was judged. Returns the buffers that stay.
proc xfix::settle { buffers } {
  variable max_move
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set moving [dict create]
  foreach name $buffers {
    dict set moving $name [[$block findInst $name] getLocation]
  }
  dict for {name entry} $xfix::pass_resized {
    dict set moving $name [lrange $entry 1 2]
  }
  if {[dict size $moving] == 0} {
    return $buffers
  }
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set kept {}
  dict for {name location} $moving {
    set inst [$block findInst $name]
    lassign $location x0 y0
    lassign [$inst getLocation] x y
    set move [expr {(abs($x - $x0) + abs($y - $y0)) / double($um)}]
    if {$move <= $max_move} {
      if {$name in $buffers} {
        lappend kept $name
      }
      continue
    }
    if {$name in $buffers} {
      puts [format "xfix: %s taken back, legalized %.1f um from its driver" $name $move]
      unbuffer $name
    } else {
      lassign [dict get $xfix::pass_resized $name] master - - instance
      puts [format "xfix: %s back to %s, legalized %.1f um from its place" $instance $master $move]
      replace_cell [get_cells [escape $instance]] $master
      $inst setLocation $x0 $y0
      incr xfix::resized -1
      incr xfix::dropped
      lappend xfix::left_alone $name
    }
  }
  return $kept
}

proc xfix::run { spef reader } {
  variable passes
  variable buffer_stage
  variable buffer_cap
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  state before
  set current $spef
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set buffers {}
    set changed 0
    set xfix::pass_resized [dict create]
    # Electrical first: drivers of nets over a limit
    foreach pin_name [electrical_drivers] {
      if {![changeable $pin_name]} {
        continue
      }
      set instance [file dirname $pin_name]
      if {[[db_inst $instance] getMaster] ne "NULL" && [[[db_inst $instance] getMaster] isBlock]} {
        lappend buffers $pin_name
      } elseif {$xfix::scope eq "macro_limits"} {
        continue
      } elseif {![try_sizes $instance 1] && [driver_violations $instance] > 0} {
        lappend buffers $pin_name
      } else {
        incr changed
      }
    }
    state "pass $pass, limits"
    # Then the slow stages of the paths under the target
    foreach stage [expr {$xfix::scope eq "all" ? [path_stages] : {}}] {
      lassign $stage pin_name cell delay cap
      if {![changeable $pin_name] || $pin_name in $buffers} {
        continue
      }
      set instance [file dirname $pin_name]
      if {[[[db_inst $instance] getMaster] isBlock]} {
        if {$delay >= $buffer_stage && $cap >= $buffer_cap} {
          lappend buffers $pin_name
        }
        continue
      }
      if {[try_sizes $instance 0]} {
        incr changed
        continue
      }
      if {$delay >= $buffer_stage && $cap >= $buffer_cap && ![string match sg13g2_buf_* $cell]} {
        lappend buffers $pin_name
      }
    }
    state "pass $pass, sizes"
    set buffers [lsort -unique $buffers]
    set lines [dict create]
    foreach pin_name $buffers {
      dict set lines {*}[buffer $pin_name]
    }
    if {$xfix::max_move ne ""} {
      set dropped $xfix::dropped
      set kept [settle [dict keys $lines]]
      set lines [dict filter $lines script {name line} { expr {$name in $kept} }]
      if {$xfix::dropped > $dropped} {
        state "pass $pass, [expr {$xfix::dropped - $dropped}] taken back"
      }
    }
    if {[dict size $lines] > 0} {
      set requests_file [file rootname $spef].xfix$pass.txt
      set requests [open $requests_file w]
      dict for {name line} $lines {
        puts $requests $line
      }
      close $requests
      set next [file rootname $spef].xfix$pass.spef
      exec python3 $xfix::here/spef_driver.py $current $next $requests_file >@ stdout
      {*}$reader $next
      set current $next
      state "pass $pass, [dict size $lines] buffers"
    }
    if {$changed == 0 && $buffers eq {}} {
      break
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $current
}
