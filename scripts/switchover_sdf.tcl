foreach library $::env(SWITCHOVER_LIBS) {
  read_liberty $library
}
read_db $::env(SWITCHOVER_ODB)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SWITCHOVER_SPEF)] 1]
read_spef $::env(SWITCHOVER_SPEF)
sta::set_path_divider /
report_parasitic_annotation

# port drivers and loads as in the mode constraints
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# No derate is set, so the file holds the corner's own delays without the 5% OCV of sign-off.
write_sdf -divider / -digits 4 -no_timestamp $::env(SWITCHOVER_SDF)
puts "switchover_sdf: wrote $::env(SWITCHOVER_SDF)"
