# Metal-only respin on spare cells, in sessions chosen by ECO_STEP: slacks
# (of the nets the patch may read), connect (spares wired from the plan),
# route (changed nets only, all other wires held as special wiring), finish
# (the spliced DEF as the new layout) and paths (setup through the moved pins)

# The paths step may time another corner than the slow one
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set stage_corners [list $::env(CORNER)]
}
source [file join [file dirname [info script]] setup.tcl]

set step [setting ECO_STEP connect]
set plan_file [setting ECO_PLAN $layout_dir/plan.tcl]
set base_db [setting ECO_BASE_DB $layout_dir/base.odb]
set changed_file $layout_dir/eco_nets.txt
set spare_group_pattern {^spare_(\d+)_}
set kind_pattern {^([A-Z]+[0-9]*?)x[0-9p]+_}

proc kind_of {inst} {
  if {[regexp $::kind_pattern [[$inst getMaster] getName] -> kind]} {
    return $kind
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Spare groups by number, each with the net of its low tie and its gates
# (flops and ties aside). The flops are on the scan chains and take no part.
proc spare_groups {block} {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $::spare_group_pattern [$inst getName] -> group]} {
      dict lappend members $group $inst
    }
  }
  set groups {}
  dict for {group insts} $members {
    set tie ""
    set gates {}
    foreach inst $insts {
      set kind [kind_of $inst]
      if {$kind eq "TIELO"} {
        set tie [[$inst findITerm L] getNet]
      } elseif {![[$inst getMaster] isSequential] && $kind ne "TIEHI"} {
        lappend gates $inst
      }
    }
    if {$tie ne "" && $tie ne "NULL"} {
      dict set groups $group [list $tie $gates $insts]
    }
  }
  return $groups
}

# A spare gate is free while every input sits on its group's tie and its
# output is not wired
proc is_free {inst tie} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc write_lines {path lines} {
  set stream [open $path w]
  puts $stream [join $lines \n]
  close $stream
}

# Setup slack of the base on the nets that the patch may read, for the map
if {$step eq "slacks"} {
  read_db $base_db
  read_extracted_parasitics $layout_dir/7_base_$timing_corner.spef
  set ::clock_tree_built 1
  read_constraints
  set stream [open [setting ECO_CANDIDATES $layout_dir/candidates.txt]]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set lines {}
  foreach name $names {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
    if {[llength $driver] == 1} {
      lappend lines [format "%s %.1f" $name [get_property $driver slack_max]]
    }
  }
  write_lines $layout_dir/slacks.txt $lines
  puts "slack of [llength $lines] nets in $layout_dir/slacks.txt"
}

