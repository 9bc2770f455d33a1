{
  "top": "jfe",
  "files": [
    "rtl/jfe_pkg.sv",
    "rtl/jfe_reset_sync.sv",
    "rtl/jfe_sync_bit.sv",
    "rtl/jfe_cdc_handshake.sv",
    "rtl/jfe_clock_gate.sv",
    "rtl/jfe_sram_256x128.sv",
    "rtl/jfe_sram_256x32.sv",
    "rtl/jfe_rf_64x64.sv",
    "rtl/jfe_crc32c.sv",
    "rtl/jfe_scoreboard.sv",
    "rtl/jfe_regs.sv",
    "rtl/jfe_segment_slot.sv",
    "rtl/jfe_ingest.sv",
    "rtl/jfe_rmw.sv",
    "rtl/jfe_fill.sv",
    "rtl/jfe_journal.sv",
    "rtl/jfe_epoch.sv",
    "rtl/jfe_flush.sv",
    "rtl/jfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "jfe_tb",
    "files": ["tb/jfe_ref_pkg.sv", "tb/jfe_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=retire +seed=1",
      "+test=gcmove +seed=1",
      "+test=fill +seed=1",
      "+test=cow +seed=1",
      "+test=journal +seed=1",
      "+test=dirtylist +seed=1",
      "+test=checkpoint +seed=1",
      "+test=resets +seed=1",
      "+test=regs +seed=1",
      "+test=stress +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/jfe_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/jfe_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
