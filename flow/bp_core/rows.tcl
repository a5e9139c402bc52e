# Core partition rows

# Cut the rows around the SRAMs with a small halo, so that no cell abuts their pin edge.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# Keep the north band's rows to the center column
# Cells above the SRAM strips reach the column only over the SRAMs, where Metal5 is the one free layer.
set block [ord::get_db_block]
set sram_top 0
set column_left [[$block getDieArea] xMin]
set column_right [[$block getDieArea] xMax]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set sram_top [expr {max($sram_top, [$box yMax])}]
    if {[$box xMax] <= $middle} {
      set column_left [expr {max($column_left, [$box xMax])}]
    } else {
      set column_right [expr {min($column_right, [$box xMin])}]
    }
  }
}
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $sram_top || ([$box xMin] >= $column_left && [$box xMax] <= $column_right)} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set left [expr {max([$box xMin], [$box xMin] + (($column_left - [$box xMin] + $site_width - 1) / $site_width) * $site_width)}]
  set sites [expr {(min([$box xMax], $column_right) - $left) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $left $y $orient HORIZONTAL $sites $site_width
  incr trimmed
}
puts "North band: $trimmed rows trimmed to the center column"
