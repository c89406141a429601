# balancing buffers out of the clock tree, ahead of the ECO's routing session
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::block [ord::get_db_block]
set touched [open $::env(ECO_REMOVED_NETS) w]

# the database keeps the brackets of a bus bit escaped, as in the netlist
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# A balancing buffer comes out of the clock tree, and its loads move to its input net.
proc remove_buffer {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set moved 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $input
    incr moved
  }
  if {[llength [$output getBTerms]]} {
    error "eco: $name drives a port"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  puts $::touched [$input getName]
  puts "eco: removed $name, $moved pins moved to [$input getName]"
}

source $::env(ECO_REMOVALS)
close $touched
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_removed.odb
