source [file join [file dirname [info script]] ../../constraints/dpdcap_top_wide.sdc]

# a clock-path slew limit that the clock tree of the layout cannot meet
set_max_transition -clock_path 0.05 [all_clocks]
