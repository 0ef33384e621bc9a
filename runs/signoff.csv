name,figure,value
dpd,bench_latency_cycles,17
dpd,bench_msps,115.009
dpd,bench_reload_cycles,1028
dpd,cell_area_um2,544667
dpd,core_area_um2,3.26855e+06
dpd,die_area_um2,3.84129e+06
dpd,excepted_endpoints,188
dpd,exceptions,9
dpd,hold_slack_ns,0.058065
dpd,max_delays_ns,8.695
dpd,period_ns,8.695
dpd,power_mw,72.9872
dpd,setup_slack_ns,1.02787
dpd,synth_cells,29983
dpd,timed_endpoints,27424
dpd,wire_length_um,2.06382e+06
