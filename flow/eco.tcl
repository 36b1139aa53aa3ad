source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl
set_thread_count $thread_count

read_db $build_dir/5_2_route.odb
if {!$eco_repair} {
  write_db $build_dir/5_3_eco.odb
  exit
}
read_built_timing constraints/func.sdc
set block [ord::get_db_block]

# timing on extracted parasitics
define_process_corner -ext_model_index 0 $rc_rules
extract_parasitics -ext_model_file $rc_rules
free_scan_enable
report_stage 5_3_eco.before
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# last violations
# Resized, moved and new cells are found by comparing each instance before and after the repair, and
# the wires of their nets are taken out so that only those nets are routed again.
if {($setup < 0 && $repair_setup) || $hold < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  if {$setup < 0 && $repair_setup} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 4
  }
  repair_timing -hold -hold_margin [expr {$hold_margin / 2}] -max_buffer_percent $hold_buffer_percent \
    -allow_setup_violations
  legalize

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "[dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $report_dir/5_3_eco.congestion.rpt

  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/5_3_eco.drc.rpt -droute_end_iter $route_iterations \
    -verbose 1
}

write_db $build_dir/5_3_eco.odb
