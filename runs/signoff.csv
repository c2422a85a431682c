name,figure,value
bellowsfish,bench_blocks_per_14_cycles,3.001
bellowsfish,bench_window_end_ns,10560
bellowsfish,bench_window_start_ns,2723
bellowsfish,cell_area_um2,19565.8
bellowsfish,core_area_um2,66213.6
bellowsfish,die_area_um2,67436.9
bellowsfish,excepted_endpoints,106
bellowsfish,exceptions,20
bellowsfish,hold_slack_ns,-0.055
bellowsfish,max_delays_ns,15.538
bellowsfish,period_ns,0.941
bellowsfish,power_mw,167.586
bellowsfish,setup_slack_ns,-0.053774
bellowsfish,synth_cells,115860
bellowsfish,timed_endpoints,85872
bellowsfish,wire_length_um,1.18168e+06
