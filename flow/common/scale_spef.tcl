# Copy a nominal SPEF with its capacitance scaled for a corner, as sign-off scales its extraction
# Run as: tclsh scale_spef.tcl NOMINAL CORNER OUT   (CORNER: slow, fast, typ, or a factor of its own)
source [file join [file dirname [info script]] corner_spef.tcl]
if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scale_spef.tcl NOMINAL CORNER OUT"
  exit 2
}
lassign $argv nominal corner out
set factor [expr {[string is double -strict $corner] ? $corner : [corner_rc::factor $corner]}]
corner_rc::write_scaled $nominal $factor $out
