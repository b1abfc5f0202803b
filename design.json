{
  "top": "dpc",
  "files": [
    "rtl/dpc_sync.sv",
    "rtl/dpc_reset_sync.sv",
    "rtl/dpc_clock_gate.sv",
    "rtl/dpc_clock_mux.sv",
    "rtl/dpc_sram_ring.sv",
    "rtl/dpc_sram_run.sv",
    "rtl/dpc_sram_rec.sv",
    "rtl/dpc_pixel_in.sv",
    "rtl/dpc_ring_bank.sv",
    "rtl/dpc_ring.sv",
    "rtl/dpc_run_extract.sv",
    "rtl/dpc_crop.sv",
    "rtl/dpc_label_table.sv",
    "rtl/dpc_run_link.sv",
    "rtl/dpc_region_store.sv",
    "rtl/dpc_divider.sv",
    "rtl/dpc_close.sv",
    "rtl/dpc_axil_regs.sv",
    "rtl/dpc_mbist.sv",
    "rtl/dpc_tap.sv",
    "rtl/dpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "clk_axil",
      "period_ns": 17.0,
      "target_ns": 17.0
    },
    {
      "port": "clk_test",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_test_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpc_tb",
    "files": [
      "tb/dpc_model.sv",
      "tb/dpc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=cluster",
      "+test=drops",
      "+test=edges",
      "+test=wrap",
      "+test=merge",
      "+test=axil +seed=1",
      "+test=resets +seed=2",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dpc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dpc_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
