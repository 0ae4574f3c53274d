# Layout additions to the functional mode of ulpa (ps, fF)

# Scan inputs
# The functional mode holds the scan inputs constant, which would leave the
# path from each scan input to the first flop of its chain without hold
# repair and without a port buffer. The layout times them for hold as the
# shift mode does, from the mean clock arrival, with no setup bound.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set grant [at_mean_arrival clk_grant]

set core_scan_inputs [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {string cat scan_in \[ $chain \]}]]
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$grant -min 0 [get_ports {scan_in[15]}]
set_false_path -setup -from [get_ports scan_in*]

# Trimmer decision registers
# The padding rule of the next stepping lengthens the paths from the cut
# compare into the trimmer's command and state registers, and it must be
# made with spare cells alone. The layout gives those registers 130 ps of
# setup slack beyond the functional budget, from both clocks, so that the
# base keeps the margin that the change spends.
set decision_flops [get_cells {
  u_trimmer.cmd_out* u_trimmer.cmd_valid* u_trimmer.cmd_skid* u_trimmer.cut_size*
  u_trimmer.cut_data* u_trimmer.cut_poll* u_trimmer.cut_done* u_trimmer.state*
  u_trimmer.end_pending*}]
set_clock_uncertainty -setup 160 [get_pins -of_objects $decision_flops -filter "direction == input && is_clock"]
set_max_delay 870 -ignore_clock_latency -from [get_clocks clk_grant] -to $decision_flops

# Fanout
# The block's limit on signal nets (doc/plan.rst, Fanout). The clock, reset,
# scan and test trees are built to bounds of their own.
set_max_fanout 48 [current_design]
