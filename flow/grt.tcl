source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/clock_route.tcl
set_thread_count $thread_count

read_db $build_dir/4_hold.odb
read_built_timing constraints/func.sdc

# global routing
# Non-leaf clock nets take the clock layer range M5 to M7, and the leaf nets route with the signals.
# Overflow left after the congestion iterations is reported and routed on by the detailed router,
# which then leaves markers where the map was full. Each extra iteration took over four minutes on
# the first tree, so there are five.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
pin_access
set clock_first_route 1
if {$clock_first_route} {
  clock_first_global_route $report_dir/5_1_grt -congestion_iterations 5 -allow_congestion -verbose
} else {
  global_route -congestion_report_file $report_dir/5_1_grt.congestion.rpt -congestion_iterations 5 \
    -allow_congestion -verbose
}

# repair on global routes
if {$route_repair} {
  estimate_parasitics -global_routing
  report_stage 5_1_grt.pre_repair
  free_scan_enable
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 50 -max_passes 4
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -allow_setup_violations
  }
  legalize
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_1_grt.repair.congestion.rpt
  set_case_analysis 0 [get_ports $scan_enable_port]
}

estimate_parasitics -global_routing
report_stage 5_1_grt
write_db $build_dir/5_1_grt.odb
