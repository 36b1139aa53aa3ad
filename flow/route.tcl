source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl
set_thread_count $thread_count

read_db $build_dir/5_1_grt.odb
read_built_timing constraints/func.sdc

# fill
# Filler and decap cells go in ahead of detailed routing, so the router sees their shapes.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed routing
detailed_route -output_drc $report_dir/5_2_route.drc.rpt -droute_end_iter $route_iterations \
  -verbose 1 -drc_report_iter_step 4

# antennas
# Each round of diodes needs another detailed route. The kit's technology LEF gives no antenna rules,
# so with ASAP7 the first check finds nothing.
for {set round 0} {$round < $antenna_iterations && [check_antennas]} {incr round} {
  repair_antennas
  global_connect
  detailed_route -output_drc $report_dir/5_2_route.drc.rpt -droute_end_iter $route_iterations \
    -verbose 1
}
check_antennas -report_file $report_dir/5_2_route.antenna.rpt

write_db $build_dir/5_2_route.odb
