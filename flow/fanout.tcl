# Widest nets of a routed revision, with their sink slews at SS

set stage_corners SS
source [file join [file dirname [info script]] setup.tcl]
set fanout_dir [setting FANOUT_DIR $report_dir/fanout]
set net_count [setting FANOUT_NETS 20]
set fanout_limit [setting FANOUT_LIMIT 48]
file mkdir $fanout_dir

read_db $layout_dir/final.odb

# Wires before constraints, as in the timing report. The extraction is
# only read back here, so it goes once it is read.
set spef $fanout_dir/fanout_$stage_corners.spef
read_extracted_parasitics $spef
file delete $spef
set ::clock_tree_built 1
read_constraints

# Net kinds
# A net takes its kind from the port or cell that drives it through
# buffers and inverters. The synchronizer's output mux is folded into the
# gates behind it, so a gate fed by a synchronizer drives a reset too.
set repeater_pattern {^(BUF|HB|INV|CKINV)}
set reset_sync_pattern {u_*_reset.*}
set reset_copy_pattern {*.channel_rst*}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set iterm [net_driver $net]
    if {$iterm eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return {none {}}
    }
    set inst [$iterm getInst]
    if {![regexp $::repeater_pattern [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {none {}}
    }
  }
  return {none {}}
}

proc net_kind {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  lassign [net_source $net] type source
  if {$type eq "port"} {
    if {$source in $::clock_ports} {
      return clock
    }
    switch -glob -- $source {
      scan_en { return "scan enable" }
      test_mode { return "test mode" }
      scan_in* { return scan }
      rst_* { return reset }
    }
    return signal
  }
  if {$type ne "cell"} {
    return signal
  }
  set name [$source getName]
  set master [[$source getMaster] getName]
  if {[string match ICG* $master]} {
    return clock
  }
  if {[string match TIE* $master]} {
    return tie
  }
  if {[string match $::reset_sync_pattern $name] || [string match $::reset_copy_pattern $name]} {
    return reset
  }
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [net_source [$iterm getNet]] input_type input_source
    if {$input_type eq "cell" && [string match $::reset_sync_pattern [$input_source getName]]} {
      return reset
    }
  }
  return signal
}

# Sinks
# Input pins and output ports, so a net to a port counts the block's
# neighbour as one sink. Nets of equal fanout go by name, so that two
# revisions list them alike.
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
    }
  }
  lappend nets [list $sinks $net [$net getName]]
}
set nets [lsort -integer -decreasing -index 0 [lsort -dictionary -index 2 $nets]]

proc sta_net {net} {
  set found [get_nets -quiet [$net getName]]
  if {[llength $found] != 1} {
    error "net [$net getName] is not found in the timer"
  }
  return $found
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [sta_net $net]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc net_line {sinks net kind} {
  set iterm [net_driver $net]
  if {$iterm eq "NULL"} {
    set driver [lindex [net_source $net] 1]
    set cell port
  } else {
    set driver [[$iterm getInst] getName]
    set cell [[[$iterm getInst] getMaster] getName]
  }
  set load [get_property [sta_net $net] capacitance]
  return [format "%5d  %9.1f  %9.1f  %-11s  %-26s  %-34s  %s" $sinks [worst_sink_slew $net] $load \
    $kind [$net getName] $driver $cell]
}

# Kinds of the wide nets
# Nets of 16 sinks or more give the mean load of a sink and the worst slew
# for each kind.
set wide_sinks 16
set kinds {}
set widest {}
set over {}
foreach entry $nets {
  lassign $entry sinks net
  if {$sinks < $wide_sinks && $sinks <= $fanout_limit && [llength $kinds] >= $net_count && $widest ne ""} {
    break
  }
  set kind [net_kind $net]
  lappend kinds [list $sinks $net $kind]
  if {$kind eq "signal" && $widest eq ""} {
    set widest [list $sinks $net $kind]
  }
  if {$kind eq "signal" && $sinks > $fanout_limit} {
    lappend over [list $sinks $net $kind]
  }
  if {$sinks < $wide_sinks} {
    continue
  }
  if {![info exists kind_nets($kind)]} {
    set kind_nets($kind) 0
    set kind_widest($kind) $sinks
    set kind_sinks($kind) 0
    set kind_load($kind) 0.0
    set kind_wire($kind) 0.0
    set kind_slew($kind) 0.0
  }
  set found [sta_net $net]
  incr kind_nets($kind)
  incr kind_sinks($kind) $sinks
  set kind_load($kind) [expr {$kind_load($kind) + [get_property $found capacitance]}]
  set kind_wire($kind) [expr {$kind_wire($kind) + [get_property $found wire_capacitance]}]
  set kind_slew($kind) [expr {max($kind_slew($kind), [worst_sink_slew $net])}]
}

# Report
set header [format "%5s  %9s  %9s  %-11s  %-26s  %-34s  %s" Sinks "Slew (ps)" "Load (fF)" Kind Net Driver Cell]
set out [open $fanout_dir/fanout_$stage_corners.rpt w]
puts $out "Widest nets of $layout_dir/final.odb at $stage_corners on extracted wires"
puts $out "Slew is the worst at a sink pin, load is the net's pins and wire.\n"
puts $out $header
foreach entry [lrange $kinds 0 [expr {$net_count - 1}]] {
  puts $out [net_line {*}$entry]
}

puts $out "\nWidest signal net, other than clock, reset, scan, test and tie nets\n"
puts $out $header
puts $out [net_line {*}$widest]

puts $out "\nNets of $wide_sinks sinks or more, with the mean load of a sink\n"
puts $out [format "%-11s  %5s  %6s  %9s  %9s  %9s" Kind Nets Widest "Load (fF)" "Wire (fF)" "Slew (ps)"]
foreach kind [lsort [array names kind_nets]] {
  puts $out [format "%-11s  %5d  %6d  %9.2f  %9.2f  %9.1f" $kind $kind_nets($kind) $kind_widest($kind) \
    [expr {$kind_load($kind) / $kind_sinks($kind)}] [expr {$kind_wire($kind) / $kind_sinks($kind)}] $kind_slew($kind)]
}

puts $out "\nSignal nets over $fanout_limit sinks: [llength $over]\n"
set listed 50
if {[llength $over] > 0} {
  puts $out $header
  foreach entry [lrange $over 0 [expr {$listed - 1}]] {
    puts $out [net_line {*}$entry]
  }
}
if {[llength $over] > $listed} {
  puts $out "and [expr {[llength $over] - $listed}] more"
}

# Liberty's limits, the only ones that the block sets
puts $out ""
close $out
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout}
set out [open $fanout_dir/fanout_$stage_corners.rpt a]
puts $out [string trim $limits]

# Verdict
lassign $widest widest_sinks widest_net
if {[llength $over] > 0} {
  puts $out [format "\nFAIL fanout: %d signal nets over %d sinks, the widest %s with %d" \
    [llength $over] $fanout_limit [$widest_net getName] $widest_sinks]
} else {
  puts $out [format "\nPASS fanout: the widest signal net %s has %d sinks, limit %d" \
    [$widest_net getName] $widest_sinks $fanout_limit]
}
close $out
