# Core partition after the first global placement

# Stitch four chains by location onto the RTL's own scan ports, so that the abstract and the RTL keep one port list.
# Chain k runs from scan_in[k] to scan_out[k] and continues the top's chain k.
set_dft_config -max_chains 4 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan
source [file dirname [info script]]/../scan_ports.tcl
remove_stale_scan_out_ties

# Report each chain's ends
set block [ord::get_db_block]
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  puts "Scan chain $chain: scan_out\[$chain\] driven by $drivers"
}
