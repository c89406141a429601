# no tap or endcap cells exist in this kit, so only the macro halos are cut out of the rows
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
cut_rows -halo_width_x $halo -halo_width_y $halo