if {$step eq "connect"} {
  read_db $base_db
  source $plan_file
  set block [ord::get_db_block]

  # Anchors: the loop registers, and the cells that drive what the patch
  # reads and whose pins move to it
  proc centroid {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [center_of $inst] x y
      set sum_x [expr {$sum_x + $x / [llength $insts]}]
      set sum_y [expr {$sum_y + $y / [llength $insts]}]
    }
    return [list $sum_x $sum_y]
  }
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }
  set loop_flops [get_cells -quiet $trimmer_loop_pattern]
  if {[llength $loop_flops] == 0} {
    error "no cell matches $trimmer_loop_pattern"
  }
  set loop_center [centroid [lmap cell $loop_flops {sta::sta_to_db_inst $cell}]]
  set pin_cells {}
  foreach gate $eco_gates {
    foreach {pin name} [lindex $gate 1] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [driver_of $net] ne ""} {
        lappend pin_cells [driver_of $net]
      }
    }
  }
  foreach move $eco_moves {
    lappend pin_cells [$block findInst [lindex $move 0]]
  }
  set pin_center [centroid $pin_cells]
  set anchor [setting ECO_ANCHOR loop]
  lassign [expr {$anchor eq "pins" ? $pin_center : $loop_center}] anchor_x anchor_y
  set units [$block getDefUnits]
  puts [format "loop registers at (%.1f, %.1f) um, the patch's pins at (%.1f, %.1f) um, groups chosen by the %s" \
    {*}[lmap value [concat $loop_center $pin_center] {expr {$value / $units}}] \
    [expr {$anchor eq "pins" ? "pins" : "loop registers"}]]

  # Spare groups with every gate free, nearest first
  set free {}
  dict for {group entry} [spare_groups $block] {
    lassign $entry tie gates insts
    set open 1
    foreach inst $gates {
      set open [expr {$open && [is_free $inst $tie]}]
    }
    if {!$open} {
      continue
    }
    lassign [centroid $insts] x y
    set distance [expr {hypot($x - $anchor_x, $y - $anchor_y) / $units}]
    set loop_distance [expr {hypot($x - [lindex $loop_center 0], $y - [lindex $loop_center 1]) / $units}]
    lappend free [list $distance $group $tie $gates $loop_distance $x $y]
  }
  set free [lsort -real -index 0 $free]

  # Groups kept for a later change: the free ones nearest the loop registers
  set keep_loop [setting ECO_KEEP_LOOP_GROUPS 0]
  if {$keep_loop > 0} {
    set kept [lrange [lsort -real -index 4 $free] 0 [expr {$keep_loop - 1}]]
    foreach entry $kept {
      puts [format "spare group %s kept free, %.1f um from the loop registers" [lindex $entry 1] [lindex $entry 4]]
      set free [lsearch -all -inline -not -exact $free $entry]
    }
  }
  if {[llength $free] < $eco_groups} {
    error "$eco_groups spare groups wanted, [llength $free] free"
  }
  set chosen [lrange $free 0 [expr {$eco_groups - 1}]]
  foreach entry $chosen {
    lassign $entry distance group tie gates loop_distance
    puts [format "spare group %s at %.1f um from the loop registers" $group $loop_distance]
  }

  # Gates
  # The plan lists its gates inputs first. Each takes the chosen group,
  # with its kind still free, that is nearest to the cells it connects: the
  # drivers of the nets it reads, the groups of the new gates before it, and
  # the cells whose pins move to its output. Spare cells and ties are
  # dont_touch, which odb enforces on every connection, so the flag is
  # lifted on the cells used and their ties.
  set sinks {}
  foreach move $eco_moves {
    dict lappend sinks [lindex $move 3] [center_of [$block findInst [lindex $move 0]]]
  }
  set placed {}
  set changed {}
  set stripped {}
  set used {}

  # With ECO_GATE_PLACEMENT = nearest, each gate may take any free group,
  # the one nearest to the cells it connects. A patch whose inputs lie far
  # apart then keeps each gate next to the registers it reads or feeds,
  # since a long branch on a register's output or on a late net costs more
  # than one between spare gates.
  set gate_placement [setting ECO_GATE_PLACEMENT groups]
  set gate_pool [expr {$gate_placement eq "nearest" ? $free : $chosen}]

  # Flops
  # A spare flop keeps its clock, scan enable, scan input and output, whose
  # net already feeds the next scan input, so only D leaves the tie. The
  # plan's name for the output stands for that net from here on. The flop
  # nearest to the chosen groups is taken among those on a clk_core leaf.
  if {![info exists eco_flops]} {
    set eco_flops {}
  }
  set group_insts {}
  foreach entry $chosen {
    lappend group_insts {*}[lindex $entry 3]
  }
  lassign [expr {$gate_placement eq "nearest" ? $pin_center : [centroid $group_insts]}] group_x group_y
  set all_groups [spare_groups $block]
  foreach flop $eco_flops {
    lassign $flop kind connections output_pin output_name
    set inst ""
    set best_distance ""
    dict for {group entry} $all_groups {
      lassign $entry group_tie gates insts
      foreach candidate $insts {
        if {[kind_of $candidate] ne $kind || [lsearch -exact $used $candidate] >= 0} {
          continue
        }
        set clock [[$candidate findITerm CLK] getNet]
        set output [[$candidate findITerm $output_pin] getNet]
        if {[[$candidate findITerm D] getNet] ne $group_tie || $clock eq "NULL" || $output eq "NULL"
            || [[$candidate findITerm SI] getNet] eq "NULL"
            || ![string match clknet_leaf_*_clk_core [$clock getName]]} {
          continue
        }
        lassign [center_of $candidate] x y
        set distance [expr {hypot($x - $group_x, $y - $group_y) / $units}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set inst $candidate
          set tie $group_tie
        }
      }
    }
    if {$inst eq ""} {
      error "no free $kind on a clk_core leaf and a scan chain"
    }
    lappend used $inst
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    lappend changed [$tie getName]
    lappend stripped [$tie getName]
    foreach {pin name} $connections {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
      lappend changed $name
    }
    set output [[$inst findITerm $output_pin] getNet]
    lappend changed [$output getName]
    set renamed {}
    foreach gate $eco_gates {
      lassign $gate gate_kind gate_connections gate_pin gate_net
      set gate_connections [lmap item $gate_connections {expr {$item eq $output_name ? [$output getName] : $item}}]
      lappend renamed [list $gate_kind $gate_connections $gate_pin $gate_net]
    }
    set eco_gates $renamed
    puts [format "spare flop %s at %.1f um from the chosen groups, clock %s, %s on %s" [$inst getName] \
      $best_distance [[[$inst findITerm CLK] getNet] getName] $output_pin [$output getName]]
    puts [format "%-8s %-22s %s" [$output getName] [$inst getName] $connections]
  }
  # Choice: each gate in turn, inputs first, as said above
  set choices {}
  foreach gate $eco_gates {
    lassign $gate kind connections output_pin output_net
    set points [expr {[dict exists $sinks $output_net] ? [dict get $sinks $output_net] : {}}]
    foreach {pin name} $connections {
      if {[dict exists $placed $name]} {
        lappend points [dict get $placed $name]
      } elseif {[set net [$block findNet $name]] ne "NULL" && [driver_of $net] ne ""} {
        lappend points [center_of [driver_of $net]]
      }
    }
    set inst ""
    set best_cost ""
    foreach entry $gate_pool {
      lassign $entry distance group group_tie gates loop_distance x y
      foreach candidate $gates {
        if {[kind_of $candidate] eq $kind && [lsearch -exact $used $candidate] < 0} {
          set cost 0.0
          foreach point $points {
            set cost [expr {$cost + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          }
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set inst $candidate
            set tie $group_tie
            set group_center [list $x $y]
          }
          break
        }
      }
    }
    if {$inst eq ""} {
      error "no free $kind in the chosen groups"
    }
    dict set placed $output_net $group_center
    lappend used $inst
    lappend choices [list $inst $tie $group_center]
  }

  # Refinement, with ECO_GATE_PLACEMENT = nearest: the first choice knows
  # only the nets behind a gate, so a weak gate could be left driving a long
  # net to the gates after it (a NAND2x1 over 100 um read 429 ps of slew at
  # sign-off, over the 320 ps limit). The refinement lowers the sum over the
  # changed nets of each net's length from its driver to its loads, weighted
  # by the square of the driver's weakness (2 over the drive strength in the
  # cell's name: x1 weighs 4, x2 1). It moves one gate, or a gate with one
  # that reads it into one group, to the free group of their kinds that
  # lowers the sum most, until no move helps or after eight rounds.
  proc drive_weight {master_name} {
    if {[regexp {x(\d+)(p\d+)?_ASAP7} $master_name -> whole fraction]} {
      set strength [expr {$whole + ($fraction eq "" ? 0.0 : 0.5)}]
      return [expr {pow(2.0 / max($strength, 0.5), 2)}]
    }
    return 4.0
  }
  proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  if {$gate_placement eq "nearest"} {
    set gate_count [llength $eco_gates]
    # Fixed ends of each net: the base driver of an input, the base pins
    # that move to a gate's output, and a spare flop whose D a gate drives
    set fixed_inputs {}
    set fixed_loads {}
    set gate_of {}
    for {set index 0} {$index < $gate_count} {incr index} {
      dict set gate_of [lindex $eco_gates $index 3] $index
    }
    for {set index 0} {$index < $gate_count} {incr index} {
      lassign [lindex $eco_gates $index] kind connections output_pin output_net
      set ends {}
      foreach {pin name} $connections {
        if {![dict exists $gate_of $name] && [set net [$block findNet $name]] ne "NULL" && [driver_of $net] ne ""} {
          set driver [driver_of $net]
          lappend ends [list [center_of $driver] [drive_weight [[$driver getMaster] getName]]]
        }
      }
      dict set fixed_inputs $index $ends
      set loads [expr {[dict exists $sinks $output_net] ? [dict get $sinks $output_net] : {}}]
      foreach candidate $used {
        if {[[$candidate getMaster] isSequential] && [[$candidate findITerm D] getNet] ne "NULL"
            && [[[$candidate findITerm D] getNet] getName] eq $output_net} {
          lappend loads [center_of $candidate]
        }
      }
      dict set fixed_loads $index $loads
    }
    proc placement_cost {choices} {
      upvar eco_gates eco_gates gate_of gate_of fixed_inputs fixed_inputs fixed_loads fixed_loads
      set cost 0.0
      set index 0
      foreach gate $eco_gates choice $choices {
        lassign $choice inst tie center
        set weight [drive_weight [[$inst getMaster] getName]]
        foreach point [dict get $fixed_loads $index] {
          set cost [expr {$cost + $weight * [manhattan $center $point]}]
        }
        foreach end [dict get $fixed_inputs $index] {
          lassign $end point input_weight
          set cost [expr {$cost + $input_weight * [manhattan $center $point]}]
        }
        foreach {pin name} [lindex $gate 1] {
          if {[dict exists $gate_of $name]} {
            lassign [lindex $choices [dict get $gate_of $name]] driver driver_tie driver_center
            set cost [expr {$cost + [drive_weight [[$driver getMaster] getName]] * [manhattan $center $driver_center]}]
          }
        }
        incr index
      }
      return $cost
    }
    # Free cells by group: what a move may take. A member's own cell is free
    # to the move, but only once.
    proc free_in_group {gates kind used keep taken} {
      foreach candidate $gates {
        if {[kind_of $candidate] eq $kind && [lsearch -exact $taken $candidate] < 0
            && ([lsearch -exact $used $candidate] < 0 || [lsearch -exact $keep $candidate] >= 0)} {
          return $candidate
        }
      }
      return ""
    }
    set cost [placement_cost $choices]
    puts [format "placement cost %.0f before refinement" [expr {$cost / $units}]]
    for {set round 0} {$round < 8} {incr round} {
      set moved 0
      for {set index 0} {$index < $gate_count} {incr index} {
        # The gate alone, then with each gate that reads it
        set partners [list {}]
        set output_net [lindex $eco_gates $index 3]
        for {set other 0} {$other < $gate_count} {incr other} {
          if {$other != $index && [lsearch -exact [lindex $eco_gates $other 1] $output_net] >= 0} {
            lappend partners $other
          }
        }
        foreach partner $partners {
          set members [concat $index $partner]
          set keep [lmap member $members {lindex $choices $member 0}]
          set best_cost $cost
          set best ""
          foreach entry $gate_pool {
            lassign $entry distance group group_tie gates loop_distance x y
            set trial $choices
            set taken {}
            set ok 1
            foreach member $members {
              set candidate [free_in_group $gates [lindex $eco_gates $member 0] $used $keep $taken]
              if {$candidate eq ""} {
                set ok 0
                break
              }
              lappend taken $candidate
              lset trial $member [list $candidate $group_tie [list $x $y]]
            }
            if {!$ok} {
              continue
            }
            set trial_cost [placement_cost $trial]
            if {$trial_cost < $best_cost - 1.0} {
              set best_cost $trial_cost
              set best $trial
            }
          }
          if {$best ne ""} {
            foreach member $members {
              set old [lindex $choices $member 0]
              set new [lindex $best $member 0]
              set used [lreplace $used [lsearch -exact $used $old] [lsearch -exact $used $old] $new]
            }
            set choices $best
            set cost $best_cost
            incr moved
          }
        }
      }
      puts [format "placement round %d: %d moves, cost %.0f" [expr {$round + 1}] $moved [expr {$cost / $units}]]
      if {$moved == 0} {
        break
      }
    }
  }

  set cells [lmap choice $choices {[lindex $choice 0] getName}]
  if {[llength [lsort -unique $cells]] != [llength $cells]} {
    error "a spare cell was chosen for two gates"
  }

  # Connection of each gate in its chosen group
  foreach gate $eco_gates choice $choices {
    lassign $gate kind connections output_pin output_net
    lassign $choice inst tie group_center

    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    lappend changed [$tie getName]
    lappend stripped [$tie getName]
    set net [$block findNet $output_net]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $output_net]
    }
    [$inst findITerm $output_pin] connect $net
    lappend changed $output_net
    foreach {pin name} $connections {
      set source [$block findNet $name]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block $name]
      }
      if {[$source isSpecial] || [$source getSigType] eq "CLOCK"} {
        error "$name is a special or clock net"
      }
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $source
      lappend changed $name
    }
    puts [format "%-8s %-22s %s" $output_net [$inst getName] $connections]
  }

  # Loads of the old signal
  foreach move $eco_moves {
    lassign $move inst_name pin old_name new_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_name} {
      error "$inst_name/$pin is not on $old_name"
    }
    $iterm disconnect
    $iterm connect [$block findNet $new_name]
    lappend changed $old_name $new_name
    lappend stripped $old_name
    puts "$inst_name/$pin moves from $old_name to $new_name"
  }

  # Changed nets
  # A net that only gains pins keeps its wire, and the router adds the
  # branch, so the paths that already ran through it keep their timing. A
  # net that lost a pin would keep a dangling branch, so it is routed anew.
  set changed [lsort -unique $changed]
  set stripped [lsort -unique $stripped]
  foreach name $stripped {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set kinds {}
  set flops 0
  foreach inst $used {
    if {[[$inst getMaster] isSequential]} {
      incr flops
      continue
    }
    dict incr kinds [kind_of $inst]
  }
  puts "spare flops used: $flops"
  set used_groups [lsort -unique [lmap inst $used {regsub {^spare_(\d+)_.*} [$inst getName] {\1}}]]
  puts "spare groups used: [join $used_groups {, }]"
  puts "spare gates used: [expr {[llength $used] - $flops}] from [llength $used_groups] groups ([join [lmap {kind count} $kinds {list $count $kind}] {, }])"
  puts "changed nets: [llength $changed], [llength $stripped] of them routed anew"

  write_lines $changed_file $changed
  write_db $layout_dir/8_1_connect.odb
  write_def $layout_dir/8_1_connect.def
}

