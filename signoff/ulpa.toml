include = ["signoff/ulpa.limits.toml", "signoff/ulpa_common.toml"]
design = "design.json"

[files]
synth = "build/ulpa/synth/ulpa.v"
def = "build/ulpa/layout/final.def"
gds = "build/ulpa/layout/final.gds"

[[extra_bench]]
top = "ulpa_tb"
files = ["tb/ulpa_model_pkg.sv", "tb/ulpa_tb.sv"]
plusargs = ["+test=segment_rest16", "+test=publish_trim", "+test=half_ready", "+test=short_between", "+test=gate_hold", "+test=underrun_flag",
  "+test=grant_end_latency", "+test=settings_beside_grants"]
