# Corner parasitics as sign-off reads them
#
# Sign-off extracts the layout once and scales the capacitance for each corner: its SPEF files carry a C_UNIT of
# 1.12 pF at the slow corner, 0.88 pF at the fast one and 1 pF at typical, with the resistance unscaled (sign-off's
# parasitics of run r19). The flow's own extraction is nominal, and on run r17's routed partition the route ECO read
# setup -0.792 ns from it where sign-off read -1.623 ns. These procedures write the same scaled copies of a nominal
# SPEF and read each into its corner, and scale the wire estimates of placement and global routing per corner alike.

namespace eval corner_rc {
  variable factors {slow 1.12 fast 0.88 typ 1.0}
}

# The capacitance factor of a corner, by the start of its name; a session with one unnamed corner takes CORNER
proc corner_rc::factor { corner } {
  variable factors
  if {$corner eq "default" && [info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
  }
  foreach {prefix value} $factors {
    if {[string match ${prefix}* $corner]} {
      return $value
    }
  }
  error "corner_rc: no capacitance factor for corner '$corner'"
}

# Copy a nominal SPEF with its C_UNIT scaled; the header must hold exactly one C_UNIT line in pF
proc corner_rc::write_scaled { nominal factor out } {
  set in [open $nominal r]
  set to [open $out w]
  set seen 0
  set lines 0
  while {[gets $in line] >= 0} {
    if {$lines < 40 && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+PF\s*$} $line -> unit]} {
      set line [format "*C_UNIT %.6g PF" [expr {$unit * $factor}]]
      incr seen
    }
    puts $to $line
    incr lines
  }
  close $in
  close $to
  if {$seen != 1} {
    file delete $out
    error "corner_rc: $nominal has $seen C_UNIT lines in pF in its header, not one"
  }
}

# Read a nominal SPEF into every corner of the session, each scaled by its factor
proc read_corner_spefs { nominal } {
  set corners [sta::scenes]
  foreach name $corners {
    set factor [corner_rc::factor $name]
    set label [expr {$name eq "default" && [info exists ::env(CORNER)] ? $::env(CORNER) : $name}]
    set scaled [file rootname $nominal].$label.spef
    corner_rc::write_scaled $nominal $factor $scaled
    if {[llength $corners] > 1} {
      read_spef -corner $name $scaled
    } else {
      read_spef $scaled
    }
    puts "corner_rc: $scaled read for corner $name, capacitance x$factor"
  }
}

# Scale the capacitance of the platform's wire estimates per corner (the platform's setRC.tcl sets one value for
# all corners)
proc scale_corner_wire_rc {} {
  set fh [open $::env(PLATFORM_DIR)/setRC.tcl r]
  set lines [split [read $fh] "\n"]
  close $fh
  set count 0
  foreach name [sta::scenes] {
    set factor [corner_rc::factor $name]
    foreach line $lines {
      if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command args]} {
        # Flags without a value (-signal, -clock) stand before the pairs in the platform's file
        set flags {}
        while {[lindex $args 0] in {-signal -clock}} {
          lappend flags [lindex $args 0]
          set args [lrange $args 1 end]
        }
        if {[llength $args] % 2 != 0} {
          error "corner_rc: cannot read '$line' in setRC.tcl"
        }
        if {[dict exists $args -capacitance]} {
          dict set args -capacitance [expr {[dict get $args -capacitance] * $factor}]
        }
        $command -corner $name {*}$flags {*}$args
        incr count
      }
    }
  }
  if {$count == 0} {
    error "corner_rc: no set_layer_rc or set_wire_rc line in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  puts "corner_rc: $count wire estimates scaled per corner"
}
