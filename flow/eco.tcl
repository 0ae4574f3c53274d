# Hold and setup repair on the routed block, with extracted wires

set stage_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $layout_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins *u_macro/$macro_clock_pin]
unset_dont_use {*_ASAP7_75t_SL}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max > $report_dir/5_3_eco_timing_before.rpt
report_worst_slack -min >> $report_dir/5_3_eco_timing_before.rpt

# Repair
# Cells that stay keep their places; only new and resized cells move.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend kept $inst
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
foreach inst $kept {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] \
  -output_drc $report_dir/5_3_eco_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
check_antennas -report_file $report_dir/5_3_eco_antennas.rpt

write_db $layout_dir/5_3_eco.odb

# Reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max > $report_dir/5_3_eco_timing.rpt
report_worst_slack -min >> $report_dir/5_3_eco_timing.rpt
report_tns -max >> $report_dir/5_3_eco_timing.rpt
report_tns -min >> $report_dir/5_3_eco_timing.rpt
report_design_area > $report_dir/5_3_eco_area.rpt
