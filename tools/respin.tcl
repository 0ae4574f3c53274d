# One unit of ulpa alone through gatesyn, for counting the gates of a change

lassign $argv top out_dir sdc parameters seed cells
set rtl_files [lrange $argv 6 end]

# Settings of the full synthesis
# The libraries, the cells kept out and the register rules are read from
# synth.tcl up to its design section, and its summary from the cell count
# on, so a unit alone is built and counted as the full design is.
set script [open tools/synth.tcl]
set synth [read $script]
close $script
set design_at [string first "\n# Design\n" $synth]
set summary_at [string first "\n# Cell count" $synth]
if {$design_at < 0 || $summary_at < 0} {
  error "tools/synth.tcl has no design section or cell count"
}
set argv [list $out_dir $sdc $parameters {*}$rtl_files]
eval [string range $synth 0 $design_at]

# Spare cells
# The logic of a change alone can be built from the cell kinds of a spare
# group only, in the sizes that the full synthesis allows, with the plain
# flop standing in for the scan flop. Buffers stay, for the mapping needs
# them, and the count leaves them out.
if {$cells eq "spare"} {
  set_dont_use -quiet {*_ASAP7_75t_L *_ASAP7_75t_SL}
  set_dont_use -quiet {
    AND3* AND4* AND5* OR3* OR4* OR5* NAND3* NAND4* NAND5* NOR3* NOR4* NOR5*
    AO* OA* AOI2[13]* AOI222* AOI3* AOI4* OAI2[13]* OAI222* OAI3* OAI4*
    MAJ* FA* HA* XNOR* HB* ICG* DFFHQNx[23]* A2O* O2A* ASYNC* SDF*
  }
}

# Design
set rtl_options {}
foreach parameter $parameters {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Build
# Seed 0 is the draw of the full synthesis; other seeds show how far the
# cell count moves with the draw alone.
file mkdir $out_dir
if {$seed == 0} {
  synthesize
} else {
  synthesize -seed $seed
}

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 3 -format full > $out_dir/paths.rpt
write_netlist $out_dir/$top.v

eval [string range $synth $summary_at end]
