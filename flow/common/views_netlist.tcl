# netlist of the hand-off views with the antenna diodes kept
# The flow's final netlist leaves out every physical-only cell, the diodes too, while the SPEF names
# their pins, so nets through a diode came out only partly annotated. Fill cells carry no pins and
# stay out.
read_db $::env(VIEWS_DB)
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match "sg13g2_fill_*" [$master getName]] || [string match "sg13g2_decap_*" [$master getName]]} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(VIEWS_NETLIST)
