# Spare cell groups for metal-only changes

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

set spare_cells {
  flop_0 SDFHx1 flop_1 SDFHx1 nand NAND2x1 nor NOR2x1 and AND2x2 or OR2x2
  xor XOR2x2 aoi AOI22x1 oai OAI22x1 inverter_0 INVx1 inverter_1 INVx1
  tie_high TIEHIx1 tie_low TIELOx1
}
set group_width 0.0
foreach {role cell} $spare_cells {
  set group_width [expr {$group_width + [ord::dbu_to_microns [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]]}]
}
set group_area [expr {$group_width * $row_height}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * $row_height}]
  }
}

# Regions
# Macro columns stand in one block from the south edge, so the free area is
# the west strip beside them and the north band above them. Each channel
# gets its own two groups.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]
  }
}
set macro_left [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set macro_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
set macro_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]

set channels {}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  if {$y0 != $macro_bottom} {
    continue
  }
  foreach other $macro_boxes {
    set gap [expr {[lindex $other 0] - $x1}]
    if {[lindex $other 1] == $macro_bottom && $gap > 1.0 && $gap < 2 * $channel_width} {
      lappend channels [list $x1 $macro_bottom [lindex $other 0] $macro_top]
    }
  }
}

set free_regions [list \
  [list $core_x0 $core_y0 [expr {$macro_left - $macro_halo}] [expr {$macro_top + $macro_halo}]] \
  [list $core_x0 [expr {$macro_top + $macro_halo}] $core_x1 $core_y1]]

# Group sites
# The pitch gives about 2% of the cell area to spares, and never exceeds
# 18 um, so a cell is at most 13 um from a group.
set trimmer_groups 2
set wanted [expr {round(0.02 * $cell_area / $group_area) - 2 * [llength $channels] - $trimmer_groups}]
set free_area 0.0
foreach region $free_regions {
  lassign $region x0 y0 x1 y1
  set free_area [expr {$free_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set pitch [expr {min($spare_pitch, sqrt($free_area / max($wanted, 1)))}]

set sites {}
foreach region $free_regions {
  lassign $region x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      lappend sites [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  lappend sites [list $x [expr {$y0 + 0.25 * ($y1 - $y0)}]] [list $x [expr {$y0 + 0.75 * ($y1 - $y0)}]]
}

# The padding change lands in the trimmer's remaining-byte loop, so two
# groups stand beside that register.
proc loop_center {} {
  set loop_flops [get_cells -quiet $::trimmer_loop_pattern]
  if {[llength $loop_flops] == 0} {
    error "no cell matches $::trimmer_loop_pattern"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $loop_flops {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set sum_x [expr {$sum_x + [ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2}]
  }
  return [list [expr {$sum_x / [llength $loop_flops]}] [expr {$sum_y / [llength $loop_flops]}]]
}

lassign [loop_center] loop_x loop_y
set loop_groups [list [llength $sites] [expr {[llength $sites] + 1}]]
lappend sites [list $loop_x [expr {$loop_y + 2.0}]] [list $loop_x [expr {$loop_y - 2.0}]]

# Groups
# Each group sits in one row, its inputs on its own low tie. The flops take
# clk_core before any clock gate, and the chains pick them up by location.
proc place_group {group center_x center_y} {
  set block [ord::get_db_block]
  set row_y [expr {$::core_y0 + round(($center_y - $::core_y0) / $::row_height) * $::row_height}]
  set x [expr {$center_x - $::group_width / 2}]
  foreach {role cell} $::spare_cells {
    set inst [$block findInst spare_${group}_$role]
    $inst setPlacementStatus PLACED
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  }
}

set clock_net [$block findNet clk_core]
set group 0
set spare_logic {}
foreach site $sites {
  set low_net [odb::dbNet_create $block spare_${group}_low]
  foreach {role cell} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] spare_${group}_$role]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$role eq "tie_low" && $pin eq "L"} {
        $iterm connect $low_net
      } elseif {[string match flop_* $role] && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal] && $pin ni {SE SI}} {
        $iterm connect $low_net
      }
    }
    if {![string match flop_* $role]} {
      lappend spare_logic spare_${group}_$role
    }
  }
  place_group $group {*}$site
  incr group
}
global_connect
set_dont_touch [get_cells $spare_logic]
set_dont_touch [get_nets spare_*_low]

puts [format "spares: %d groups of %.2f um2 at a %.1f um pitch, %.2f%% of %.0f um2 of cells" \
  $group $group_area $pitch [expr {100.0 * $group * $group_area / $cell_area}] $cell_area]
