source [file join [file dirname [info script]] ../../constraints/dpdcap_channel_wide.sdc]

# a clock-path slew limit that the channel's clock tree cannot meet
set_max_transition -clock_path 0.05 [all_clocks]
