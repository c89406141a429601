{
  "top": "dpdcap_channel",
  "files": [
    "rtl/dpdcap_pkg.sv",
    "rtl/reset_retime.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/channel_input.sv",
    "rtl/channel_delay.sv",
    "rtl/channel_fracfilter.sv",
    "rtl/channel_txdelay.sv",
    "rtl/channel_magnitude.sv",
    "rtl/channel_correlator.sv",
    "rtl/channel_capture.sv",
    "rtl/channel_readout.sv",
    "rtl/channel_control.sv",
    "rtl/dpdcap_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dpdcap_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_gate_mux.sv",
      "rtl/clock_or.sv",
      "rtl/clock_mux.sv",
      "rtl/sram_tp_256x32.sv",
      "rtl/top_clocking.sv",
      "rtl/top_apb.sv",
      "rtl/top_trigger.sv",
      "rtl/top_framer.sv",
      "rtl/top_linkout.sv",
      "rtl/dpdcap_top.sv",
      "tb/mux_phase_monitor.sv",
      "tb/dpdcap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_channel_0",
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
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dpdcap_channel/config.mk",
    "sdc": [
      "constraints/dpdcap_channel_flow.sdc"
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
