# Layout settings of ulpa

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Files
set design ulpa
set netlist [setting NETLIST build/ulpa/synth/ulpa.v]
set sdc_files [setting SDC {constraints/ulpa_func.sdc constraints/ulpa_grant_latency.sdc constraints/ulpa_layout.sdc}]
set layout_dir [setting LAYOUT_DIR build/ulpa/layout]
set report_dir $layout_dir/reports
file mkdir $layout_dir $report_dir
set threads [setting THREADS 8]

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_master fakeram_256x64
set macro_lefs [list $platform_dir/lef/$macro_master.lef]
set site asap7sc7p5t
set rc_file $platform_dir/setRC.tcl

# Corners
set lib_dir $platform_dir/lib/NLDM
set corner_tags {SS FF}
foreach corner $corner_tags {
  set libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The macro has a typical view only, read at both corners
  lappend libs($corner) $lib_dir/$macro_master.lib
}
set timing_corner SS

# Cells the flow adds
set tap_master TAPCELL_ASAP7_75t_R
set buffer_master BUFx2_ASAP7_75t_R

# Placement repair takes RVT and LVT cells. SLVT waits for the paths that
# need it after the clock tree, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Layers
set bottom_layer M1
set top_layer M7
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set horizontal_pin_layer M4
set vertical_pin_layer M5

# Outline
# A trial outline until the cell area after routing fixes it. With 24
# channels placement holds 32,850 um2 of cells, taps and macros, which at 52%
# needs about 63,200 um2 of core.
set die_width [setting DIE_WIDTH 360.4]
set die_height [setting DIE_HEIGHT 181.2]
set core_margin 1.08
set target_utilization 52

# Macro columns
set macro_width 16.72
set macro_height 42.0
set channel_width 18.0
set macro_halo 2.0

# The two macros of a column stand apart by four rows, because a wire to the
# pin at the bottom of the upper macro breaks M4 spacing to the lower one
# where they abut.
set macro_stack_gap 1.08
set staging_pattern {u_staging*}
set descriptor_pattern {u_desc*}

# Taps
set tap_distance 25

# Power grid
set rail_strap_pitch [setting RAIL_STRAP_PITCH 2.7]
set cross_strap_pitch [setting CROSS_STRAP_PITCH 5.4]
set supply_pin_pitch [setting SUPPLY_PIN_PITCH 10.8]

# Placement
# On a 358 x 180 um outline the worst slack was -301 ps with a density
# target of 0.60, -114 ps with 0.70 and -86 ps with 0.80. We keep 0.70 until
# the router has seen the denser one.
set place_density [setting PLACE_DENSITY 0.70]
set pin_blockage_depth 12.0
set pin_blockage_density 50

# Scan
set core_chain_count 15
set sync_first_stage_pattern {*stage1*}
set scan_chain_file $layout_dir/scan_chains.txt

# Spares
set spare_pitch 18.0
set trimmer_loop_pattern {u_trimmer.*remaining*}

# Clock tree
# Tree wires are estimated on M5, where the router puts them. The tree is
# built from large SLVT buffers with clusters of up to 40 sinks, which took
# the insertion delay at SS from about 340 ps (LVT, 20 sinks) to 260 ps; the
# 5% derates on the tree then cost the port paths 26 ps instead of 40.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_cluster_size 40
set clock_cluster_diameter 60
set clock_max_skew 30

# Write synchronizer stage 1
# The write pointer's registers and stage 1 become SLVT, and two RVT x2
# buffers give stage 1 about 50 ps more clock latency at SS, against the
# 67 ps that the grant latency bound lacked on a tree that ends every leaf
# alike. Five buffers met the bound by 53 ps but took the register skew to
# 154 ps, over the tree's bound of 100 ps.
set sync_flop_master SDFHx1_ASAP7_75t_SL
set sync_delay_buffer BUFx2_ASAP7_75t_R
set sync_delay_count 2

# Macro clock gates
set macro_clock_pin clk
set macro_gate_master ICGx4_ASAP7_75t_L
set macro_gate_offset 2.5

# Repair margins after the tree (ps)
# Extraction after routing read hold at the macro inputs up to 13 ps worse
# than the estimate on global routes (run R7), so the layout stages time
# the macro inputs with 20 ps of hold uncertainty, against the SDC's 8.
set setup_margin 0
set hold_margin 5
set eco_hold_margin 5
set macro_hold_uncertainty 20

# Routing
set route_adjustment 0.25
set route_iterations 64

# Extraction
set extraction_rules $platform_dir/rcx_patterns.rules
# Resistance of one cut in ohms, the values that sign-off extracts with
set cut_resistances {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Fill
# Decap cells fill the wider gaps, which also keeps the count of fill
# instances down. Each threshold flavour has its own implant, so each gets
# its own fill.
set fill_cells {}
foreach vt $vt_tags {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}
