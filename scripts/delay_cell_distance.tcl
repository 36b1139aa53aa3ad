# usage: PATH_DB=x.odb openroad -exit -no_init scripts/delay_cell_distance.tcl
# distance of each hold delay cell from the load at the end of its line, by kind of load (macro pin
# or cell), after the hold stage's legalization
if {![info exists ::env(PATH_DB)] || ![file exists $::env(PATH_DB)]} {
  error "delay_cell_distance: PATH_DB is not set or names no file"
}
read_db $::env(PATH_DB)
set block [ord::get_db_block]
set bins {5 20 50}
set table {}
set cells 0
foreach inst [$block getInsts] {
  if {![string match hold_delay_* [$inst getName]]} {
    continue
  }
  incr cells
  # follow the line to its last load that is not a delay cell
  set current $inst
  set load ""
  for {set step 0} {$step < 64 && $load eq ""} {incr step} {
    set next ""
    foreach term [[[$current findITerm Y] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      if {[string match hold_delay_* [[$term getInst] getName]]} {
        set next [$term getInst]
      } else {
        set load $term
      }
    }
    if {$next eq ""} {
      break
    }
    set current $next
  }
  if {$load eq ""} {
    error "delay_cell_distance: the line through [$inst getName] reaches no load"
  }
  set box [$load getBBox]
  lassign [$inst getLocation] x y
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / 1000.0}]
  set kind [expr {[string match fake* [[[$load getInst] getMaster] getName]] ? "macro pin" : "cell"}]
  set bin ">[lindex $bins end] um"
  set low 0
  foreach limit $bins {
    if {$distance < $limit} {
      set bin [format "%02d-%d um" $low $limit]
      break
    }
    set low $limit
  }
  dict incr table "$kind $bin"
}
puts "$cells delay cells, by load and distance from it"
foreach key [lsort [dict keys $table]] {
  puts [format "  %-20s %6d" $key [dict get $table $key]]
}
