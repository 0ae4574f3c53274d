# Revision 2.2 with the padding rule: the rule's ECO on spare cells of the
# routed layout of this checkout. make padding writes the patched tree, its
# design file, the layout and the synthesis of the patched RTL.
include = ["signoff/ulpa.limits.toml", "signoff/ulpa_common.toml"]
design = "build/ulpa/padding/design.json"

[files]
synth = "build/ulpa/padding/synth/ulpa.v"
def = "build/ulpa/padding/final.def"
gds = "build/ulpa/padding/final.gds"

# The base's directed runs, with the padding rule's run in place of
# cut_seven_bytes
[[extra_bench]]
top = "ulpa_tb"
files = ["build/ulpa/padding/tree/tb/ulpa_model_pkg.sv", "build/ulpa/padding/tree/tb/ulpa_tb.sv"]
plusargs = ["+test=segment_rest16", "+test=publish_trim", "+test=half_ready", "+test=short_between", "+test=gate_hold", "+test=table_refill", "+test=underrun_flag", "+test=publish_margin_stop", "+test=credit_back_to_back", "+test=grant_fifo_marks", "+test=handback_in_flight", "+test=return_after_handback", "+test=publish_after_load", "+test=round_two_return", "+test=switch_cut_rest", "+test=switch_cut_rest_round_two", "+test=round_two_end", "+test=priority_change_latency", "+test=grant_end_latency", "+test=grant_end_short_latency", "+test=round_two_next_latency", "+test=settings_packet_latency", "+test=settings_beside_grants", "+test=settings_packet_kept_latency", "+test=settings_packet_any_latency", "+test=settings_staged_kept_latency", "+test=settings_loaded_fields", "+test=settings_during_reload", "+test=credit_flip_underrun", "+test=enable_flip_staged", "+test=settings_chain_publish", "+test=settings_chain_publish_behind", "+test=settings_publish_margin", "+test=padding_rule"]

# Against the routed base: no cell added, moved or resized, the clock tree,
# ports, pins and outline as they were, and every layer below M1 identical
[frozen]
start = "build/ulpa/layout/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only stepping: the change uses spare cells that the base placed, and only wires and vias change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
