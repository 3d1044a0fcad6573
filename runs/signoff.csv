name,figure,value
dprx,bench_egress_beats_per_cycle,1
dprx,bench_video_delivered_pct,100
dprx,bench_video_gbps,75.286
dprx,cell_area_um2,10808.1
dprx,core_area_um2,61429.7
dprx,die_area_um2,61429.7
dprx,excepted_endpoints,3679
dprx,exceptions,40
dprx,hold_slack_ns,0.005043
dprx,max_delays_ns,16.9253
dprx,period_ns,0.8889
dprx,power_mw,156.028
dprx,setup_slack_ns,0.046819
dprx,synth_cells,46684
dprx,timed_endpoints,117129
dprx,wire_length_um,787450
dprx_revision,bench_egress_beats_per_cycle,1
dprx_revision,bench_video_delivered_pct,100
dprx_revision,bench_video_gbps,75.286
dprx_revision,cell_area_um2,10808.1
dprx_revision,core_area_um2,61429.7
dprx_revision,die_area_um2,61429.7
dprx_revision,excepted_endpoints,3679
dprx_revision,exceptions,40
dprx_revision,hold_slack_ns,0.005043
dprx_revision,max_delays_ns,16.9253
dprx_revision,period_ns,0.8889
dprx_revision,power_mw,156.03
dprx_revision,setup_slack_ns,0.046833
dprx_revision,synth_cells,47744
dprx_revision,timed_endpoints,117132
dprx_revision,wire_length_um,787741
