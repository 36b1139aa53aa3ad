source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl
# PROBE_THREADS sets the thread count (4 by default); PROBE_CUGR=1 routes with the CUGR engine in
# place of FastRoute.
set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 4}]
set engine {}
if {[info exists ::env(PROBE_CUGR)] && $::env(PROBE_CUGR)} {
  set engine -use_cugr
}
read_db $::env(PROBE_DB)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
set start [clock seconds]
global_route {*}$engine -congestion_report_file $::env(PROBE_OUT) -congestion_iterations 5 -allow_congestion -verbose
puts "grt [expr {[clock seconds] - $start}] s"
