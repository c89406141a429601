# timing views without the port drivers
# The SDC's driving cells stand for what drives a port at the level's own sign-off. Left in, they put a
# buf_4's delay into every arc of the model (0.3 ns at smp_clk at the slow corner), and the parent adds
# its own driver again, so the views are written from a copy of the SDC without them. Each corner reads
# the routed SPEF with the capacitance factor of sign-off's extraction at that corner.
# The copy also drops the reference pins of the port delays. write_timing_model sets port delays aside
# anyway, and OpenSTA crashed in its next search after the check tables below replaced a port delay
# that had a reference pin.
source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "abstract: one corner per session, since with several loaded every view gets the slow delays"
}
set corner $::env(CORNERS)

set source [open $::env(RESULTS_DIR)/6_final.sdc]
set copy [open $::env(RESULTS_DIR)/6_final_views.sdc w]
set dropped 0
set derates {}
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  if {[string match "set_timing_derate *" $line]} {
    lappend derates $line
  }
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
  error "abstract: no driving cells found in 6_final.sdc"
}
if {![llength $derates]} {
  error "abstract: no timing derates found in 6_final.sdc"
}
puts "abstract: $dropped driving cells left out of the views' SDC"

load_design 6_final.odb 6_final_views.sdc
source $::env(FLOW_DIR)/common/corner_spef.tcl
set spef [corner_spef $corner]
read_spef -corner $corner $spef
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner
write_timing_model -scene $corner $view.model.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# output drivers
# every output gets the limits of the cell pin that drives it, so that a parent's timer flags a larger
# load instead of reading the model's tables beyond what the driver can do
set drivers [open $view.drivers w]
set block [ord::get_db_block]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set found {}
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found "[[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
    }
  }
  if {[llength $found] != 1} {
    error "abstract: output $name has [llength $found] drivers"
  }
  puts $drivers "$name [lindex $found 0]"
}
close $drivers

source $::env(FLOW_DIR)/common/view_tables.tcl
set python $::env(PYTHON_EXE)
set writer $::env(FLOW_DIR)/common/views_liberty.py

# clock to output at the port
# each output is measured at the external loads that put the parent's total load, the model pin's own
# capacitance included, on the points of the model's table
exec $python $writer loads --model $view.model.lib --out $view.loads
set loads {}
set stream [open $view.loads]
foreach line [split [read $stream] \n] {
  if {[llength $line]} {
    dict set loads [lindex $line 0] [lrange $line 1 end]
  }
}
close $stream
unset_timing_derate
write_output_tables $view.outputs $loads $corner $spef

# check tables
# write_timing_model sets the derates aside, and a parent's derates do not reach a macro's setup and
# hold arcs, so the arcs would lose the OCV of the level's own clock and data paths (0.44 ns at
# cnv_tx[20] of the channel at the slow corner). The arcs are measured again with the derates, over the
# kit's first five input slews at the clock port and at the input.
write_check_tables $view.checks {0.0186 0.0966 0.174 0.3294 0.6408} $derates

# arcs behind drivers like the top's
write_driven_tables $view.checks $view.outputs $loads $corner $spef $derates

exec $python $writer write --model $view.model.lib --loads $view.loads --outputs $view.outputs \
  --checks $view.checks --drivers $view.drivers --libraries {*}$::env([string toupper $corner]_LIB_FILES) \
  --out $view.lib >@ stdout
