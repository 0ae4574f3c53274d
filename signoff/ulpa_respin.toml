# The metal-only respin: the RTL with both changes of the next stepping
# (the underrun flag, then the padding rule), made by ECOs on spare cells of
# the routed base layout. make respin writes the patched tree, its design
# file and the layout; make signoff builds both revisions and runs both
# configurations.
include = ["signoff/ulpa.limits.toml", "signoff/ulpa_common.toml"]
design = "build/ulpa/respin/design_underrun_flag+padding_rule.json"

[files]
synth = "build/ulpa/respin/eco_underrun_flag+padding_rule/synth/ulpa.v"
def = "build/ulpa/respin/eco_underrun_flag+padding_rule/final.def"
gds = "build/ulpa/respin/eco_underrun_flag+padding_rule/final.gds"

[[extra_bench]]
top = "ulpa_tb"
files = ["build/ulpa/respin/tree_underrun_flag+padding_rule/tb/ulpa_model_pkg.sv", "build/ulpa/respin/tree_underrun_flag+padding_rule/tb/ulpa_tb.sv"]
plusargs = ["+test=segment_rest16", "+test=publish_trim", "+test=half_ready", "+test=short_between", "+test=gate_hold", "+test=underrun_flag", "+test=padding_rule"]

# Against the routed base: no cell added, moved or resized, the clock tree,
# ports, pins and outline as they were, and every layer below M1 identical.
# The start is the base's final DEF, written from its final database in the
# same stage: the sign-off's reader does not take the router's database
# (schema 0.139 against the 0.129 that it reads).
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
