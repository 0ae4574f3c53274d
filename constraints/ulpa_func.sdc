# Functional mode of ulpa (ps, fF)

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_grant -period 1356.3 [get_ports clk_grant]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Functional operation holds test_mode and scan_en low, so the clock gates
# follow their enables and the resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# SDU stream
set sdu_inputs [get_ports {sdu_valid sdu_data* sdu_first sdu_last sdu_empty* sdu_kind sdu_channel* sdu_length* sdu_pdcp_sn*}]
set_input_delay {*}$core -max 400 $sdu_inputs
set_input_delay {*}$core -min 0 $sdu_inputs
set_output_delay {*}$core -max 400 [get_ports sdu_ready]
set_output_delay {*}$core -min 0 [get_ports sdu_ready]

# Keystream
set ks_inputs [get_ports {ks_valid ks_data* ks_first}]
set_input_delay {*}$core -max 450 $ks_inputs
set_input_delay {*}$core -min 0 $ks_inputs
set_output_delay {*}$core -max 450 [get_ports ks_ready]
set_output_delay {*}$core -min 0 [get_ports ks_ready]

# MAC PDU stream
set_input_delay {*}$core -max 500 [get_ports pdu_ready]
set_input_delay {*}$core -min 0 [get_ports pdu_ready]
set pdu_outputs [get_ports {pdu_valid pdu_data* pdu_first pdu_last pdu_empty* pdu_kind}]
set_output_delay {*}$core -max 500 $pdu_outputs
set_output_delay {*}$core -min 0 $pdu_outputs

# Grants
set grant_inputs [get_ports {grant_valid grant_bytes*}]
set_input_delay {*}$grant -max 600 $grant_inputs
set_input_delay {*}$grant -min 0 $grant_inputs

# Scan chain ends
# Outside shift the test controller holds the scan inputs, like scan_en, so
# we take them as constant here. A chain's last flop still drives its scan
# output with functional data, which nothing samples in this mode, so that
# path gets a plain bound of one core period.
set_case_analysis 0 [get_ports scan_in*]
set_max_delay 1000 -to [get_ports scan_out*]

# Grant FIFO crossings
# clk_grant and clk_core are asynchronous. The Gray pointers and the clear
# handshake cross into two-stage synchronizers, and the trimmer reads a FIFO
# entry only once the synchronized write pointer covers it. We bound each
# direction to one core period, so that the pointer bits arrive within a cycle
# of each other and an entry settles before its pointer, and drop the hold
# check, which means nothing between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_grant] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_grant] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_grant]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_grant]

# Reset pins
# rst_core_n and rst_grant_n are asynchronous and only the reset synchronizers
# read them, so they get the same bound with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_grant_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_grant_n}]
