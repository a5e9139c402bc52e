# Port registers and regions

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set keep_out $::env(KEEP_OUT_SIZE)
set partition [$block findInst u_core]
set partition_box [$partition getBBox]
set partition_x [expr { [$partition_box xMin] / double($dbu) }]
set partition_right [expr { [$partition_box xMax] / double($dbu) }]
set partition_top [expr { [$partition_box yMax] / double($dbu) }]

proc to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDefUnits]) }]
}

# Span of a set of pads along the core edge
proc pad_span { pattern } {
  set low 1e12
  set high -1e12
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      set box [$inst getBBox]
      set low [expr { min($low, [$box yMin] / double($dbu)) }]
      set high [expr { max($high, [$box yMax] / double($dbu)) }]
    }
  }
  if { $high < $low } {
    error "regions: no pads match $pattern"
  }
  return [list $low $high]
}

# Standard cells whose names, read without escapes, match any of the patterns
proc cells_matching { patterns } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set name [string map {"\\" ""} [$inst getName]]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Keep a group of instances inside a box
proc add_region { name box insts } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]

  # Snap the box inward to whole sites and rows, so that legal cells lie inside
  set core [$block getCoreArea]
  set site 480
  set row 3780
  lassign [lmap value $box { to_dbu $value }] x1 y1 x2 y2
  set x1 [expr { [$core xMin] + int(ceil(($x1 - [$core xMin]) / double($site))) * $site }]
  set y1 [expr { [$core yMin] + int(ceil(($y1 - [$core yMin]) / double($row))) * $row }]
  set x2 [expr { [$core xMin] + int(floor(($x2 - [$core xMin]) / double($site))) * $site }]
  set y2 [expr { [$core yMin] + int(floor(($y2 - [$core yMin]) / double($row))) * $row }]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst $insts {
    if { [$inst getGroup] eq "NULL" && [$inst getPlacementStatus] ne "FIRM" } {
      $group addInst $inst
      incr count
    }
  }
  if { $count == 0 } {
    error "regions: region $name holds no instance"
  }
  puts [format "regions: region %s holds %d instances in %s" $name $count \
    [lmap value $box { format %.1f $value }]]
}

# Registers that a pad's net feeds (inputs) or that drive it (outputs)
proc pad_registers { pad_name } {
  set pad [[ord::get_db_block] findInst $pad_name]
  if { $pad eq "NULL" } {
    error "regions: no pad $pad_name"
  }
  set registers {}
  foreach pin {p2c c2p} {
    set term [$pad findITerm $pin]
    if { $term eq "NULL" || [$term getNet] eq "NULL" } {
      continue
    }
    foreach other [[$term getNet] getITerms] {
      set inst [$other getInst]
      if { [[$inst getMaster] isSequential] } {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Fix a register on the row nearest a point, on the site grid
proc place_register { inst x y } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x * $dbu < [$box xMin] || $x * $dbu > [$box xMax] } {
      continue
    }
    set distance [expr { abs([$box yMin] - $y * $dbu) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set column [expr { round(($x * $dbu - [$box xMin]) / double($site)) }]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr { [$box xMin] + $column * $site }] [$box yMin]
  $inst setPlacementStatus FIRM
}

# Put each capture register beside its camera data pad, well within 150 um
set placed 0
foreach lane {0 1 2 3} {
  for { set bit 0 } { $bit < 12 } { incr bit } {
    set pad [$block findInst u_pad_cam_data${lane}_$bit]
    set box [$pad getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set x [expr { $lane < 2 ? $core_left + 2.0 : $core_right - 30.0 }]
    foreach register [pad_registers u_pad_cam_data${lane}_$bit] {
      place_register $register $x $y
      set y [expr { $y + 3.78 }]
      incr placed
    }
  }
}

# Put each output register, and the out_clk inverter, beside its pad
foreach pad [$block getInsts] {
  if { [[$pad getMaster] getName] ne "sg13g2_IOPadOut16mA" || [$pad findITerm c2p] eq "NULL" } {
    continue
  }
  set box [$pad getBBox]
  if { [$box yMin] > [$core yMin] } {
    continue
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set drivers [pad_registers [$pad getName]]
  if { [$pad getName] eq "u_pad_out_clk" } {
    set drivers [list [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]]
  }
  foreach register $drivers {
    place_register $register $x [expr { $core_bottom + 3.78 }]
    set x [expr { $x + 20.0 }]
    incr placed
  }
}
puts "regions: $placed port registers and the out_clk inverter fixed beside their pads"

# Put each camera clock's test mux beside its clock pad, so that the lane's tree
# starts there. Placed freely, the muxes joined the clock and reset logic in the
# north band, up to 1.4 mm from their pads.
foreach lane {0 1 2 3} {
  set box [[$block findInst u_pad_cam_pclk$lane] getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set x [expr { $lane < 2 ? $core_left + 2.0 : $core_right - 30.0 }]
  set mux [cells_matching [list "u_clk_rst/g_cam_clk?$lane?.u_mux/*"]]
  if { [llength $mux] != 1 } {
    error "regions: [llength $mux] clock muxes found for lane $lane"
  }
  place_register [lindex $mux 0] $x $y
}
puts "regions: camera clock muxes fixed beside their clock pads"

# Keep each lane in its strip beside its pads, SPI, clock and reset in the north band
set channel 20
foreach lane {0 1 2 3} {
  lassign [pad_span "u_pad_cam_*${lane}_*"] low high
  set low [expr { max($low, $core_bottom) }]
  if { $lane < 2 } {
    set lane_box [list $core_left $low [expr { $partition_x - $channel }] $high]
  } else {
    set lane_box [list [expr { $partition_right + $channel }] $low $core_right $high]
  }
  add_region lane$lane $lane_box [cells_matching [list "u_lane$lane/*" "u_clk_rst/g_lane_reset?$lane?.u_pixel/*"]]
}
add_region north [list $core_left [expr { $partition_top + $channel }] \
  [expr { $core_right - $keep_out }] $core_top] [cells_matching {u_spi/* u_clk_rst/*}]
