# chains are stitched after global placement so that they follow the placement, on the ports declared in the RTL
set_dft_config -max_chains 8 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan
report_dft_plan

# The RTL ties the scan outputs low. Stitching moves each port to its chain and leaves the tie cell on
# a net that keeps the port's name, so write_verilog would short it to the chain. Those cells go.
set block [ord::get_db_block]
set orphans 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr orphans
      break
    }
  }
}
puts "scan: $orphans tie cells left without a load removed"
