name,figure,value
rcs_quad,bench_reads_per_kcycle,986
rcs_quad,cell_area_um2,6115.83
rcs_quad,core_area_um2,13740.2
rcs_quad,die_area_um2,14255.7
rcs_quad,excepted_endpoints,0
rcs_quad,exceptions,6
rcs_quad,hold_slack_ns,0.00732
rcs_quad,period_ns,1.111
rcs_quad,power_mw,41.8153
rcs_quad,setup_slack_ns,0.040192
rcs_quad,synth_cells,40504
rcs_quad,timed_endpoints,44098
rcs_quad,wire_length_um,215443
rcs_top,bench_reads_per_kcycle,986
rcs_top,cell_area_um2,8019.9
rcs_top,core_area_um2,93897.2
rcs_top,die_area_um2,96078.2
rcs_top,excepted_endpoints,12
rcs_top,exceptions,11
rcs_top,hold_slack_ns,-0.001729
rcs_top,max_delays_ns,0.6
rcs_top,period_ns,1.111
rcs_top,power_mw,239.908
rcs_top,setup_slack_ns,0.000504
rcs_top,synth_cells,52448
rcs_top,timed_endpoints,57968
rcs_top,wire_length_um,480769
