# Extracted parasitics of a level with its metal fill
#
# The flow's extraction leaves fill out (fill_lib::ground explains), so this session moves the fill onto a
# grounded net, adds the fill that a later step draws and a sheet that stands in for a parent level's layer,
# extracts, and writes the nominal SPEF. The database itself is not written.
#
# Environment:
#   DB              the level's final database
#   OUT             the nominal SPEF to write
#   DB_FILL         1: take the database's own fill objects (there must be some)
#   FILL_BOXES      optional: a file of fill shapes, one "LAYER xmin ymin xmax ymax" a line in database units
#                   (gds_fill_boxes.py writes it from the chip's GDS)
#   SHEET_OVER_DIE  optional: a layer that takes one grounded sheet over the whole die area, standing in for
#                   what a parent level draws over the level on that layer
#   RCX_RULES       the extraction rules

source [file join [file dirname [info script]] fill_lib.tcl]
foreach name {DB OUT RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "fill_parasitics: $name is not set"
  }
}

read_db $::env(DB)
set block [ord::get_db_block]
set db_fills [llength [$block getFills]]
if {[info exists ::env(DB_FILL)] && $::env(DB_FILL) eq "1"} {
  if {$db_fills == 0} {
    error "fill_parasitics: DB_FILL is 1 and the database has no fill"
  }
} else {
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  set db_fills 0
}
set net [fill_lib::ground]
puts "fill_parasitics: $db_fills fill shapes from the database"

# Fill drawn by a later step, from its shapes file
set file_boxes 0
if {[info exists ::env(FILL_BOXES)] && $::env(FILL_BOXES) ne ""} {
  set in [open $::env(FILL_BOXES) r]
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]} {
      error "fill_parasitics: unparsed line in $::env(FILL_BOXES): $line"
    }
    fill_lib::add_box $net {*}$line
    incr file_boxes
  }
  close $in
  if {$file_boxes == 0} {
    error "fill_parasitics: $::env(FILL_BOXES) holds no shape"
  }
  puts "fill_parasitics: $file_boxes fill shapes from $::env(FILL_BOXES)"
}

if {[info exists ::env(SHEET_OVER_DIE)] && $::env(SHEET_OVER_DIE) ne ""} {
  set die [$block getDieArea]
  fill_lib::add_box $net $::env(SHEET_OVER_DIE) [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  puts "fill_parasitics: one grounded sheet on $::env(SHEET_OVER_DIE) over the die"
}
set counts [dict create]
foreach box [[lindex [$net getSWires] 0] getWires] {
  dict incr counts [[$box getTechLayer] getName]
}
foreach {layer count} $counts {
  puts "fill_parasitics: $layer $count shapes"
}
if {[dict size $counts] == 0} {
  error "fill_parasitics: no fill to extract with"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)
puts "fill_parasitics: wrote $::env(OUT)"
