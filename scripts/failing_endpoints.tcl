# usage: PATH_DB=x.odb openroad -exit -no_init scripts/failing_endpoints.tcl
# failing setup endpoints of a database with a built tree, in func mode at the slow corner with
# propagated clocks and placement parasitics: by kind of endpoint (clock gate enable, macro pin,
# flip-flop pin, port), each with or without hold delay cells on its worst path, and by start
# register group (bus bits folded)
source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl
set_thread_count 4

if {![info exists ::env(PATH_DB)] || ![file exists $::env(PATH_DB)]} {
  error "failing_endpoints: PATH_DB is not set or names no file"
}
read_db $::env(PATH_DB)
read_built_timing constraints/func.sdc slow
estimate_parasitics -placement

puts [format "setup wns %.1f ps, tns %.1f ns, %d failing endpoints" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] [sta::endpoint_violation_count max]]

# slacks from get_property are in ps
set kinds {}
set starts {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  set pin [get_full_name [get_property $path endpoint]]
  set master ""
  if {[string first / $pin] >= 0} {
    set master [get_property [get_cells [file dirname $pin]] ref_name]
  }
  if {$master eq ""} {
    set kind port
  } elseif {[string match ICG* $master]} {
    set kind "clock gate enable"
  } elseif {[string match fake* $master]} {
    set kind "macro pin"
  } else {
    set kind "flip-flop [lindex [split $pin /] end]"
  }
  foreach point [get_property $path points] {
    if {[string match hold_delay_* [get_full_name [get_property $point pin]]]} {
      append kind ", delay cells"
      break
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  regsub -all {\[[0-9]+\]} $start {[*]} start
  regsub {/[A-Za-z0-9_]+$} $start {} start
  foreach {table key} [list kinds $kind starts $start] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key [list 0 0.0 0.0]
    }
    lassign [dict get [set $table] $key] count worst total
    dict set $table $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  }
}
foreach {table title limit} {kinds "by endpoint" 100 starts "by start, largest TNS first" 20} {
  puts $title
  set rows {}
  dict for {key figures} [set $table] {
    lappend rows [list $key {*}$figures]
  }
  foreach row [lrange [lsort -real -index 3 $rows] 0 [expr {$limit - 1}]] {
    lassign $row key count worst total
    puts [format "  %-60s %6d  worst %8.1f ps  tns %9.1f ns" $key $count $worst [expr {$total / 1000.0}]]
  }
}
