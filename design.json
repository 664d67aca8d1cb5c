{
  "top": "inb_chip",
  "files": [
    "rtl/inb_test_mux.sv",
    "rtl/inb_sync.sv",
    "rtl/inb_reset_sync.sv",
    "rtl/inb_xreset.sv",
    "rtl/inb_clock_gate.sv",
    "rtl/inb_sram_read.sv",
    "rtl/inb_sram_512x32.sv",
    "rtl/inb_sram_256x32.sv",
    "rtl/inb_sram_64x64.sv",
    "rtl/smp_rx.sv",
    "rtl/smp_fifo.sv",
    "rtl/hist_ctrl.sv",
    "rtl/imp_detect.sv",
    "rtl/blanker.sv",
    "rtl/fse_eq.sv",
    "rtl/slicer.sv",
    "rtl/recon.sv",
    "rtl/blk_sched.sv",
    "rtl/fmt_tx.sv",
    "rtl/cfg_ring.sv",
    "rtl/mbist.sv",
    "rtl/inb_core.sv",
    "rtl/inb_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "if_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "if_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inb_tb",
    "files": [
      "tb/inb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=cases",
      "+test=reset_core",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_if+reset_if_full",
      "+test=reset_ring+reset_commit",
      "+test=beats",
      "+test=commit",
      "+test=bist",
      "+test=ring+reset_ring_idle+reset_ring_update",
      "+test=burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/inb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
