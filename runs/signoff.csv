name,figure,value
cta,bench_ingress_stall_cycles,0
cta,bench_track_cycles,21717
cta,cell_area_um2,1.30188e+06
cta,core_area_um2,3.9125e+06
cta,die_area_um2,4.0046e+06
cta,excepted_endpoints,4544
cta,exceptions,20
cta,hold_slack_ns,0.094149
cta,max_delays_ns,7.27
cta,period_ns,7.27
cta,power_mw,72.5973
cta,setup_slack_ns,0.225188
cta,synth_cells,53021
cta,timed_endpoints,38532
cta,wire_length_um,5.11807e+06
