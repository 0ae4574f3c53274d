# Fill, views and reports of the routed block

source [file join [file dirname [info script]] setup.tcl]

read_db $layout_dir/5_3_eco.odb
read_constraints

filler_placement $fill_cells
global_connect
check_placement

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
write_verilog -include_pwr_gnd $layout_dir/final_pg.v

report_design_area > $report_dir/6_final_area.rpt
