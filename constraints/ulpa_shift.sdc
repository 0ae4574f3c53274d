# Scan shift mode of ulpa, on the netlist with stitched chains (ps, fF)

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_grant -period 10000 [get_ports clk_grant]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift holds test_mode and scan_en high, so every scan flop takes its scan
# input, the clock gates are open and the resets follow their pins.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so it gets 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set grant [at_mean_arrival clk_grant]

# Core ports and chains 0 to 14
# In test mode the resets follow their pins straight into the registers, so
# here they are timed as data inputs of their own domain.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_inputs [get_ports [concat \
  {sdu_valid sdu_data* sdu_first sdu_last sdu_empty* sdu_kind sdu_channel* sdu_length* sdu_pdcp_sn*} \
  {ks_valid ks_data* ks_first pdu_ready rst_core_n} \
  [lmap chain $core_chains {string cat scan_in \[ $chain \]}]]]
set core_outputs [get_ports [concat \
  {sdu_ready ks_ready pdu_valid pdu_data* pdu_first pdu_last pdu_empty* pdu_kind} \
  [lmap chain $core_chains {string cat scan_out \[ $chain \]}]]]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Grant ports and chain 15
set grant_inputs [get_ports {grant_valid grant_bytes* rst_grant_n scan_in[15]}]
set_input_delay {*}$grant -max 3000 $grant_inputs
set_input_delay {*}$grant -min 0 $grant_inputs
set_output_delay {*}$grant -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$grant -min 0 [get_ports {scan_out[15]}]

# Crossings between the clocks
# No chain mixes the two clocks. The functional crossings into the grant FIFO
# synchronizers keep the bound of the functional mode, with no hold check
# between the unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_grant] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_grant] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_grant]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_grant]
