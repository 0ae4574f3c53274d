# Timing model of the routed block at one corner

source [file join [file dirname [info script]] views_setup.tcl]
read_spef $views_dir/${view_name}_$stage_corners.spef

# The model is written from the functional mode without its driving cells.
# With them, the clock port's driver delay goes into every arc, and the chip
# would count it a second time.
set mode_sdc $::env(MODE_SDC)
set model_sdc $::env(MODEL_SDC)
set input [open $mode_sdc]
set lines [split [read -nonewline $input] \n]
close $input
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "$mode_sdc sets no driving cell to leave out"
}
set output [open $model_sdc w]
puts $output [join $kept \n]
close $output

read_sdc $model_sdc
write_timing_model -library_name ${view_name}_$stage_corners -cell_name $view_name \
  $views_dir/${view_name}_$stage_corners.lib
