# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell rows and straps
# Rails follow the rows on M1 and M2 and drop to an M5 strap every 2.7 um.
# Most of the static drop sits in the rails: on the trial netlist the worst
# drop halved, from 10 to 5 mV, when this pitch went from 5.4 to 2.7 um, so
# we give up the M5 tracks. M6 crosses every 5.4 um, and the M7 straps are
# the supply pins of the block.
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $cross_strap_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch $supply_pin_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the generated pitch stand too close for the spacing rule, so we
# space them at the via rule's 78 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macros
# The SRAMs' supply pins are M4 bars across their width, and the M5 straps
# above them connect to each bar.
define_pdn_grid -name macros -voltage_domains Core -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
