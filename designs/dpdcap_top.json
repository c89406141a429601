{
  "top": "dpdcap_top",
  "files": [
    "rtl/dpdcap_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_retime.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_gate_mux.sv",
    "rtl/clock_or.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/channel_input.sv",
    "rtl/channel_delay.sv",
    "rtl/channel_fracfilter.sv",
    "rtl/channel_txdelay.sv",
    "rtl/channel_magnitude.sv",
    "rtl/channel_correlator.sv",
    "rtl/channel_capture.sv",
    "rtl/channel_readout.sv",
    "rtl/channel_control.sv",
    "rtl/dpdcap_channel.sv",
    "rtl/top_clocking.sv",
    "rtl/top_apb.sv",
    "rtl/top_trigger.sv",
    "rtl/top_framer.sv",
    "rtl/top_linkout.sv",
    "rtl/dpdcap_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_w",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "smp_n",
      "period_ns": 17.36,
      "target_ns": 17.36
    },
    {
      "port": "lnk_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lnk_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpdcap_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_gate_mux.sv",
      "rtl/clock_or.sv",
      "rtl/clock_mux.sv",
      "rtl/top_clocking.sv",
      "tb/mux_phase_monitor.sv",
      "tb/dpdcap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=narrow +seed=2",
      "+test=switch +seed=3",
      "+test=reset_smp +seed=4",
      "+test=reset_lnk +seed=5",
      "+test=reset_apb +seed=6",
      "+test=reset_all +seed=7",
      "+test=backpressure +seed=8",
      "+test=apb_errors +seed=9",
      "+test=search +seed=10",
      "+test=align +seed=11",
      "+test=contention +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpdcap_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dpdcap_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dpdcap_top/config.mk",
    "sdc": [
      "constraints/dpdcap_top_flow.sdc"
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
