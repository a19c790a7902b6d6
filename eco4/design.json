{
  "top": "pbuf",
  "files": [
    "build/eco4/src/rtl/pbuf_pkg.sv",
    "build/eco4/src/rtl/clock_gate.sv",
    "build/eco4/src/rtl/sync_cell.sv",
    "build/eco4/src/rtl/reset_sync.sv",
    "build/eco4/src/rtl/sram_256x128.sv",
    "build/eco4/src/rtl/sram_256x64.sv",
    "build/eco4/src/rtl/rf_64x64.sv",
    "build/eco4/src/rtl/buf_banks.sv",
    "build/eco4/src/rtl/page_alloc.sv",
    "build/eco4/src/rtl/xlate.sv",
    "build/eco4/src/rtl/cfg_regs.sv",
    "build/eco4/src/rtl/rx_dma.sv",
    "build/eco4/src/rtl/axi_wr.sv",
    "build/eco4/src/rtl/axi_rd.sv",
    "build/eco4/src/rtl/tx_dma.sv",
    "build/eco4/src/rtl/cpl_gen.sv",
    "build/eco4/src/rtl/cdc_queue.sv",
    "build/eco4/src/rtl/pbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "qclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "qrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pbuf_tb",
    "files": [
      "build/eco4/src/tb/models/macro_activity.sv",
      "build/eco4/src/tb/models/fakeram_256x128.sv",
      "build/eco4/src/tb/models/fakeram_256x64.sv",
      "build/eco4/src/tb/models/fakeregfile_64x64.sv",
      "build/eco4/src/model/pbuf_model.sv",
      "build/eco4/src/tb/pbuf_tb_pkg.sv",
      "build/eco4/src/tb/pbuf_tb_link.sv",
      "build/eco4/src/tb/pbuf_tb_host.sv",
      "build/eco4/src/tb/pbuf_tb_queue.sv",
      "build/eco4/src/tb/pbuf_tb_slice.sv",
      "build/eco4/src/tb/pbuf_tb_skew.sv",
      "build/eco4/src/tb/pbuf_tb.sv"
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
  "model": "build/eco4/src/model/pbuf_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pbuf.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
