# Clock trees and repair at both corners

set stage_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $layout_dir/2_place.odb
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]

# Late rise arrival of a clock at a pin at the slow corner, empty for none
proc clock_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 [get_pins $pin_name]]
  if {![regexp {\(clk_\w+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    return ""
  }
  return $late
}

# Macro clock gates
# The RTL's ICGx1 takes about 200 ps to drive a macro's clock pin at SS, so
# the gate in front of each macro is sized up and stands beside the pin, in
# the channel. The tree then balances the macro behind its gate with the
# registers.
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set gate [[[[$inst findITerm $macro_clock_pin] getNet] getFirstOutput] getInst]
  lappend macro_gates [list $inst $gate]
  $gate swapMaster [$db findMaster $macro_gate_master]

  set pin_box [[$inst findITerm $macro_clock_pin] getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set gate_x [expr {[$macro_box xMin] - [ord::microns_to_dbu $macro_gate_offset] - [[$gate getMaster] getWidth]}]
  } else {
    set gate_x [expr {[$macro_box xMax] + [ord::microns_to_dbu $macro_gate_offset]}]
  }
  $gate setLocation $gate_x [expr {$pin_y - [[$gate getMaster] getHeight]}]
  $gate setPlacementStatus PLACED
}
detailed_placement

# Trees
# SLVT cells, kept from placement, serve the tree and the repairs after it
unset_dont_use {*_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# Write synchronizer stage 1
# The grant latency bound wants the new write pointer in stage 1 at the
# first core edge after the grant edge, which the pointer's clock-to-output
# and the stage's setup miss on a balanced tree. The pointer and stage 1 get
# SLVT flops, and stage 1 takes its clock later, through a chain of buffers
# in front of its clock pins.
set stage1_clock_pins [get_pins {u_grant_cdc.u_write_sync.stage1*/CLK}]
if {[llength $stage1_clock_pins] == 0} {
  error "no clock pin of the write synchronizer's stage 1"
}
foreach pattern {u_grant_cdc.write_gray* u_grant_cdc.u_write_sync.stage1*} {
  foreach cell [get_cells $pattern] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
      error "[$inst getName] is no scan flop"
    }
    $inst swapMaster [$db findMaster $sync_flop_master]
  }
}
for {set index 0} {$index < $sync_delay_count} {incr index} {
  insert_buffer -buffer_cell $sync_delay_buffer -load_pins $stage1_clock_pins -load_pins_on_diff_nets \
    -buffer_name sync_delay -net_name sync_delay
}
detailed_placement

# Clock latency now counts, and the port budgets follow the tree
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins *u_macro/$macro_clock_pin]
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_db $layout_dir/3_cts.odb
write_def $layout_dir/3_cts.def

# Reports
estimate_parasitics -placement
report_clock_skew > $report_dir/3_cts_skew.rpt
report_worst_slack -max > $report_dir/3_cts_timing.rpt
report_worst_slack -min >> $report_dir/3_cts_timing.rpt
report_tns -max >> $report_dir/3_cts_timing.rpt
report_tns -min >> $report_dir/3_cts_timing.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $report_dir/3_cts_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $report_dir/3_cts_hold_paths.rpt
set register_arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [$pin instance] ref_name] eq $macro_master} {
    continue
  }
  set arrival [clock_arrival [get_full_name $pin]]
  if {$arrival eq ""} {
    error "register clock pin [get_full_name $pin] has no clock"
  }
  lappend register_arrivals $arrival
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set macro_report [open $report_dir/3_cts_macro_clocks.rpt w]
puts $macro_report [format "register mean arrival %.1f ps at SS" $register_mean]
foreach entry $macro_gates {
  set macro [lindex $entry 0]
  set arrival [clock_arrival [$macro getName]/$macro_clock_pin]
  puts $macro_report [format "%-45s %7.1f ps, %6.1f ps ahead" [$macro getName] $arrival \
    [expr {$register_mean - $arrival}]]
}
close $macro_report
report_design_area > $report_dir/3_cts_area.rpt

