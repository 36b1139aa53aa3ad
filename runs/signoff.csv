name,figure,value
hilltop_tc,bench_cycles,3405
hilltop_tc,bench_quads_per_clock,0.876
hilltop_tc,cell_area_um2,25957.1
hilltop_tc,core_area_um2,82104.3
hilltop_tc,die_area_um2,84669.4
hilltop_tc,excepted_endpoints,300
hilltop_tc,exceptions,9
hilltop_tc,hold_slack_ns,-0.085796
hilltop_tc,max_delays_ns,10.9375
hilltop_tc,period_ns,0.9375
hilltop_tc,power_mw,217.084
hilltop_tc,setup_slack_ns,-1.15733
hilltop_tc,synth_cells,107653
hilltop_tc,timed_endpoints,92768
hilltop_tc,wire_length_um,2.26446e+06
