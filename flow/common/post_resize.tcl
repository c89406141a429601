# spare cells and antenna diodes, added after the resizer so that no repair sees them
source $::env(FLOW_DIR)/common/spare_cells.tcl
set ::block_diode_nets signal
source $::env(FLOW_DIR)/common/block_diodes.tcl
