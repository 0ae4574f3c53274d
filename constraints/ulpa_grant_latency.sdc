# Grant latency bound of the functional mode (ps), read after ulpa_func.sdc

# Grant FIFO write pointer
# A grant's first beat may come no later than the 12th clk_core edge after
# the clk_grant edge that samples it, and the core side already takes 11
# cycles from the first synchronizer stage to that beat. Stage 1 must
# therefore take the new pointer at the first clk_core edge after the grant
# edge, whatever their phase, so the bound between the two edges at the
# ports is 0. The clock latencies count here: the pointer's launch latency
# adds to its delay, the synchronizer's capture latency gives it time.
set_max_delay 0 -from [get_cells {u_grant_cdc.write_gray*}] -to [get_pins {u_grant_cdc.u_write_sync.stage1*/D}]
