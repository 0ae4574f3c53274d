# Layout picture from the placed DEF

source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/2_place.def

# Cells and macros only
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$hidden $layout_dir/place.png
