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
