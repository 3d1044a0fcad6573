name,figure,value
dprx,bench_egress_beats_per_cycle,1
dprx,bench_video_delivered_pct,100
dprx,bench_video_gbps,75.286
dprx,cell_area_um2,10683.7
dprx,core_area_um2,61429.7
dprx,die_area_um2,61429.7
dprx,excepted_endpoints,3679
dprx,exceptions,40
dprx,hold_slack_ns,0.004728
dprx,max_delays_ns,16.9253
dprx,period_ns,0.8889
dprx,power_mw,155.888
dprx,setup_slack_ns,0.028759
dprx,synth_cells,47192
dprx,timed_endpoints,117135
dprx,wire_length_um,770704
