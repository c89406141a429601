name,figure,value
dpdcap_channel,bench_set_link_cycles,4118
dpdcap_channel,bench_strobe_latency_cycles,6
dpdcap_channel,cell_area_um2,605828
dpdcap_channel,core_area_um2,1.28573e+06
dpdcap_channel,die_area_um2,1.30996e+06
dpdcap_channel,excepted_endpoints,0
dpdcap_channel,exceptions,6
dpdcap_channel,hold_slack_ns,0.055008
dpdcap_channel,period_ns,8.68
dpdcap_channel,power_mw,55.3301
dpdcap_channel,setup_slack_ns,0.451774
dpdcap_channel,synth_cells,31426
dpdcap_channel,timed_endpoints,32451
dpdcap_channel,wire_length_um,1.53578e+06
dpdcap_top,bench_clear_first_word_cycles,19
dpdcap_top,bench_set_link_cycles,4118
dpdcap_top,bench_strobe_latency_cycles,6
dpdcap_top,cell_area_um2,237059
dpdcap_top,core_area_um2,7.09154e+06
dpdcap_top,die_area_um2,7.30976e+06
dpdcap_top,excepted_endpoints,676
dpdcap_top,exceptions,18
dpdcap_top,hold_slack_ns,0.086596
dpdcap_top,max_delays_ns,56.04
dpdcap_top,period_ns,8.68
dpdcap_top,power_mw,241.563
dpdcap_top,setup_slack_ns,0.647617
dpdcap_top,synth_cells,6981
dpdcap_top,timed_endpoints,13235
dpdcap_top,wire_length_um,1.03028e+06
