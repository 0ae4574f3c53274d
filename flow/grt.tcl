# Global routing, with repair on the routes

set stage_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $layout_dir/3_cts.odb
set ::clock_tree_built 1
read_constraints
set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins *u_macro/$macro_clock_pin]
unset_dont_use {*_ASAP7_75t_SL}
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

global_route -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_1_congestion_first.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/5_1_grt_timing_before.rpt
report_worst_slack -min >> $report_dir/5_1_grt_timing_before.rpt

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion.rpt

# Antennas
repair_antennas
check_placement

write_db $layout_dir/5_1_grt.odb

# Reports
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/5_1_grt_timing.rpt
report_worst_slack -min >> $report_dir/5_1_grt_timing.rpt
report_tns -max >> $report_dir/5_1_grt_timing.rpt
report_tns -min >> $report_dir/5_1_grt_timing.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $report_dir/5_1_grt_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $report_dir/5_1_grt_hold_paths.rpt
report_design_area > $report_dir/5_1_grt_area.rpt