if {$step eq "route"} {
  read_def $layout_dir/8_1_connect.def
  set block [ord::get_db_block]
  set stream [open $changed_file]
  set changed [split [string trim [read $stream]] \n]
  close $stream

  # Held wires
  # Every other net becomes special, its wires special wiring of the same
  # shapes, so that the router takes them as fixed and moves none of them.
  set held 0
  set shapes 0
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $changed [$net getName]] >= 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "held nets: $held with $shapes shapes"

  # Route
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  global_route -critical_nets_percentage 0 -verbose
  detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $report_dir/8_2_route_drc.rpt \
    -droute_end_iter $route_iterations \
    -no_timing \
    -verbose 1
  write_def $layout_dir/8_2_route.def
}

if {$step eq "finish"} {
  read_def $layout_dir/8_3_spliced.def
  read_constraints

  # DEF carries no dont_touch: the spare gates still free and every tie
  # get it back, as the base had it
  set kept 0
  dict for {group entry} [spare_groups [ord::get_db_block]] {
    lassign $entry tie gates insts
    $tie setDoNotTouch 1
    foreach inst $insts {
      set kind [kind_of $inst]
      if {$kind in {TIELO TIEHI} || ([lsearch -exact $gates $inst] >= 0 && [is_free $inst $tie])} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "dont_touch on $kept spare cells"

  check_placement
  detailed_route -check_only -output_drc $report_dir/8_3_final_drc.rpt
  check_antennas -report_file $report_dir/8_3_final_antennas.rpt

  write_db $layout_dir/final.odb
  write_def $layout_dir/final.def
  write_verilog $layout_dir/final.v
  write_verilog -include_pwr_gnd $layout_dir/final_pg.v
}

# Setup through the moved pins
# The same pins read the old compare in the base and the new one in the
# respin, so both layouts are timed on like paths.
if {$step eq "paths"} {
  set out [setting ECO_PATHS_OUT $layout_dir/paths/final]
  file mkdir [file dirname $out]
  read_db [setting ECO_PATHS_DB $layout_dir/final.odb]
  read_extracted_parasitics $out.spef
  set ::clock_tree_built 1
  read_constraints
  source $plan_file

  # find_timing_paths gives one list for each path group
  proc worst_end {ends} {
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    return $worst
  }
  proc describe {end} {
    return [format "%.1f ps at %s from %s" [get_property $end slack] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  }

  set lines [list "constraints: $sdc_files"]
  lappend lines [format "worst setup slack: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  lappend lines [format "setup tns: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend lines "worst path: [describe [worst_end [find_timing_paths -path_delay max -group_path_count 1]]]"
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1 > $out.rpt

  foreach move $eco_moves {
    lassign $move inst_name pin
    set through [get_pins -quiet $inst_name/$pin]
    if {[llength $through] != 1} {
      error "no pin $inst_name/$pin"
    }
    set ends [find_timing_paths -through $through -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
      error "no timed path through $inst_name/$pin"
    }
    lappend lines "through $inst_name/$pin: [llength $ends] endpoints, worst [describe [worst_end $ends]]"
    report_checks -through $through -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -format end -digits 1 >> $out.rpt
    report_checks -through $through -path_delay max -format full_clock_expanded \
      -fields {fanout cap slew input_pins} -digits 1 >> $out.rpt
  }
  write_lines $out.sum $lines
  puts [join $lines \n]
}
