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
# The first iteration routes every net once and leaves its markers, among them M1 and M3 gaps under
# the kit's 18 nm at wire ends; the iterations after it rip up and route again round each marker.
# Iterations count from 0, so 2 runs three. The router writes its database and its report after
# each iteration into route_iterations/, so that a run stopped early can still be judged.
set detail_iterations 2
set snapshots $build_dir/route_iterations
file mkdir $snapshots
detailed_route_debug -snapshot_dir $snapshots
set_debug_level DRT snapshot 1
detailed_route -output_drc $snapshots/5_2_route.drc.rpt -droute_end_iter $detail_iterations \
  -verbose 1 -drc_report_iter_step 1
set_debug_level DRT snapshot 0
file copy -force $snapshots/5_2_route.drc.rpt $report_dir/5_2_route.drc.rpt

# antennas
# Each round of diodes needs another detailed route. The kit's technology LEF gives no antenna rules,
# so with ASAP7 the first check finds nothing.
for {set round 0} {$round < $antenna_iterations && [check_antennas]} {incr round} {
  repair_antennas
  global_connect
  detailed_route -output_drc $report_dir/5_2_route.drc.rpt -droute_end_iter $detail_iterations \
    -verbose 1
}
check_antennas -report_file $report_dir/5_2_route.antenna.rpt

write_db $build_dir/5_2_route.odb
