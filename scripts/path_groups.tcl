# usage: PATH_DB=x.odb [PATH_COUNT=3000] openroad -exit -no_init scripts/path_groups.tcl
# worst setup path to each endpoint, grouped by start and end register names
source flow/config.tcl
source flow/common.tcl
set_thread_count 4

foreach name {PATH_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "path_groups: $name is not set or names no file"
  }
}
set count 3000
if {[info exists ::env(PATH_COUNT)]} {
  set count $::env(PATH_COUNT)
}

read_db $::env(PATH_DB)
read_timing constraints/func.sdc
estimate_parasitics -placement

proc register_group {name} {
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub -all {[0-9]+} $name {N} name
  regsub {/[A-Za-z_]+$} $name {} name
  return $name
}

set paths [find_timing_paths -path_group clk -sort_by_slack -group_path_count $count -endpoint_path_count 1]
if {![llength $paths]} {
  error "path_groups: no paths in group clk"
}
set order {}
foreach path $paths {
  set slack [get_property $path slack]
  set key "[register_group [get_full_name [get_property $path startpoint]]] -> [register_group [get_full_name [get_property $path endpoint]]]"
  if {![info exists worst($key)]} {
    set worst($key) $slack
    set endpoints($key) 0
    lappend order $key
  }
  incr endpoints($key)
}
puts [format "%d endpoints, the last at %.1f ps" [llength $paths] [get_property [lindex $paths end] slack]]
foreach key $order {
  puts [format "%8.1f %5d  %s" $worst($key) $endpoints($key) $key]
}
