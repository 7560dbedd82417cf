# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own rows get the partitions' rails and M5 and M6 straps. The mesh over the whole tile is
# M8 and M9 alone, and its M9 straps are the tile's supply pins. The via pitches keep the stacked
# cuts as far apart as the kit's rules ask. The straps are as wide as the layers allow. Denser
# straps here put a via stack through M7 at every crossing with an M6 strap, which the top's own
# routing cannot spare.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRIDS
# Each partition's M6 supply pins are met by the M9 straps above it through via stacks.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {fse_lane fse_front} -halo $macro_halo
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.08}
