# Metal fill procedures, shared by bp_core's fill step (fill.tcl), the extraction with fill (fill_parasitics.tcl)
# and the route ECO's repair with fill (route_eco_repair.tcl)
#
# fill_lib::fill_partition RULES
#   Fills the block by RULES (fill_rules.py's copy of the platform's rules) with density_fill, which fills the core
#   area and reaches the core's edge, here the partition's edge: it takes no spacing to the outline. The top's
#   wires and the chip's fill may lie just outside, so every fill shape closer to the edge than the larger of the
#   layer's fill-to-fill and fill-to-metal spacings is taken out again. The SRAMs draw Metal1 to Metal4
#   themselves, so fill on those layers within that spacing of a block instance is taken out too. Returns a dict
#   of the shapes kept on each layer, and fails when none is kept or the block already has fill.
#
# fill_lib::ground
#   OpenRCX extracts signal nets against the wires of supply nets and leaves fill objects out altogether: on a
#   routed block, the SPEF with 3,305 fill shapes in the database equalled the one without them, net for net. This
#   moves every fill object of the block onto a new special net of type GROUND (FILL_GROUNDED), as shapes that the
#   extraction takes as grounded neighbours, and returns the net. Fill that is floating in silicon is taken as
#   grounded, which gives each neighbouring wire at least the capacitance that the floating fill gives it.
#
# fill_lib::add_box NET LAYER XMIN YMIN XMAX YMAX
#   Adds one shape, in database units, to the grounded net; one of odd width or height grows by a unit.

namespace eval fill_lib {}

proc fill_lib::fill_partition { rules_file } {
  package require json
  set block [ord::get_db_block]
  if {[llength [$block getFills]] != 0} {
    error "fill_lib: the block already holds [llength [$block getFills]] fill shapes"
  }
  density_fill -rules $rules_file

  # Each layer's spacing from the rules, in database units
  set in [open $rules_file r]
  set rules [dict get [json::json2dict [read $in]] layers]
  close $in
  set units [$block getDefUnits]
  set margin [dict create]
  dict for {name layer} $rules {
    set shape [dict get $layer non-opc]
    set space [expr {max([dict get $shape space_to_fill], [dict get $shape space_to_non_fill])}]
    dict set margin $name [expr {round($space * $units)}]
  }

  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }

  set kept [dict create]
  foreach name [dict keys $rules] {
    dict set kept $name 0
  }
  set edge 0
  set near_macro 0
  foreach fill [$block getFills] {
    set name [[$fill getTechLayer] getName]
    if {![dict exists $margin $name]} {
      error "fill_lib: fill on $name, which the rules do not name"
    }
    set space [dict get $margin $name]
    set rect [$fill getRect]
    if {[$rect xMin] - [$die xMin] < $space || [$rect yMin] - [$die yMin] < $space
        || [$die xMax] - [$rect xMax] < $space || [$die yMax] - [$rect yMax] < $space} {
      odb::dbFill_destroy $fill
      incr edge
      continue
    }
    if {$name in {Metal1 Metal2 Metal3 Metal4}} {
      set near 0
      foreach box $macros {
        if {[$rect xMax] > [$box xMin] - $space && [$rect xMin] < [$box xMax] + $space
            && [$rect yMax] > [$box yMin] - $space && [$rect yMin] < [$box yMax] + $space} {
          set near 1
          break
        }
      }
      if {$near} {
        odb::dbFill_destroy $fill
        incr near_macro
        continue
      }
    }
    dict incr kept $name
  }
  puts "fill_lib: [llength $macros] macros; $edge shapes taken out at the partition's edge, $near_macro at the macros"
  set total 0
  dict for {name count} $kept {
    puts "fill_lib: $name $count shapes"
    incr total $count
  }
  if {$total == 0} {
    error "fill_lib: no fill kept"
  }
  return $kept
}

proc fill_lib::ground {} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block FILL_GROUNDED]
  if {$net eq "NULL"} {
    error "fill_lib: the block already has a net FILL_GROUNDED"
  }
  $net setSpecial
  $net setSigType GROUND
  odb::dbSWire_create $net ROUTED
  set moved 0
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    fill_lib::add_box $net [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    odb::dbFill_destroy $fill
    incr moved
  }
  puts "fill_lib: $moved fill shapes moved onto the grounded net"
  return $net
}

proc fill_lib::add_box { net layer_name x1 y1 x2 y2 } {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "fill_lib: no layer $layer_name in the technology"
  }
  if {$x2 <= $x1 || $y2 <= $y1} {
    error "fill_lib: empty box $layer_name $x1 $y1 $x2 $y2"
  }
  # The database takes no shape of odd width or height (dbSBox_create returns NULL): widen such a shape by one
  # database unit
  if {($x2 - $x1) % 2} {
    incr x2
  }
  if {($y2 - $y1) % 2} {
    incr y2
  }
  set box [odb::dbSBox_create [lindex [$net getSWires] 0] $layer $x1 $y1 $x2 $y2 FILLWIRE]
  if {$box eq "NULL" || $box eq ""} {
    error "fill_lib: the database took no shape $layer_name $x1 $y1 $x2 $y2"
  }
}
