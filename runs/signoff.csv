name,figure,value
auriga_ubd,bench_burst_cycles,3716
auriga_ubd,bench_frame_latency,27
auriga_ubd,cell_area_um2,22430.1
auriga_ubd,core_area_um2,49380.8
auriga_ubd,die_area_um2,51386.8
auriga_ubd,die_aspect,1.6787
auriga_ubd,excepted_endpoints,1228
auriga_ubd,exceptions,16
auriga_ubd,frame_latency_spread,0
auriga_ubd,hold_slack_ns,0.004676
auriga_ubd,max_delays_ns,11
auriga_ubd,period_ns,1
auriga_ubd,power_mw,77.8778
auriga_ubd,setup_slack_ns,0.013584
auriga_ubd,synth_cells,158267
auriga_ubd,timed_endpoints,91704
auriga_ubd,wire_length_um,831391
auriga_ubd_eco,bench_burst_cycles,3716
auriga_ubd_eco,bench_frame_latency,27
auriga_ubd_eco,cell_area_um2,22439.2
auriga_ubd_eco,core_area_um2,49380.8
auriga_ubd_eco,die_area_um2,51386.8
auriga_ubd_eco,die_aspect,1.6787
auriga_ubd_eco,excepted_endpoints,1228
auriga_ubd_eco,exceptions,16
auriga_ubd_eco,frame_latency_spread,0
auriga_ubd_eco,hold_slack_ns,0.006672
auriga_ubd_eco,max_delays_ns,11
auriga_ubd_eco,period_ns,1
auriga_ubd_eco,power_mw,77.876
auriga_ubd_eco,setup_slack_ns,0.013171
auriga_ubd_eco,synth_cells,157826
auriga_ubd_eco,timed_endpoints,91704
auriga_ubd_eco,wire_length_um,832014
