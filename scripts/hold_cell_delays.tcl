# usage: PATH_DB=x.odb openroad -exit -no_init scripts/hold_cell_delays.tcl
# library delay of every 50th hold delay cell at each corner, late and early, before derating
source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl
set_thread_count 2

if {![info exists ::env(PATH_DB)] || ![file exists $::env(PATH_DB)]} {
  error "hold_cell_delays: PATH_DB is not set or names no file"
}
read_db $::env(PATH_DB)
read_built_timing constraints/func.sdc
estimate_parasitics -placement

# report_dcalc writes through the logger, so its text is taken from there
proc captured {args} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $args} message]
  set text [utl::redirectStringEnd]
  if {$failed} {
    error $message
  }
  return $text
}

set cells [get_cells hold_delay_*]
puts "[llength $cells] delay cells"
set delays {}
set index 0
foreach cell $cells {
  if {[incr index] % 50 != 0} {
    continue
  }
  set name [get_full_name $cell]
  foreach scene {slow fast} {
    foreach bound {max min} {
      # each report gives the rise and the fall arc
      set report [captured report_dcalc -from $name/A -to $name/Y -$bound -scene $scene -digits 1]
      foreach {line delay} [regexp -all -inline {Delay = ([0-9.]+)} $report] {
        dict lappend delays "$scene $bound" $delay
      }
    }
  }
}

foreach key [dict keys $delays] {
  set values [lsort -real [dict get $delays $key]]
  set count [llength $values]
  puts [format "%-9s %4d arcs  p10 %6.1f  median %6.1f  p90 %6.1f  max %6.1f ps" $key $count \
    [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count / 2}]] \
    [lindex $values [expr {9 * $count / 10}]] [lindex $values end]]
}
