# Core partition floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Find the SRAMs in bank order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != 10} {
  utl::error FLW 901 "expected ten SRAMs in bp_core, found [llength $srams]"
}

# Stack them in two strips of five, unrotated so that their pins face the channel below.
# Each channel is 80 um tall and holds the bank's input and output registers.
set channel 80.0
foreach entry $srams {
  lassign $entry name inst
  set index [lsearch -exact $srams $entry]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set row [expr {$index % 5}]
  if {$index < 5} {
    set x $core_left
  } else {
    set x [expr {$core_right - $width}]
  }
  set y [expr {$core_bottom + $channel + $row * ($channel + $height)}]
  puts "SRAM $name at [format %.3f $x] [format %.3f $y] R0"
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

# Keep the release engine at the south end of the center column, beside the output pins, with the output
# registers and the last row of the read return, which feeds it. The legalizer keeps every other cell out
# of the region, and the region spans the column's width: left outside it, they found no row within reach.
set release_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_release/*" $name] || [regexp {^u_xbar/g_row\\?\[0\\?\]\.u_row/} $name]
      || [regexp {^pair_[a-z_]+(\\?\[[0-9]+\\?\])?\$} $name]} {
    lappend release_cells $inst
  }
}
if {[llength $release_cells] > 0} {
  set sram_width [expr {[[[lindex $srams 0 1] getMaster] getWidth] / double($dbu)}]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set row_height [expr {[$site getHeight] / double($dbu)}]

  # Keep the region on whole sites and rows inside the SRAM halos, so that every member has a legal spot.
  set halo 2.0
  set column_left [expr {ceil(($core_left + $sram_width + $halo) / $site_width) * $site_width}]
  set column_right [expr {floor(($core_right - $sram_width - $halo) / $site_width) * $site_width}]
  set region_top [expr {$core_bottom + floor(400.0 / $row_height) * $row_height}]

  # Leave 80 um on each side of the region to the logic of the bottom row's two banks, whose channel
  # mouths open beside it. Spanning the column, the region pushed that logic above the bottom SRAMs,
  # and the channel nets then overflowed over them and at both mouths.
  set edge_strip 80.0
  set region_left [expr {$column_left + round($edge_strip / $site_width) * $site_width}]
  set region_right [expr {$column_right - round($edge_strip / $site_width) * $site_width}]

  # Leave the bottom four rows to the buffers of the pair_* outputs, because the legalizer keeps other cells
  # out of a region, and in a wider column they found no row within reach.
  set region_bottom [expr {$core_bottom + 4 * $row_height}]
  set region [odb::dbRegion_create $block release_south]
  odb::dbBox_create $region [expr {round($region_left * $dbu)}] [expr {round($region_bottom * $dbu)}] \
    [expr {round($region_right * $dbu)}] [expr {round($region_top * $dbu)}]
  set group [odb::dbGroup_create $region release_south]
  foreach inst $release_cells {
    $group addInst $inst
  }
  puts "Release engine: [llength $release_cells] cells held to x [format %.2f $region_left] to [format %.2f $region_right], y [format %.2f $region_bottom] to [format %.2f $region_top]"
}
