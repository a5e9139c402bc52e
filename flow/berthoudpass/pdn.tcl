# Power grid

# Split the rows that cross bp_core, or come within 2 um of it, into their parts
# beside it, 2 um clear of its edges as rows.tcl cuts the others. The row
# cutting after macro placement left every 21st row or so whole (ODB-0386: a
# row that holds a placed instance is not cut), and their Metal1 rails then ran
# through bp_core and shorted to its own rails. Split at its very edges, these
# rows let 54 cells of the top abut bp_core in run r25, and sign-off's LVS of
# run r23 found the top's wires touching bp_core's own Metal1 there.
set block [ord::get_db_block]
set halo [expr { 2 * [$block getDbUnitsPerMicron] }]
set core_box [[$block findInst u_core] getBBox]
set partition [odb::Rect]
$partition init [expr { [$core_box xMin] - $halo }] [expr { [$core_box yMin] - $halo }] \
  [expr { [$core_box xMax] + $halo }] [expr { [$core_box yMax] + $halo }]
set split 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [$partition yMin] || [$box yMin] >= [$partition yMax] || \
    [$box xMax] <= [$partition xMin] || [$box xMin] >= [$partition xMax] } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set parts [list [list [$box xMin] [$partition xMin]] [list [$partition xMax] [$box xMax]]]
  odb::dbRow_destroy $row
  foreach part $parts side {west east} {
    lassign $part low high
    set first [expr { $low + (($low - [$box xMin]) % $site_width ? $site_width - ($low - [$box xMin]) % $site_width : 0) }]
    set sites [expr { ($high - $first) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_$side $site $first [$box yMin] $orient HORIZONTAL $sites $site_width
    }
  }
  incr split
}
puts "pdn: $split rows split around bp_core"

# Connect supplies
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!?$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Build the core grid and a ring fed by the supply pads.
# Metal1, Metal5 and TopMetal2 all run horizontally here, so TopMetal1
# straps carry the rails and the Metal5 straps up to TopMetal2.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {TopMetal2}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {8.0} -spacings {3.0} \
  -core_offsets {6.0} -connect_to_pads
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring
# Keep each Metal5 strap between two rails, or it blocks the other net's vias
add_pdn_stripe -grid {core} -layer {Metal5} -width {2.2} -pitch {75.6} -offset {32.13} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {2.2} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {2.2} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {Metal5 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# Join bp_core's TopMetal1 supply pins from the TopMetal2 straps above them
set partition [[ord::get_db_block] findInst u_core]
define_pdn_grid -name {partition} -macro -instances [$partition getName] -halo {2.0 2.0 2.0 2.0} \
  -voltage_domains {CORE} -grid_over_pg_pins
add_pdn_connect -grid {partition} -layers {TopMetal1 TopMetal2}
