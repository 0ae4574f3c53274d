{
  "top": "ulpa",
  "files": [
    "rtl/ulpa_sync.sv",
    "rtl/ulpa_reset_sync.sv",
    "rtl/ulpa_clock_gate.sv",
    "rtl/ulpa_sram.sv",
    "rtl/ulpa_staging.sv",
    "rtl/ulpa_desc.sv",
    "rtl/ulpa_grant_cdc.sv",
    "rtl/ulpa_ingress.sv",
    "rtl/ulpa_config.sv",
    "rtl/ulpa_context.sv",
    "rtl/ulpa_trimmer.sv",
    "rtl/ulpa_assembler.sv",
    "rtl/ulpa_status.sv",
    "rtl/ulpa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_grant", "period_ns": 1.3563, "target_ns": 1.3563}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_grant_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ulpa_tb",
    "files": ["tb/ulpa_model_pkg.sv", "tb/ulpa_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +then=settings_packet_any_latency +then2=settings_staged_kept_latency",
      "+test=core_reset",
      "+test=grant_reset",
      "+test=overflow",
      "+test=poll",
      "+test=short +then=short_between",
      "+test=config +then=table_refill +then2=enable_flip_staged",
      "+test=segment",
      "+test=backpressure",
      "+test=release",
      "+test=status"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ulpa_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/ulpa_func.sdc"]},
  "goal": {"figure": "bench_pdu_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
