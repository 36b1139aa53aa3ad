source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl

# constraints for the top, on the block's ports and clocks only
# The clocks are ideal with the measured insertion as their latency, so no port budget needs a
# reference pin inside the block. The derates are the block's own sign-off settings and stay out.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/6_final.odb"}]

read_db $view_db
read_corner_libraries $corner
source $view_dir/clock_insertion_$corner.tcl

rename set_timing_derate flow_set_timing_derate
proc set_timing_derate {args} {}
set ::clock_tree_built 0
read_constraints constraints/$mode.sdc
rename set_timing_derate {}
rename flow_set_timing_derate set_timing_derate

foreach clock {clk ctl_clk} {
  set_clock_latency $insertion($clock) [get_clocks $clock]
}
write_sdc -no_timestamp $view_dir/${top}_${mode}_$corner.sdc
