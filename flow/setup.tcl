# Libraries and constraints for every layout stage

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Placement times the slow corner alone. The stages from the clock tree on
# set stage_corners to both, so that hold is repaired at the fast corner.
if {![info exists stage_corners]} {
  set stage_corners [list $timing_corner]
}
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $libs($stage_corners) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }
  source $::rc_file
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  set_dont_use $::dont_use_cells
}

# Extracted wires, as sign-off extracts them, for every corner of the session.
# The timer sees an extraction only once it is read back from the SPEF.
proc read_extracted_parasitics {spef} {
  foreach {layer ohms} $::cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  if {[llength $::stage_corners] > 1} {
    foreach corner $::stage_corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
