# Synthesis of ulpa with gatesyn

lassign $argv out_dir sdc parameters
set rtl_files [lrange $argv 3 end]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
# RVT comes first so that flops, clock gates and buffers default to it, and
# the macro comes last because the first library sets the time unit.
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $nldm/fakeram_256x64.lib

# Cells kept out
# Only DFFHQN flops have a scan twin (SDFH), so every other flop and latch is
# barred, and flops stay RVT. Scan cells come only from the scan step.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFL* DFFASR* DHL* DLL*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
  SDF*
}
set_thread_count $threads

# Register rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set rtl_options {}
foreach parameter $parameters {
  lappend rtl_options -parameter $parameter
}
read_rtl -top ulpa {*}$rtl_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Build
file mkdir $out_dir
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 -group_path_count 10 -format end > $out_dir/endpoints.rpt
report_checks -path_count 3 -format full > $out_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# Netlist
write_netlist $out_dir/ulpa.v

# Cell count, area and Vt share
set usage [open $out_dir/cells.rpt]
set lines [split [read $usage] "\n"]
close $usage
array set count {R 0 L 0 SL 0 register 0 buffer 0 tie 0 macro 0}
array set area {R 0 L 0 SL 0 macro 0}
foreach line $lines {
  if {[regexp {^\s+(\d+)\s+([\d.]+)\s+(\w+)_ASAP7_75t_(R|L|SL)$} $line -> number cell_area master vt]} {
    incr count($vt) $number
    set area($vt) [expr {$area($vt) + $cell_area}]
    if {[string match DFF* $master]} { incr count(register) $number }
    if {[regexp {^(BUF|HB)} $master]} { incr count(buffer) $number }
    if {[string match TIE* $master]} { incr count(tie) $number }
  } elseif {[regexp {^\s+(\d+)\s+([\d.]+)\s+fakeram_256x64$} $line -> number cell_area]} {
    set count(macro) $number
    set area(macro) $cell_area
  }
}
set cells [expr {$count(R) + $count(L) + $count(SL)}]
set cell_area [expr {$area(R) + $area(L) + $area(SL)}]
set summary [open $out_dir/summary.rpt w]
puts $summary "cells $cells"
puts $summary "cells_without_buffers_and_ties [expr {$cells - $count(buffer) - $count(tie)}]"
puts $summary "registers $count(register)"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macros %d, %.1f um2" $count(macro) $area(macro)]
foreach vt {R L SL} {
  puts $summary [format "vt_%s %d cells, %.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $cells}]]
}
close $summary
