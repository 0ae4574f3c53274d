# Hold and setup repair on the routed block, with extracted wires

set stage_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

proc report_corner_slack {file} {
  set out [open $file w]
  foreach {corner side check} {SS max setup FF min hold SS min hold FF max setup} {
    puts $out [format "%s %-5s wns %7.1f tns %8.1f" $corner $check \
      [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
  }
  close $out
}

read_db $layout_dir/5_2_route.odb

# Wires before constraints
# The SDC counts port delays from the register nearest the mean clock
# arrival, which it picks when it is read. Sign-off reads the wires first,
# and so do we, or port paths count from another register.
read_extracted_parasitics $layout_dir/5_2_route.spef
set ::clock_tree_built 1
read_constraints
set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins *u_macro/$macro_clock_pin]
unset_dont_use {*_ASAP7_75t_SL}
report_corner_slack $report_dir/5_3_eco_timing_before.rpt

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

# Slew and load on the routed wires
# The test controls are constants in both modes, so the timer carries no
# slew onto the nets behind them and repair leaves them alone, while the
# sign-off's slew check still judges them. On run R19 an INVx1 behind
# test_mode drove a 112 um net of 5 sinks at 364 ps at SS, over the limit of
# 320 ps. Their case analysis is lifted for one more repair on the extracted
# wires, with a margin for the difference between the two extractions.
set eco_slew_margin 10
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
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
read_extracted_parasitics $layout_dir/5_3_eco.spef
report_corner_slack $report_dir/5_3_eco_timing.rpt
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_count 10 -scenes SS > $report_dir/5_3_eco_slew.rpt
report_design_area > $report_dir/5_3_eco_area.rpt
