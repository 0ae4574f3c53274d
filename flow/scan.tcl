# Scan flops and chains

# Flops become SDFH of the same drive and threshold. SDFH has two more pins
# than DFFHQN, so the database refuses a master swap, and we build each
# flop again under its own name.
proc scan_swap_flops {block} {
  set db [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
      if {[regexp {^(DFF|DLL|DHL|DLH)} $master_name]} {
        error "[$inst getName] is a $master_name, which has no scan twin"
      }
      continue
    }
    set scan_master [$db findMaster SDFH$drive$suffix]
    if {$scan_master eq "NULL"} {
      error "no scan flop SDFH$drive$suffix for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    incr count
  }
  puts "scan: $count flops swapped"
}

# Clock root of a flop, the input port that its clock pin reaches back
# through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Ordering by location
# Core flops are cut into horizontal bands of equal count, one a chain,
# numbered from the north. A chain runs east along the lower half of its
# band and back west along the upper half, so both of its ends lie near the
# west edge, where the scan pins are.
proc scan_band_order {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set outward [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  set order {}
  foreach flop [concat $outward $back] {
    lappend order [lindex $flop 0]
  }
  return $order
}

proc scan_connect {block chain_index chain} {
  set db [ord::get_db]
  set scan_en [$block findNet scan_en]
  set previous [$block findNet "scan_in\[$chain_index\]"]
  if {$previous eq "NULL"} {
    error "no net on scan_in\[$chain_index\]"
  }
  set link 0
  foreach inst $chain {
    [$inst findITerm SE] connect $scan_en
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain_index}_$link"]
      $output connect $previous
    }
    incr link
  }

  # The output port keeps its buffer, which now takes the chain's last flop.
  # A constant that drove it goes, once nothing else reads it.
  set out_net [$block findNet "scan_out\[$chain_index\]"]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer_input $iterm
      }
    }
    set old_net [$buffer_input getNet]
    $buffer_input connect $previous
    if {$old_net ne "NULL"} {
      scan_drop_constant $old_net
    }
  } else {
    if {$driver ne "NULL"} {
      set old_driver [$driver getInst]
      $driver disconnect
      if {[regexp {^TIE} [[$old_driver getMaster] getName]]} {
        odb::dbInst_destroy $old_driver
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::buffer_master] "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last_location [[lindex $chain end] getLocation]
    $buffer setLocation [lindex $last_location 0] [lindex $last_location 1]
    $buffer setPlacementStatus PLACED
  }
}

proc scan_drop_constant {net} {
  set loads 0
  set tie NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$tie ne "NULL"} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# The last flop of a chain must not be a synchronizer's first stage, whose
# value may still be settling when the chain is unloaded.
proc scan_fix_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $::sync_first_stage_pattern [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set chosen [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $chosen
  }
  return $chain
}

proc scan_stitch_chains {block} {
  set core_flops {}
  set grant_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan flop [$inst getName] has no clock"
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set root [clock_root $clock_net]
    switch -- $root {
      clk_core {lappend core_flops [list $inst $x $y]}
      clk_grant {lappend grant_flops [list $inst $x $y]}
      default {error "scan flop [$inst getName] has clock root '$root'"}
    }
  }

  set chains {}
  set by_y [lsort -real -decreasing -index 2 $core_flops]
  set total [llength $by_y]
  set first 0
  for {set chain_index 0} {$chain_index < $::core_chain_count} {incr chain_index} {
    set next [expr {($chain_index + 1) * $total / $::core_chain_count}]
    lappend chains [list clk_core [scan_band_order [lrange $by_y $first [expr {$next - 1}]]]]
    set first $next
  }
  lappend chains [list clk_grant [scan_band_order $grant_flops]]

  set file [open $::scan_chain_file w]
  puts $file "# chain clock length, then each flop from scan_in to scan_out"
  set chain_index 0
  foreach entry $chains {
    lassign $entry clock chain
    set chain [scan_fix_end $chain]
    scan_connect $block $chain_index $chain
    puts $file "chain $chain_index $clock [llength $chain]"
    foreach inst $chain {
      puts $file "  [string map {\\ {}} [$inst getName]]"
    }
    puts "scan: chain $chain_index on $clock holds [llength $chain] flops"
    incr chain_index
  }
  close $file
}
