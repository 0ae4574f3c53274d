# Layout pictures: the placed design without wires, the routed one with them

source [file join [file dirname [info script]] config.tcl]

set stage [setting PICTURE_STAGE place]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

set options {}
if {$stage eq "place"} {
  read_def $layout_dir/2_place.def
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    lappend options -display_option [list Layers/$layer false]
  }
} else {
  read_def $layout_dir/final.def
  foreach layer {M1 V1} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width [setting PICTURE_WIDTH 1600] {*}$options [setting PICTURE_FILE $layout_dir/$stage.png]
