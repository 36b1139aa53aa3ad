name,figure,value
hilltop_tc,bench_cycles,3432
hilltop_tc,bench_quads_per_clock,0.869
hilltop_tc,cell_area_um2,25798.9
hilltop_tc,core_area_um2,81713.3
hilltop_tc,die_area_um2,84272.4
hilltop_tc,excepted_endpoints,300
hilltop_tc,exceptions,9
hilltop_tc,hold_slack_ns,-0.162054
hilltop_tc,max_delays_ns,10.9375
hilltop_tc,period_ns,0.9375
hilltop_tc,power_mw,218.539
hilltop_tc,setup_slack_ns,-0.911157
hilltop_tc,synth_cells,106174
hilltop_tc,timed_endpoints,93120
hilltop_tc,wire_length_um,2.15626e+06
