{
  "top": "dpdcap_top",
  "files": [
    "build/eco/rtl/dpdcap_pkg.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/reset_retime.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/clock_gate_mux.sv",
    "build/eco/rtl/clock_or.sv",
    "build/eco/rtl/clock_mux.sv",
    "build/eco/rtl/sram_sp_512x32.sv",
    "build/eco/rtl/sram_tp_256x32.sv",
    "build/eco/rtl/channel_input.sv",
    "build/eco/rtl/channel_delay.sv",
    "build/eco/rtl/channel_fracfilter.sv",
    "build/eco/rtl/channel_txdelay.sv",
    "build/eco/rtl/channel_magnitude.sv",
    "build/eco/rtl/channel_correlator.sv",
    "build/eco/rtl/channel_capture.sv",
    "build/eco/rtl/channel_readout.sv",
    "build/eco/rtl/channel_control.sv",
    "build/eco/rtl/dpdcap_channel.sv",
    "build/eco/rtl/top_clocking.sv",
    "build/eco/rtl/top_apb.sv",
    "build/eco/rtl/top_trigger.sv",
    "build/eco/rtl/top_framer.sv",
    "build/eco/rtl/top_linkout.sv",
    "build/eco/rtl/dpdcap_top.sv"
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
      "build/eco/rtl/sync_2ff.sv",
      "build/eco/rtl/reset_sync.sv",
      "build/eco/rtl/clock_gate_mux.sv",
      "build/eco/rtl/clock_or.sv",
      "build/eco/rtl/clock_mux.sv",
      "build/eco/rtl/top_clocking.sv",
      "build/eco/tb/mux_phase_monitor.sv",
      "build/eco/tb/dpdcap_tb.sv"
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
