# The stepping with the underrun flag and every fix of release 1.3, for a
# tape-out before the padding rule is approved: the flag's ECO on spare
# cells of the routed base, then one ECO for each fix. make respin
# RESPIN_WITH="$(REVISION_STEPPING)" writes the patched tree, its design
# file and the layout.
include = ["signoff/ulpa.limits.toml", "signoff/ulpa_common.toml"]
design = "build/ulpa/respin/design_underrun_flag+publish_margin_stop+grant_marks.json"

[files]
synth = "build/ulpa/respin/eco_underrun_flag+publish_margin_stop+grant_marks/synth/ulpa.v"
def = "build/ulpa/respin/eco_underrun_flag+publish_margin_stop+grant_marks/final.def"
gds = "build/ulpa/respin/eco_underrun_flag+publish_margin_stop+grant_marks/final.gds"

# The base's directed runs, the flag's, and the run of each fault that a fix
# mends. This revision cuts segments as the base does, so cut_seven_bytes
# stands where the padding rule's run would.
[[extra_bench]]
top = "ulpa_tb"
files = ["build/ulpa/respin/tree_underrun_flag+publish_margin_stop+grant_marks/tb/ulpa_model_pkg.sv", "build/ulpa/respin/tree_underrun_flag+publish_margin_stop+grant_marks/tb/ulpa_tb.sv"]
plusargs = ["+test=segment_rest16", "+test=publish_trim", "+test=half_ready", "+test=short_between", "+test=gate_hold", "+test=cut_seven_bytes", "+test=table_refill", "+test=underrun_flag", "+test=publish_margin_stop", "+test=grant_fifo_marks"]

# Against the routed base: no cell added, moved or resized, the clock tree,
# ports, pins and outline as they were, and every layer below M1 identical.
# The start is the base's final DEF, as for every revision of the stepping.
[frozen]
start = "build/ulpa/layout/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only respin: the changes use spare cells that the base placed, and only wires and vias change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
