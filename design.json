{
  "top": "dpd",
  "files": [
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_table_ram.sv",
    "rtl/dpd_capture_ram.sv",
    "rtl/dpd_envelope.sv",
    "rtl/dpd_delay.sv",
    "rtl/dpd_cmul.sv",
    "rtl/dpd_summer.sv",
    "rtl/dpd_fb_fifo.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_packet.sv",
    "rtl/dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "fb_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "model/dpd_model_pkg.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=handshake +seed=2",
      "+test=feedback +seed=3",
      "+test=datapath +seed=4",
      "+test=fb_loss +seed=5",
      "+test=errors +seed=6",
      "+test=resets +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=reset_start +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dpd_func.sdc",
      "constraints/dpd_shift.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
