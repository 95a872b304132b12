# Top power grid

source [file join [file dirname [info script]] .. common figures.tcl]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 and straps on M5 and M6 for the top's own cells, as in
# the partition, then M7 straps across the die and an M8 and M9 mesh for the bumps.
#
# The four partitions draw 60 mW each through this grid, about 2.2 W/mm2 over
# their outlines. With M7 at a 10.8 um pitch and M8 and M9 of 1.6 um at 25 um,
# the drop at the partitions' supply pins was 6.8% on VDD and 5.7% on VSS
# (rel1 with the post-route ECO) against the top's 2.0%. Drop analyses of the
# floorplan with the partitions at that power and the sign-off bump points
# (runs/index.rst, top-grid) gave 6.8% for this grid, 2.8% with M8 and M9 of
# 2.0 um at an 8 um pitch, 2.0% with the M7 pitch at 5.4 um as well, and 1.3%
# with it at 3.6 um: the M7 straps that join the partitions' M6 pins carry
# most of the drop. M7 keeps 70% of its tracks for signals, which used 1.4%
# of it in rel1. M7 may be at most 0.64 um wide, M8 and M9 2.0 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::part_strap_width -spacing $::part_strap_spacing \
  -pitch $::part_strap_pitch -offset $::part_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 3.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 8.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 8.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default, which breaks the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M6 supply pins from the M7 straps above them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells sce_part \
  -halo [lrepeat 4 $::macro_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# Add M5 straps over the reference banks to take their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [lrepeat 4 $::macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $::part_strap_width -spacing $::part_strap_spacing \
  -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
