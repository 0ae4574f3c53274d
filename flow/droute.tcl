# Detailed routing

source [file join [file dirname [info script]] setup.tcl]

read_db $layout_dir/5_1_grt.odb
read_constraints

detailed_route \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
check_antennas -report_file $report_dir/5_2_route_antennas.rpt

write_db $layout_dir/5_2_route.odb
