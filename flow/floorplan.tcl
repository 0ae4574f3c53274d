# Floorplan: outline, macros, scan flops, pins, taps and power grid

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_verilog $netlist
link_design $design

# Outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Routing tracks
# M2 repeats with the row, seven tracks to a row, where the cells' pins are.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

read_constraints

# Macros by unit
set staging_banks [dict create]
set descriptor_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  set numbers [regexp -all -inline {\d+} $name]
  if {[string match $staging_pattern $name]} {
    set half [expr {[regexp {hi} $name] ? 1 : 0}]
    dict lappend staging_banks [lindex $numbers 0] [list $half $name]
  } elseif {[string match $descriptor_pattern $name]} {
    lappend descriptor_macros [list [lindex $numbers 0] $name]
  } else {
    error "macro $name belongs to no unit"
  }
}
if {[dict size $staging_banks] != 8 || [llength $descriptor_macros] != 4} {
  error "expected eight staging banks and four descriptor macros"
}

# Macro columns from west to east
# The descriptor pair stands farthest west and the bank pairs follow toward
# the assembler. The pins of a macro lie on its west edge, so the west column
# of each pair is mirrored to face the channel.
set descriptor_names {}
foreach entry [lsort -integer -index 0 $descriptor_macros] {
  lappend descriptor_names [lindex $entry 1]
}
set columns [list [lrange $descriptor_names 0 1] [lrange $descriptor_names 2 3]]
foreach bank [lsort -integer [dict keys $staging_banks]] {
  set halves [lsort -integer -index 0 [dict get $staging_banks $bank]]
  if {[llength $halves] != 2} {
    error "staging bank $bank has [llength $halves] macros"
  }
  lappend columns [list [lindex $halves 0 1] [lindex $halves 1 1]]
}

set pair_width [expr {2 * $macro_width + $channel_width}]
set macro_x0 [expr {$core_x1 - 5 * $pair_width}]
set column 0
foreach names $columns {
  set pair [expr {$column / 2}]
  if {$column % 2 == 0} {
    set x [expr {$macro_x0 + $pair * $pair_width}]
    set orientation MY
  } else {
    set x [expr {$macro_x0 + $pair * $pair_width + $macro_width + $channel_width}]
    set orientation R0
  }
  set y $core_y0
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$y + $macro_height + $macro_stack_gap}]
  }
  incr column
}

# Scan flops
scan_swap_flops $block

# Pins
# The SDU, keystream and MAC PDU groups fill the thirds of the north edge
# from west to east, each bus LSB first. The SDU and keystream handshakes
# meet at the first boundary, because a combinational ready path runs
# between them.
proc bus {name} {
  return [lsort -dictionary [lmap port [get_ports $name] {get_property $port name}]]
}

set sdu_pins [concat [bus {sdu_data[*]}] sdu_last [bus {sdu_empty[*]}] \
  [bus {sdu_channel[*]}] [bus {sdu_length[*]}] [bus {sdu_pdcp_sn[*]}] \
  sdu_kind sdu_first sdu_valid sdu_ready]
set keystream_pins [concat ks_ready ks_valid ks_first [bus {ks_data[*]}]]
set pdu_pins [concat pdu_valid pdu_ready pdu_first pdu_last pdu_kind \
  [bus {pdu_empty[*]}] [bus {pdu_data[*]}]]

# The order, for the integration notes
set pin_order [open $layout_dir/pin_order.txt w]
set third [expr {$die_width / 3.0}]
set start 0.0
foreach group [list $sdu_pins $keystream_pins $pdu_pins] {
  set pitch [expr {$third / [llength $group]}]
  set index 0
  foreach pin $group {
    set track [expr {round(($start + ($index + 0.5) * $pitch - 0.012) / 0.048)}]
    set x [expr {0.012 + 0.048 * $track}]
    place_pin -pin_name $pin -layer $vertical_pin_layer -location [list $x $die_height] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    puts $pin_order "north $pin"
    incr index
  }
  set start [expr {$start + $third}]
}

# On the west edge the grant pins take the north half and the scan pins the
# south half, with clocks, resets and test mode between them. They run from
# north to south, a pin every 1.92 um.
set west_pins [concat grant_valid [bus {grant_bytes[*]}] \
  clk_grant rst_grant_n test_mode clk_core rst_core_n \
  scan_en [bus {scan_in[*]}] [bus {scan_out[*]}]]
set west_pitch 1.92
set middle [lsearch $west_pins test_mode]
set index 0
foreach pin $west_pins {
  set y [expr {$die_height / 2.0 + ($middle - $index) * $west_pitch}]
  set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
  place_pin -pin_name $pin -layer $horizontal_pin_layer -location [list 0 $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary
  puts $pin_order "west $pin"
  incr index
}
close $pin_order

# Every port has a place
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_property $port name]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [get_property $port name] has no place"
  }
}

# Taps
# Rows stop a halo short of each macro. The tap cell also closes both ends
# of every row, so each 14 um row in a channel gets two taps.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin field blockage
# The MAC PDU pins crowd the assembler's output registers, so we keep half
# of a band under them free for the buffers that repair adds.
create_blockage -region [list [expr {2 * $third}] [expr {$core_y1 - $pin_blockage_depth}] \
  $core_x1 $core_y1] -max_density $pin_blockage_density

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Results
report_design_area
write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
