# Placement: scan chains, spare cells, timing-driven placement and repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $layout_dir/1_floorplan.odb
read_constraints

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# The legalizer takes the partial blockage over the pin field for a full
# one and would empty it, so the blockage holds during global placement only.
set pin_field {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend pin_field [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
}

# Placement density
# The density target stays a little above the cells' share of the free
# rows, which the trial outline may push past the planned value.
set row_area 0
set row_cell_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set row_cell_area [expr {$row_cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set row_share [expr {$row_cell_area / $row_area}]
set density [expr {max($place_density, $row_share + 0.08)}]
puts [format "placement density %.2f, cells take %.2f of the rows" $density $row_share]

# First placement
# Wire length alone; it only gives the scan order and the trimmer's place.
global_placement -density $density
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Spares
# Locked groups stand still through the timing-driven placement below.
source [file join [file dirname [info script]] spares.tcl]
detailed_placement
set spare_insts [lmap cell [get_cells spare_*] {sta::sta_to_db_inst $cell}]
foreach inst $spare_insts {
  $inst setPlacementStatus LOCKED
}

# Scan chains
scan_stitch_chains $block

# Timing-driven placement
foreach box $pin_field {
  lassign $box x0 y0 x1 y1 max_density
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $max_density
}
global_placement -timing_driven -density $density
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# The loop register moves in timing-driven placement, and its two groups
# follow it.
lassign [loop_center] loop_x loop_y
place_group [lindex $loop_groups 0] $loop_x [expr {$loop_y + 2.0}]
place_group [lindex $loop_groups 1] $loop_x [expr {$loop_y - 2.0}]
# Port buffers
# Sign-off asks for a buffer at every port that switches. buffer_ports
# leaves out the test controls, which the functional mode holds constant.
buffer_ports
foreach name {scan_en test_mode} {
  set net [[$block findBTerm $name] getNet]
  insert_buffer -buffer_cell $buffer_master -net [$net getName] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Gates between an input and an output port
# The specification pairs the SDU and keystream streams, so a few gates join
# an input port to an output port within the cycle (ks_valid to sdu_ready,
# for one), with only the two port budgets' remainder for their delay.
# Timing-driven placement drew such a gate some 50 um towards the registers
# that also feed it, and the round trip cost 30 ps. Each gate on such a path
# now sits at its ports, just inside the core edge; its register inputs have
# the output's whole budget to spare.
# The search walks the netlist through gates (not registers or macros) up
# to four levels from each side.
proc logic_inst {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && ![$master isSequential] && ![string match spare_* [$inst getName]]}]
}
set held_ports {clk_core clk_grant rst_core_n rst_grant_n scan_en test_mode}
set from_inputs {}
set front {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $held_ports [$bterm getName]] < 0} {
    lappend front [$bterm getNet]
  }
}
for {set level 0} {$level < 4} {incr level} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [logic_inst $inst] && ![dict exists $from_inputs [$inst getName]]} {
        dict set from_inputs [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
  }
  set front $next
}
set port_gates 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  # The point of the core nearest the pin, 3 um in from its edge
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set inset [ord::microns_to_dbu 3.0]
  set port_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set front [list [$bterm getNet]]
  set seen {}
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![logic_inst $inst] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[dict exists $from_inputs [$inst getName]]} {
          $inst setLocation $port_x $port_y
          incr port_gates
          puts "port gate [$inst getName] ([[$inst getMaster] getName]) to the pin of [$bterm getName]"
        }
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
            lappend next [$in getNet]
          }
        }
      }
    }
    set front $next
  }
}
puts "$port_gates gates between input and output ports moved to their pins"

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
foreach inst $spare_insts {
  $inst setPlacementStatus LOCKED
}
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
estimate_parasitics -placement
report_design_area > $report_dir/2_place_area.rpt
report_worst_slack -max > $report_dir/2_place_timing.rpt
report_tns >> $report_dir/2_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/2_place_paths.rpt

set loop_flops [get_cells $trimmer_loop_pattern]
report_checks -from $loop_flops -to $loop_flops -path_delay max -group_path_count 5 \
  -format full -digits 1 > $report_dir/2_place_trimmer_loop.rpt
report_checks -to $loop_flops -path_delay max -format full -digits 1 >> $report_dir/2_place_trimmer_loop.rpt
report_checks -from $loop_flops -path_delay max -format full -digits 1 >> $report_dir/2_place_trimmer_loop.rpt

write_db $layout_dir/2_place.odb
write_def $layout_dir/2_place.def
write_verilog $layout_dir/2_place.v
