# Clock insertion delay and skew of a ulpa layout after the clock tree

source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count $threads

set def_file [setting DEF $layout_dir/3_cts.def]
set corner [setting CORNER SS]
set clocks {clk_core clk_grant}
set macro_clocks {clk_core}

# Bounds (ps)
# The fast corner has none and is only reported. Macro clock pins stay
# near the register mean, where the tree balances them behind their gates.
set insertion_limit(SS,clk_core) 400
set insertion_limit(SS,clk_grant) 400
set skew_limit(SS,clk_core) 100
set skew_limit(SS,clk_grant) 100
set macro_lead_limits(SS) {-60 60}

if {$corner ni $corner_tags} {
  puts "FAIL input: corner $corner, expected one of $corner_tags"
  exit 1
}
if {![file isfile $def_file]} {
  puts "FAIL input: missing file $def_file"
  exit 1
}

# Libraries and layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs($corner) {
  read_liberty $lib
}
read_def $def_file
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock tree of $def_file at $corner, late rise arrivals with derates, parasitics from placement"

# Tree buffers between the clock pin and a net
# Buffers and inverters count, and a clock gate is passed through by its CLK
# pin, so a register behind a gate but no buffer counts as off the tree.
proc tree_depth {net} {
  set name [$net getName]
  if {[info exists ::tree_depths($name)]} {
    return $::tree_depths($name)
  }
  set ::tree_depths($name) 0
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    set input [[$inst findITerm A] getNet]
    set step 1
  } elseif {[string match ICG* $master]} {
    set input [[$inst findITerm CLK] getNet]
    set step 0
  } else {
    return 0
  }
  if {$input ne "NULL"} {
    set ::tree_depths($name) [expr {[tree_depth $input] + $step}]
  }
  return $::tree_depths($name)
}

set results {}
foreach clock_name $clocks {
  set item "$clock_name tree at $corner"
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    lappend results [list 0 $item "no clock $clock_name in $sdc_files"]
    continue
  }
  if {![get_property $clock is_propagated]} {
    lappend results [list 0 $item "the clock is not propagated"]
    continue
  }

  # Register and macro arrivals
  set registers {}
  set macros {}
  set unclocked {}
  set off_tree {}
  set depths {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list $arrival [$inst getName]]
      continue
    }
    set depth [tree_depth [$iterm getNet]]
    if {$depth == 0} {
      lappend off_tree [$inst getName]
    }
    lappend depths $depth
    lappend registers [list $arrival [$inst getName]]
  }
  if {[llength $registers] == 0} {
    lappend results [list 0 $item "no register clock pins on $clock_name"]
    continue
  }
  set registers [lsort -real -index 0 $registers]
  lassign [lindex $registers 0] earliest earliest_name
  lassign [lindex $registers end] latest latest_name
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers {lindex $entry 0}]] / [llength $registers]}]
  set skew [expr {$latest - $earliest}]

  set problems {}
  if {[llength $unclocked] > 0} {
    lappend problems "[llength $unclocked] clock pins without an arrival, such as [lindex $unclocked 0]"
  }
  if {[llength $off_tree] > 0} {
    lappend problems "[llength $off_tree] registers take the clock without a tree buffer, such as [lindex $off_tree 0]"
  }
  set detail [format "%d registers, %d macros, %d to %d tree buffers deep; insertion %.1f, %.1f, %.1f ps (min, mean, max), skew %.1f ps" \
    [llength $registers] [llength $macros] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    $earliest $mean $latest $skew]
  if {[llength $problems] > 0} {
    lappend results [list 0 $item [join $problems "; "]]
    continue
  }
  lappend results [list 1 $item $detail]

  if {[info exists insertion_limit($corner,$clock_name)]} {
    set limit $insertion_limit($corner,$clock_name)
    lappend results [list [expr {$latest <= $limit}] "$clock_name insertion at $corner" \
      [format "%.1f ps at %s, mean %.1f ps, limit %.0f ps" $latest $latest_name $mean $limit]]
  }
  if {[info exists skew_limit($corner,$clock_name)]} {
    set limit $skew_limit($corner,$clock_name)
    lappend results [list [expr {$skew <= $limit}] "$clock_name skew at $corner" \
      [format "%.1f ps between %s (%.1f) and %s (%.1f), limit %.0f ps" \
        $skew $earliest_name $earliest $latest_name $latest $limit]]
  }

  # Macro clock lead on the register mean
  if {[llength $macros] == 0 && $clock_name ni $macro_clocks} {
    continue
  }
  set item "$clock_name macro clocks at $corner"
  if {[llength $macros] == 0} {
    lappend results [list 0 $item "no macro clock pins on $clock_name"]
    continue
  }
  set leads [lsort -real -index 0 [lmap entry $macros {
    list [expr {$mean - [lindex $entry 0]}] [lindex $entry 1]
  }]]
  lassign [lindex $leads 0] least least_name
  lassign [lindex $leads end] most most_name
  set detail [format "%d macros lead the register mean %.1f ps by %.1f (%s) to %.1f ps (%s)" \
    [llength $leads] $mean $least $least_name $most $most_name]
  if {[info exists macro_lead_limits($corner)]} {
    lassign $macro_lead_limits($corner) low high
    set ok [expr {$least >= $low && $most <= $high}]
    lappend results [list $ok $item [format "%s, limits %.0f to %.0f ps" $detail $low $high]]
  } else {
    lappend results [list 1 $item "$detail, no bound at $corner"]
  }
}

set failed 0
foreach result $results {
  lassign $result ok item detail
  puts "[expr {$ok ? {PASS} : {FAIL}}] $item: $detail"
  if {!$ok} {
    incr failed
  }
}
puts "[expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
