# The routed block at one corner, for the view sessions

source [file join [file dirname [info script]] config.tcl]
set views_dir [setting VIEWS_DIR build/ulpa/views/2.3]
set view_name [setting VIEW_NAME $design]
set stage_corners [setting CORNER $timing_corner]

# The layout times SS and FF alone. Sign-off also times TT, so its
# libraries are named here in the layout's pattern.
if {$stage_corners eq "TT"} {
  set libs(TT) {}
  foreach vt {RVT LVT SLVT} {
    lappend libs(TT) \
      $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  }
  lappend libs(TT) $lib_dir/$macro_master.lib
}

source [file join [file dirname [info script]] setup.tcl]
read_db $layout_dir/final.odb

# Worst setup and hold slack of the paths from each input and to each
# output, one line a port, for comparing two sets of constraints
proc write_port_slacks {filename} {
  set out [open $filename w]
  puts $out "port\tsetup\thold"
  foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set worst none
      foreach end [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "none" ? $worst : [format %.3f $worst]}]
    }
    puts $out "$port\t[join $slacks \t]"
  }
  close $out
}
