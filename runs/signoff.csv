name,figure,value
bellowsfish,bench_blocks_per_14_cycles,3.004
bellowsfish,bench_window_end_ns,10542
bellowsfish,bench_window_start_ns,2718
bellowsfish,cell_area_um2,19052.2
bellowsfish,core_area_um2,66213.6
bellowsfish,die_area_um2,67436.9
bellowsfish,die_aspect,1.2
bellowsfish,excepted_endpoints,106
bellowsfish,exceptions,20
bellowsfish,hold_slack_ns,0.004076
bellowsfish,max_delays_ns,15.538
bellowsfish,period_ns,0.941
bellowsfish,power_mw,166.638
bellowsfish,setup_slack_ns,0.002471
bellowsfish,synth_cells,118328
bellowsfish,timed_endpoints,91383
bellowsfish,wire_length_um,1.0934e+06
