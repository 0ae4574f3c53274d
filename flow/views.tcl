# Abstract, netlists and parasitics of the routed block

source [file join [file dirname [info script]] views_setup.tcl]

# Abstract
# Every layer up to M7 is blocked over the whole block, so that the chip
# routes over it on M8 and M9 and reaches the M7 supply straps from above.
write_abstract_lef -bloat_occupied_layers $views_dir/$view_name.lef

# Netlists
# The plain netlist leaves out the fill, decap and tap cells, which have no
# signal pins. The one with supplies keeps every cell, for LVS and power.
write_verilog -remove_cells [concat $fill_cells $tap_master] $views_dir/$view_name.v
write_verilog -include_pwr_gnd $views_dir/${view_name}_pg.v

# Parasitics
# One extraction serves every corner, as in sign-off: the platform has one
# set of rules, and the cut resistances are those of the layout settings.
read_extracted_parasitics $views_dir/${view_name}_$stage_corners.spef
