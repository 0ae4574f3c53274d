# Limits of the uplink PDU pre-assembler, from its requirements

kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.0

[timing]
max_delay_ns = 1.0

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_grant"
modes = ["func"]
period_ns = 1.3563
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface and mode
[[timing.port]]
name = "sdu_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ks_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "pdu_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "grant_*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput inside a MAC PDU, from the workload run
[[goal]]
figure = "bench_pdu_bytes_per_cycle"
min = 16.0

# Grant to first output beat, from the latency run
[[goal]]
figure = "bench_grant_latency_cycles"
max = 12

# Outline at 52% utilization, near 2:1, from the cell, tap and macro area
# after routing: 360.4 x 181.2 um at most, and no denser than 53%
[[goal]]
figure = "die_area_um2"
min = 64000
max = 65305
