# One core-domain unit on its own (ps, fF)
# Its ports stand for register pins of the neighbouring units: inputs come
# at the clock edge and outputs are due at the next one.

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_input_delay -clock clk 0 [all_inputs]
set_output_delay -clock clk 0 [all_outputs]
