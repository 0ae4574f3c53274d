# Libraries and constraints for every layout stage

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs($timing_corner) {
  read_liberty $lib
}

proc read_constraints {} {
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }
  source $::rc_file
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  set_dont_use $::dont_use_cells
}
