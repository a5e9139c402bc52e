# Core partition before detailed placement

# Move the repair buffers that landed over an SRAM
source [file dirname [info script]]/../snap.tcl
snap_cells_off_srams

# Repair before legalizing, since the stock place stage repairs only slew and load. Hold waits for the clock tree.
# Wire estimates are scaled per corner, as sign-off's extraction scales them.
source [file dirname [info script]]/../../common/corner_spef.tcl
scale_corner_wire_rc
estimate_parasitics -placement

# Repair setup with 0.2 ns of margin, since routed wires read slower than placement's estimate
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -repair_tns 100 -verbose

# Strip the rebuffer chains that the first pass strung on side paths, then repair again from the cleaner netlist.
# On the placed partition this took the slow corner from -0.59 to -0.09 ns.
source [file dirname [info script]]/../../common/rebuffer.tcl
puts "Removed [remove_rebuffer_chains] rebuffer cells"
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -repair_tns 100 -verbose
snap_cells_off_srams
