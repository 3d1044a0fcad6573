name,figure,value
dprx,bench_egress_beats_per_cycle,1
dprx,bench_video_delivered_pct,100
dprx,bench_video_gbps,75.286
dprx,cell_area_um2,10671.5
dprx,core_area_um2,61429.7
dprx,die_area_um2,61429.7
dprx,excepted_endpoints,3679
dprx,exceptions,40
dprx,hold_slack_ns,0.002326
dprx,max_delays_ns,16.9253
dprx,period_ns,0.8889
dprx,power_mw,155.733
dprx,setup_slack_ns,0.040311
dprx,synth_cells,46506
dprx,timed_endpoints,117171
dprx,wire_length_um,778760
