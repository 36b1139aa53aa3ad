# usage: PATH_DB=x.odb openroad -exit -no_init scripts/hold_groups.tcl
# hold endpoints under 0 with placement parasitics, grouped by start and end (bus bits folded), each
# group with its worst hold slack and the worst setup slack of its endpoints
source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl
set_thread_count 2

if {![info exists ::env(PATH_DB)] || ![file exists $::env(PATH_DB)]} {
  error "hold_groups: PATH_DB is not set or names no file"
}
read_db $::env(PATH_DB)
read_built_timing constraints/func.sdc
estimate_parasitics -placement
free_scan_enable

foreach corner {slow fast} {
  set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
  puts "$corner: [llength $ends] hold endpoints under 0"

  # path ends go stale once a pin's setup slack is asked for, so they are read out first
  set records {}
  foreach path_end $ends {
    lappend records [list [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack]]
  }
  unset ends path_end

  set groups {}
  foreach record $records {
    lassign $record pin start slack
    set setup [get_property [get_pins $pin] slack_max]
    regsub -all {\[[0-9]+\]} $pin {[*]} end_group
    regsub -all {\[[0-9]+\]} $start {[*]} start_group
    set key "$start_group -> $end_group"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 0.0 1e9]
    }
    lassign [dict get $groups $key] count worst setup_worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {min($setup_worst, $setup)}]]
  }

  set rows {}
  dict for {key value} $groups {
    lappend rows [concat [list $key] $value]
  }
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 25] {
    puts [format "  %5d  hold %7.1f  setup %8.1f  %s" [lindex $row 1] [lindex $row 2] [lindex $row 3] [lindex $row 0]]
  }
}

set worst [get_full_name [get_property [lindex [find_timing_paths -path_delay min -scenes slow] 0] endpoint]]
report_checks -path_delay min -scenes slow -to [get_pins $worst] -fields {slew cap} -digits 1
report_checks -path_delay max -to [get_pins $worst] -fields {slew cap} -digits 1
