# bp_core's metal fill, on the routed database that the finishing steps read (6_1_fill.odb), in place
# (fill_lib::fill_partition explains the rules and the shapes taken out at the edge and at the SRAMs)
#
# Environment: DB (read and written), FILL_RULES (fill_rules.py's copy of the platform's rules)

source [file join [file dirname [info script]] .. common fill_lib.tcl]
foreach name {DB FILL_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "fill: $name is not set"
  }
}

read_db $::env(DB)
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
if {$macros != 10} {
  error "fill: $macros SRAMs found, 10 expected"
}
set kept [fill_lib::fill_partition $::env(FILL_RULES)]
write_db $::env(DB)
puts "fill: wrote $::env(DB) with [tcl::mathop::+ {*}[dict values $kept]] fill shapes"
