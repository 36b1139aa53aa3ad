# usage: PATH_DB=x.odb PATH_TO="pin ..." openroad -exit -no_init scripts/path_geometry.tcl
# the worst setup path to each pin or port, stage by stage with its place and the wire run to it
source flow/config.tcl
source flow/common.tcl
set_thread_count 4

foreach name {PATH_DB PATH_TO} {
  if {![info exists ::env($name)]} {
    error "path_geometry: $name is not set"
  }
}
read_db $::env(PATH_DB)
read_timing constraints/func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

proc pin_place {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && $iterm ne ""} {
    lassign [[$iterm getInst] getLocation] x y
    return [list [microns $x] [microns $y]]
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]]]
}

foreach target $::env(PATH_TO) {
  set pins [get_pins -quiet $target]
  if {![llength $pins]} {
    set pins [get_ports -quiet $target]
  }
  if {![llength $pins]} {
    error "path_geometry: no pin or port $target"
  }
  set path_end [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  puts [format "%s  slack %.1f ps" $target [get_property $path_end slack]]
  set last {}
  set run 0.0
  foreach pin [[$path_end path] pins] {
    lassign [pin_place $pin] x y
    set step 0.0
    if {[llength $last]} {
      set step [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set run [expr {$run + $step}]
    set last [list $x $y]
    puts [format "  %-60s %7.1f %7.1f  %6.1f %7.1f" [get_full_name $pin] $x $y $step $run]
  }
}
