# Core partition before detailed placement

# Move the repair buffers that landed over an SRAM
source [file dirname [info script]]/../snap.tcl
snap_cells_off_srams

# Repair setup before legalizing, since the stock place stage repairs only slew and load.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 100 -verbose

# Strip the rebuffer chains that the first pass strung on side paths, then repair again from the cleaner netlist.
# On the placed partition this took the slow corner from -0.59 to -0.09 ns.
source [file dirname [info script]]/../../common/rebuffer.tcl
puts "Removed [remove_rebuffer_chains] rebuffer cells"
repair_timing -setup -skip_last_gasp -repair_tns 100 -verbose
snap_cells_off_srams
