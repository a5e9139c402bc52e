# Core partition timing ECO on the routed database, first session: repair
#
# Global routing is repaired on its own estimates, and routing the design again
# after that repair moved the clock wires to the SRAMs enough to undo part of it.
# The ECO repairs setup and hold on extracted parasitics, moves only new and
# resized cells, and routes again only the nets whose pins changed or moved.
#
# On the routed database itself the repair cannot run here: with the wires in
# place, resizing crashed in the global router's database callback
# (grt::GlobalRouter::addDirtyNet), and after the router's incremental start it
# failed on RSZ-0074, since the routes it rebuilds from the guides do not reach
# every pin. So this session extracts the routed wires, takes every signal wire
# and guide off in memory, reads the extracted parasitics back at each corner's
# scale, as sign-off does (nets that the repair changes are then estimated from
# placement, likewise scaled), repairs, and writes the
# repaired placement. route_eco_apply.py carries the changes into the routed
# database, and route_eco_route.tcl routes them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../common/corner_spef.tcl
set block [ord::get_db_block]

# Report slack with the scan controls held low, as sign-off's functional mode does
proc report_eco_slack { label } {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts [format "route eco %s: setup %.3f ns, tns %.3f ns, hold %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# Extract the routed wires. With ROUTE_ECO_FILL_RULES (fill_rules.py's copy of the platform's rules), the session
# first draws the metal fill that the finishing step draws (fill_lib::fill_partition) and extracts with it as
# grounded neighbours (fill_lib::ground), since the extraction leaves fill objects out; the fill goes again before
# anything is written.
set spef $::env(RESULTS_DIR)/5_route_eco_before.spef
set fill_net ""
if {[info exists ::env(ROUTE_ECO_FILL_RULES)] && $::env(ROUTE_ECO_FILL_RULES) ne ""} {
  source [file dirname [info script]]/../common/fill_lib.tcl
  fill_lib::fill_partition $::env(ROUTE_ECO_FILL_RULES)
  set fill_net [fill_lib::ground]
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
if {$fill_net ne ""} {
  odb::dbNet_destroy $fill_net
  puts "route eco: extracted with the fill, which is taken off again"
}
read_corner_spefs $spef
report_eco_slack before
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10

# Note every cell's place and master, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair judged on the extracted wires, before any net is estimated (extracted_fix.tcl explains); the nets whose
# driver it moves to a buffer keep their extracted wire from the buffer on, in a rewritten SPEF that this session
# reads from here on
if {[info exists ::env(ROUTE_ECO_EXTRACTED_FIX)] && $::env(ROUTE_ECO_EXTRACTED_FIX)} {
  source [file dirname [info script]]/extracted_fix.tcl
  set spef [xfix::run $spef read_corner_spefs]
  report_eco_slack "extracted repair"
}

# An antenna diode beside each gate of the nets that ROUTE_ECO_DIODE_NETS names (names without escapes)
# The kit's antenna deck made stricter (make antenna-strict: a diode counts only at the layers that join it) marks
# two nets in run r31, each with Metal4 on the gate's side joined to its driver only through a short Metal5 hop and
# no diode: strict ratios 202.13 and 200.13 against 200. Sign-off's own check reads under 200 (199.68 and 199.57),
# since its ratio leaves out the pin's own Metal1, so the router's antenna repair does not act on them.
if {[info exists ::env(ROUTE_ECO_DIODE_NETS)] && [string trim $::env(ROUTE_ECO_DIODE_NETS)] ne ""} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  foreach name [split [string trim $::env(ROUTE_ECO_DIODE_NETS)]] {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "route eco: no net $name for an antenna diode"
    }
    set gates 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || [[[$term getInst] getMaster] isBlock]} {
        continue
      }
      lassign [[$term getInst] getLocation] x y
      while {[$block findInst "antenna_diode_[incr diodes]"] ne "NULL"} {}
      set diode [odb::dbInst_create $block $diode_master "antenna_diode_$diodes"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr gates
      puts "route eco: antenna diode antenna_diode_$diodes on $name beside [[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    if {$gates == 0} {
      error "route eco: net $name drives no gate"
    }
  }
}

# Take the signal wires and guides off, and read the extracted parasitics back
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  $net clearGuides
}
puts "route eco: wires taken off $taken nets in this session"
scale_corner_wire_rc
estimate_parasitics -placement
read_corner_spefs $spef
report_eco_slack "before, wires off"

# Remove the tie cells that scan insertion left on the scan outputs' former nets, in databases placed before the
# placement hook did so
source [file dirname [info script]]/scan_ports.tcl
remove_stale_scan_out_ties


