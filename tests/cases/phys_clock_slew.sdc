source [file join [file dirname [info script]] ../../constraints/dpdcap_top_wide.sdc]

# a clock-path slew limit, which the flat timing script must then measure at every clock-tree pin
set_max_transition -clock_path 0.3 [all_clocks]
