# Timing of the routed block on extracted wires, one corner a session

set stage_corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source [file join [file dirname [info script]] setup.tcl]

read_db $layout_dir/final.odb

# The wires go in ahead of the SDC, which picks the port delays' reference
# registers by their clock arrival, as sign-off does.
set corner [lindex $stage_corners 0]
read_extracted_parasitics $layout_dir/7_route_$corner.spef
set ::clock_tree_built 1
read_constraints

set report $report_dir/7_route_$corner
report_worst_slack -max > $report.rpt
report_worst_slack -min >> $report.rpt
report_tns -max >> $report.rpt
report_tns -min >> $report.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > ${report}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > ${report}_hold.rpt

# The remaining-byte loop
# Paths from its registers, which the padding rule's patch lengthens at the
# cut decision, and paths into the loop's registers and the decision's
# command and state registers.
set loop_flops [get_cells $trimmer_loop_pattern]
report_checks -from $loop_flops -path_delay max -group_path_count 5 \
  -format full -digits 1 > ${report}_loop.rpt
set decision_flops [get_cells [list $trimmer_loop_pattern u_trimmer.*margin* u_trimmer.*cmd_out* u_trimmer.*state*]]
report_checks -from [get_clocks clk_core] -to $decision_flops -path_delay max -group_path_count 5 \
  -format full -digits 1 >> ${report}_loop.rpt
