add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# topmetal2 across the die and topmetal1 down through the top's own rows; both stop at the keep-out obstructions
# topmetal1 runs in VDD and VSS pairs, so that the narrow port strip west of the channels gets one of each
# topmetal2 straps stay 4 um wide, below the 5 um width at which the wide-line spacing rule starts
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -spacing 2.0 -pitch 37.8 -offset 1.0
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -pitch 30.24 -offset 6.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions bring their supply on topmetal1 pins
define_pdn_grid -name channel -macro -cells dpdcap_channel -voltage_domains CORE
add_pdn_connect -grid channel -layers {TopMetal1 TopMetal2}

# the rotated FIFO SRAMs have their metal4 supply pins running across, so upright topmetal1 crosses them
define_pdn_grid -name fifo -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE -halo {5 5 5 5}
add_pdn_stripe -grid fifo -layer TopMetal1 -width 4.0 -pitch 18.9 -offset 4.0
add_pdn_connect -grid fifo -layers {Metal4 TopMetal1}
add_pdn_connect -grid fifo -layers {TopMetal1 TopMetal2}
