source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/clock_route.tcl
# the grt stage with its repair on the global routes: repair_design, and with PROBE_SETUP=1 a setup
# repair of PROBE_PASSES passes, from PROBE_DB into FLOW_DIR. With PROBE_INCREMENTAL=0 the repair
# reads the global-route parasitics once and the whole design is routed again after it.
set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 3}]
set setup_passes [expr {[info exists ::env(PROBE_PASSES)] ? $::env(PROBE_PASSES) : 2}]

proc figures {label} {
  puts [format "%-12s setup %8.1f ps  tns %10.1f ns  hold %8.1f ps  slew pins %d  %d s" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] [expr {[clock seconds] - $::start}]]
}

set start [clock seconds]
read_db $::env(PROBE_DB)
read_built_timing constraints/func.sdc
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
pin_access
clock_first_global_route $report_dir/probe_grt -congestion_iterations 5 -allow_congestion -verbose
estimate_parasitics -global_routing
figures routed

set incremental [expr {[info exists ::env(PROBE_INCREMENTAL)] ? $::env(PROBE_INCREMENTAL) : 1}]
free_scan_enable
if {$incremental} {
  global_route -start_incremental
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
figures design
if {[info exists ::env(PROBE_SETUP)] && $::env(PROBE_SETUP)} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes $setup_passes
  figures timing
}
legalize
if {$incremental} {
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/probe_grt.repair.congestion.rpt
} else {
  clock_first_global_route $report_dir/probe_grt.repair -congestion_iterations 5 -allow_congestion -verbose
}
estimate_parasitics -global_routing
figures rerouted
report_stage probe_grt
write_db $build_dir/5_1_grt.odb
