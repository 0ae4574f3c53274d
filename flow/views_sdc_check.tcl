# Port slacks of a standalone SDC, read without the sign-off's files

source [file join [file dirname [info script]] views_setup.tcl]
read_spef $views_dir/${view_name}_$stage_corners.spef

read_sdc $::env(STANDALONE_SDC)
write_port_slacks $::env(STANDALONE_SLACKS)
