# Core partition scan outputs

# The RTL ties each scan_out[k] low, and the scan insertion moves the port to a
# net of its own driven by the chain's last flip-flop. The tie cell stays
# behind on a net that still carries the port's name and drives nothing, which
# the written netlist then shows as a second driver of scan_out[k]. Remove such
# tie cells and their nets.
proc remove_stale_scan_out_ties { } {
  set block [ord::get_db_block]
  set removed 0
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$block findNet "scan_out\[$chain\]"]
    if {$port eq "NULL" || $net eq "NULL" || [$port getNet] eq $net} {
      continue
    }
    set terms [$net getITerms]
    set ties [lsearch -all -inline -glob [lmap term $terms { [[$term getInst] getMaster] getName }] sg13g2_tie*]
    if {[llength $ties] != [llength $terms] || [llength [$net getBTerms]] != 0} {
      error "scan_ports: net scan_out\[$chain\] is off the port but holds more than tie cells"
    }
    foreach term $terms {
      odb::dbInst_destroy [$term getInst]
      incr removed
    }
    odb::dbNet_destroy $net
  }
  puts "scan_ports: $removed tie cells left on the scan outputs' former nets removed"
}
