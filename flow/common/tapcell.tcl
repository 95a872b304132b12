# Taps and end caps

source [file join [file dirname [info script]] figures.tcl]

# Rows stop at the macro halo, so no cell lands in a keep-out
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::macro_halo -halo_width_y $::macro_halo
