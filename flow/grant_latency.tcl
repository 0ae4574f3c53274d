# Routed slack of the grant FIFO's write pointer under the grant latency
# bound, one corner a session

set stage_corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source [file join [file dirname [info script]] setup.tcl]
set latency_dir [setting GRANT_LATENCY_DIR $report_dir/grant_latency]
set latency_sdc [setting GRANT_LATENCY_SDC constraints/ulpa_grant_latency.sdc]
file mkdir $latency_dir

read_db $layout_dir/final.odb

set spef $latency_dir/grant_latency_$stage_corners.spef
read_extracted_parasitics $spef
file delete $spef
set ::clock_tree_built 1
read_constraints
read_sdc $latency_sdc

# One path for each pointer bit, each of which must carry the bound
set report $latency_dir/grant_latency_$stage_corners.rpt
set launch [get_cells {u_grant_cdc.write_gray*}]
set capture [get_pins {u_grant_cdc.u_write_sync.stage1*/D}]
report_checks -from $launch -to $capture -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $report

set channel [open $report r]
set text [read $channel]
close $channel
set paths [regexp -all {slack \((MET|VIOLATED)\)} $text]
set bounded [regexp -all -line {^ *0\.0 +0\.0 +max_delay$} $text]
set slacks [regexp -all -inline -line {^ *(-?[0-9.]+) +slack \(} $text]
set worst {}
foreach {line value} $slacks {
  if {$worst eq "" || $value < $worst} {
    set worst $value
  }
}

set summary [open $latency_dir/grant_latency_$stage_corners.sum w]
if {[llength $launch] != 3 || [llength $capture] != 3 || $paths != 3 || $bounded != 3} {
  puts $summary "FAIL input: [llength $launch] pointer registers, [llength $capture] stage 1 pins,\
    $paths paths, $bounded under the bound of 0 (3 of each expected) in $report"
} elseif {$worst < 0} {
  puts $summary "FAIL grant latency $stage_corners: worst slack $worst ps on the write pointer into stage 1"
} else {
  puts $summary "PASS grant latency $stage_corners: worst slack $worst ps on the write pointer into stage 1"
}
close $summary
