include = ["signoff/ulpa.limits.toml", "signoff/ulpa_common.toml"]
design = "design.json"

[files]
synth = "build/ulpa/synth/ulpa.v"
def = "build/ulpa/layout/final.def"
gds = "build/ulpa/layout/final.gds"

[[extra_bench]]
top = "ulpa_tb"
files = ["tb/ulpa_model_pkg.sv", "tb/ulpa_tb.sv"]
plusargs = ["+test=segment_rest16", "+test=publish_trim", "+test=half_ready", "+test=short_between", "+test=gate_hold", "+test=cut_seven_bytes", "+test=table_refill", "+test=underrun_flag", "+test=publish_margin_stop", "+test=credit_back_to_back", "+test=grant_fifo_marks", "+test=handback_in_flight", "+test=return_after_handback", "+test=publish_after_load", "+test=round_two_return", "+test=switch_cut_rest", "+test=switch_cut_rest_round_two", "+test=round_two_end", "+test=priority_change_latency", "+test=grant_end_latency", "+test=grant_end_short_latency", "+test=round_two_next_latency", "+test=settings_packet_latency", "+test=settings_beside_grants", "+test=settings_packet_kept_latency", "+test=settings_packet_any_latency", "+test=settings_staged_kept_latency", "+test=settings_loaded_fields", "+test=settings_during_reload", "+test=credit_flip_underrun", "+test=enable_flip_staged", "+test=settings_chain_publish", "+test=settings_chain_publish_behind", "+test=settings_publish_margin"]
