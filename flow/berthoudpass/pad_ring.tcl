# Pad ring

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

# Connect pad supplies
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# Build pad rows 140 um in from the die edge
set pad_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set pad_length $::env(IO_LENGTH)
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $pad_offset

# Name the pads of bits first to last of a bus
proc pad_bus { name first last } {
  set names {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend names u_pad_${name}_$bit
  }
  return $names
}

# Pairs of abutting pads that break the kit's rules, the first pad's own right
# edge against the second's left edge. IOVdd's edge contacts break Cnt.b, and
# the TopVia2 arrays of two core or I/O supply pads break TV2.b. A DRC of every
# supply pad beside every pad and filler type (make berthoudpass-pad-pairs)
# found these, and found no others.
set ::clashing_pads {
  {sg13g2_IOPadIOVdd sg13g2_IOPadVdd} {sg13g2_IOPadIOVdd sg13g2_IOPadVss}
  {sg13g2_IOPadIOVdd sg13g2_IOPadIOVdd} {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
  {sg13g2_IOPadIOVdd sg13g2_IOPadIn} {sg13g2_IOPadVdd sg13g2_IOPadVdd}
  {sg13g2_IOPadVdd sg13g2_IOPadIOVdd}
}

# Masters of the named pads
proc pad_masters { names } {
  return [lmap name $names { [[[ord::get_db_block] findInst $name] getMaster] getName }]
}

# Slots that the named pads take in order, with a free slot between every clashing pair
proc pad_slots_needed { names } {
  set masters [pad_masters $names]
  set slots [llength $names]
  foreach first [lrange $masters 0 end-1] second [lrange $masters 1 end] {
    if { [lsearch -exact $::clashing_pads [list $first $second]] >= 0 } {
      incr slots
    }
  }
  return $slots
}

# Place pads in consecutive 80 um slots from a first slot along a row.
# Slots count from the corner cell, so every pad sits on the slot grid. Every
# pad row runs along the pads' own x axis, so a pad follows its predecessor's
# right edge, and a clashing pair gets a free slot between, which an I/O filler
# closes.
proc place_pad_slots { row first names } {
  set block [ord::get_db_block]
  set slot $first
  set previous ""
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "pad_ring: no pad instance $name"
    }
    set master [[$inst getMaster] getName]
    if { ![string match sg13g2_IOPad* $master] } {
      error "pad_ring: $name is a $master, not a pad"
    }
    if { [lsearch -exact $::clashing_pads [list $previous $master]] >= 0 } {
      puts "pad_ring: free slot $slot of $row between $previous and $name"
      incr slot
    }
    if { $slot < 0 || $slot >= $::slot_count($row) } {
      error "pad_ring: $name in slot $slot, outside the $::slot_count($row) slots of $row"
    }
    place_pad -row $row -location [expr { $::row_start + $slot * $::env(IO_WIDTH) }] $name
    set previous $master
    incr slot
  }
  puts [format "pad_ring: %s holds %d pads in slots %d to %d of %d" $row [llength $names] $first \
    [expr { $slot - 1 }] $::slot_count($row)]
  return $slot
}

# Slot of a coordinate along a row
proc slot_at { position } {
  return [expr { int(floor(($position - $::row_start) / $::env(IO_WIDTH))) }]
}

set ::row_start [expr { $pad_offset + $pad_length }]
foreach row {IO_NORTH IO_SOUTH} {
  set ::slot_count($row) [expr { int(floor(($die_width - 2 * $::row_start) / $::env(IO_WIDTH))) }]
}
foreach row {IO_EAST IO_WEST} {
  set ::slot_count($row) [expr { int(floor(($die_height - 2 * $::row_start) / $::env(IO_WIDTH))) }]
}
set core [$block getCoreArea]
set core_top [expr { [$core yMax] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set keep_out $::env(KEEP_OUT_SIZE)

# West side, bottom to top: camera 0, then camera 1, clocks central to their data.
# A spare slot left over separates the lower supply pair from the camera pads.
set west_low [concat u_pad_vss_w0 u_pad_vdd_w0]
set west_middle [concat [pad_bus cam_data0 0 5] u_pad_cam_pclk0 [pad_bus cam_data0 6 11] \
  u_pad_iovss_w0 u_pad_iovdd_w0 \
  [pad_bus cam_data1 0 5] u_pad_cam_pclk1 [pad_bus cam_data1 6 11]]
set west_high [concat u_pad_vdd_w1 u_pad_vss_w1]
set west_spare [expr { $::slot_count(IO_WEST) - 4 - [pad_slots_needed $west_middle] }]
place_pad_slots IO_WEST 0 $west_low
place_pad_slots IO_WEST [expr { 2 + min($west_spare, 1) }] $west_middle
place_pad_slots IO_WEST [expr { $::slot_count(IO_WEST) - 2 }] $west_high

# East side, bottom to top: cameras 2 and 3 below the keep-out, supplies beside it
set east [concat [pad_bus cam_data2 0 5] u_pad_cam_pclk2 [pad_bus cam_data2 6 11] \
  [pad_bus cam_data3 0 5] u_pad_cam_pclk3 [pad_bus cam_data3 6 11]]
set east_end [place_pad_slots IO_EAST 0 $east]
if { $::row_start + $east_end * $::env(IO_WIDTH) > $core_top - $keep_out } {
  error "pad_ring: camera pads on the east side reach the keep-out"
}
set east_supplies {u_pad_vss_e0 u_pad_vdd_e0 u_pad_iovss_e0 u_pad_iovdd_e0 u_pad_vdd_e1 u_pad_vss_e1}
place_pad_slots IO_EAST [expr { $::slot_count(IO_EAST) - [pad_slots_needed $east_supplies] }] $east_supplies

# South side, left to right: output bus with out_clk in the middle
set south [concat u_pad_iovss_s0 u_pad_iovdd_s0 [pad_bus out_data 0 11] \
  u_pad_out_valid u_pad_out_row_start u_pad_out_clk u_pad_out_cam_0 u_pad_out_cam_1 \
  [pad_bus out_data 12 23] u_pad_iovdd_s1 u_pad_iovss_s1]
place_pad_slots IO_SOUTH [expr { ($::slot_count(IO_SOUTH) - [pad_slots_needed $south]) / 2 }] $south

# North side, left to right: test, SPI, core_clk at the centre, rst_n, supplies by the keep-out
set north [concat u_pad_vss_n0 u_pad_vdd_n0 u_pad_test_mode u_pad_scan_en \
  [pad_bus scan_in 0 3] [pad_bus scan_out 0 3] u_pad_iovss_n0 u_pad_iovdd_n0 \
  u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso]
set north_end [place_pad_slots IO_NORTH 0 $north]
set centre [slot_at [expr { $die_width / 2 }]]
set clock_end [place_pad_slots IO_NORTH [expr { max($centre, $north_end) }] {u_pad_core_clk u_pad_rst_n}]
set supply_slot [expr { [slot_at [expr { $core_right - $keep_out / 2 }]] - 1 }]
place_pad_slots IO_NORTH [expr { max($supply_slot, $clock_end + 1) }] {u_pad_vdd_n1 u_pad_vss_n1}

# Check every pad is placed
set unplaced {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isPad] && ![$inst isPlaced] } {
    lappend unplaced [$inst getName]
  }
}
if { [llength $unplaced] } {
  error "pad_ring: pads left unplaced: $unplaced"
}

# Add corners and I/O fillers
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Put 70 um bond pads outside the pad cells
set pads {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]] \
  $pads

remove_io_rows