# Give a buffer of its own to each register that hangs on a trunk net far from its driver
# The tree builder left a few registers on nets between buffer levels, up to 748 um from the driver, whose clock
# pin saw 214 ps of slew at typical in run r19 against 150. The buffer stands in for the leaf buffer that the
# net's other sinks have, so the register's clock arrives about as before. From 200 um on: in run r30
# u_slot_mgr/u_queue/tail[1], 209 um from its trunk buffer beside three leaf buffers, saw 157.6 ps.
# The column trunk's tree (BP_CORE_CLOCK_TREE = trunk) hangs every register and SRAM clock pin on a leaf of a tap's
# tree, whose own arrivals were balanced: that tree gets neither these register buffers nor the SRAM buffers below.
set um [expr {double([$block getDbUnitsPerMicron])}]
set stock_tree [expr {$::env(BP_CORE_CLOCK_TREE) eq "stock"}]
set far_registers {}
foreach net [$block getNets] {
  if {!$stock_tree} {
    break
  }
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set registers {}
  set buffers 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {[$term getMTerm] eq [$master findMTerm CLK] && [string match sg13g2_sdf* [$master getName]]} {
      lappend registers $term
    } elseif {[string match sg13g2_buf* [$master getName]]} {
      incr buffers
    }
  }
  if {$buffers == 0} {
    continue
  }
  lassign [$driver getLocation] x0 y0
  foreach term $registers {
    lassign [[$term getInst] getLocation] x y
    if {(abs($x - $x0) + abs($y - $y0)) / $um > 200.0} {
      lappend far_registers [$term getInst]
    }
  }
}
foreach register $far_registers {
  lassign [$register getLocation] x y
  insert_buffer -load_pins [get_pins [$register getName]/CLK] -buffer_cell sg13g2_buf_4 \
    -location [list [expr {$x / $um}] [expr {$y / $um}]] -buffer_name register_clock_buffer
}
puts "route eco: [llength $far_registers] registers far out on trunk nets given a clock buffer"

# Give each SRAM's clock pin a buffer of its own, in the channel below it
# The tree drives five SRAM clock pins from each of two buffers, across the partition, and the pins saw 1.31 ns of
# slew at typical in run r19 against the SRAM's 0.476 ns. A pin that already has its own driver is left alone.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || !$stock_tree} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set sinks 0
  foreach term [[$pin getNet] getITerms] {
    if {[$term isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks == 1} {
    continue
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
  if {[$inst getOrient] in {MX R180}} {
    set y [expr {[$box yMax] / $um + 6.0}]
  } else {
    set y [expr {[$box yMin] / $um - 6.0}]
  }
  insert_buffer -load_pins [get_pins [$inst getName]/A_CLK] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
    -buffer_name sram_clock_buffer
  incr sram_buffers
}
puts "route eco: $sram_buffers SRAM clock pins given a buffer"
report_eco_slack "SRAM clock buffers"

# Repair setup with the scan controls held low, then hold with them free; a round with ROUTE_ECO_REPAIR = 0 only
# routes again (the nets that route_eco_apply.py takes off)
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(ROUTE_ECO_REPAIR)] && !$::env(ROUTE_ECO_REPAIR)} {
  puts "route eco: no repair in this round"
} else {
  # Slew and capacitance first, on the extracted wires: run r19 had 484 pins over slew at slow, and long nets on
  # small drivers took up to 1.7 ns a stage on its worst path
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  report_eco_slack "after repair_design"
  # The nets that the repair changes are estimated from placement, and in run r19 they came out longer once
  # routed (repair +0.051 ns, sign-off -2.352 ns): repair setup with a margin for that
  # A round with ROUTE_ECO_SETUP_REPAIR = 0 leaves setup to the extracted repair: in run r31 this repair's own
  # buffers, judged on placement estimates, made the worst path
  if {![info exists ::env(ROUTE_ECO_SETUP_REPAIR)] || $::env(ROUTE_ECO_SETUP_REPAIR)} {
    set setup_margin [expr {[info exists ::env(ROUTE_ECO_SETUP_MARGIN)] ? $::env(ROUTE_ECO_SETUP_MARGIN) : 0.25}]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  # Hold margin: in run r20 the repair's estimate was +0.050 ns and sign-off read -0.057 ns at fast on SRAM data
  # inputs (the SRAM clock buffers' routed input wires came out slower than estimated), so 0.15 ns
  set hold_margin [expr {[info exists ::env(ROUTE_ECO_HOLD_MARGIN)] ? $::env(ROUTE_ECO_HOLD_MARGIN) : 0.15}]
  repair_timing -hold -hold_margin $hold_margin -verbose
  report_eco_slack "repaired, placement estimates on the changed nets"
}

# Move only new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
source [file dirname [info script]]/snap.tcl
snap_cells_off_srams
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route_eco_placed.odb
