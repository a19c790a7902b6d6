{
  "top": "pbuf",
  "files": [
    "rtl/pbuf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/rf_64x64.sv",
    "rtl/buf_banks.sv",
    "rtl/page_alloc.sv",
    "rtl/xlate.sv",
    "rtl/cfg_regs.sv",
    "rtl/rx_dma.sv",
    "rtl/axi_wr.sv",
    "rtl/axi_rd.sv",
    "rtl/tx_dma.sv",
    "rtl/cpl_gen.sv",
    "rtl/cdc_queue.sv",
    "rtl/pbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "qclk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "qrst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pbuf_tb",
    "files": [
      "tb/models/macro_activity.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "model/pbuf_model.sv",
      "tb/pbuf_tb_pkg.sv",
      "tb/pbuf_tb_link.sv",
      "tb/pbuf_tb_host.sv",
      "tb/pbuf_tb_queue.sv",
      "tb/pbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed +seed=1",
      "+test=config +seed=2",
      "+test=errors +seed=3",
      "+test=length +seed=4",
      "+test=corners +seed=5",
      "+test=fairness +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_queue +seed=8",
      "+test=reset_both +seed=9",
      "+test=backlog +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pbuf_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pbuf.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
