# Late arrival at the slow corner at the output of every cell that drives a clock net, with the cell
# that drives its input, so that two databases of one tree can be compared stage by stage
# (scripts/clock_stage_shift.py), and in OUT.registers the late arrival at each register clock pin of
# clk, marked 1 where the register starts or ends a path at a port. Parasitics from SPEF when given, else from the global routes when
# GRT is set (the routes are made again, with the clock nets above the leaf level first when
# CLOCK_FIRST is set, and written to OUT.segments with those nets in OUT.trunks), else from placement.
# Run as: PATH_DB=DB OUT=FILE [SPEF=FILE | GRT=1 [CLOCK_FIRST=1]] openroad -exit -no_init scripts/clock_stage_arrivals.tcl
source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/clock_figures.tcl
source flow/clock_route.tcl
set_thread_count $thread_count
foreach name {PATH_DB OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(PATH_DB)
read_built_timing constraints/func.sdc slow
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set source "spef $::env(SPEF)"
} elseif {[info exists ::env(GRT)]} {
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
  pin_access
  if {[info exists ::env(CLOCK_FIRST)] && $::env(CLOCK_FIRST)} {
    clock_first_global_route $::env(OUT) -congestion_iterations 5 -allow_congestion -verbose
    set source "global routes, clock nets first"
  } else {
    global_route -congestion_report_file $::env(OUT).congestion.rpt -congestion_iterations 5 \
      -allow_congestion -verbose
    write_global_route_segments $::env(OUT).segments
    set source "global routes"
  }
  estimate_parasitics -global_routing

  # clock nets above the leaf level, for scripts/clock_trunk_layers.py
  set channel [open $::env(OUT).trunks w]
  foreach net [clock_trunk_nets] {
    set box [$net getTermBBox]
    puts $channel [join [list [$net getName] [llength [$net getITerms]] [microns [$box dx]] [microns [$box dy]]] \t]
  }
  close $channel
} else {
  estimate_parasitics -placement
  set source "placement"
}
puts [format "setup wns %.1f ps tns %.1f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000}]]

# the clock cell that drives an input term, or - at the port
proc parent_of {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return -
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  return -
}

set out [open $::env(OUT) w]
puts $out "# $::env(PATH_DB), $source"
set rows 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set input NULL
  foreach pin {A CLK} {
    set input [$inst findITerm $pin]
    if {$input ne "NULL"} {
      break
    }
  }
  set parent [expr {$input eq "NULL" ? "-" : [parent_of $input]}]
  set arrival [get_property [sta_pin $driver] arrival_max_rise]
  set box [$net getTermBBox]
  lassign [$inst getLocation] x y
  puts $out [join [list [$inst getName] $parent [format %.2f $arrival] [$net getName] \
    [expr {[llength [$net getITerms]] - 1}] [format %.1f [microns [expr {[$box dx] + [$box dy]}]]] \
    [format %.1f [microns $x]] [format %.1f [microns $y]] [[$inst getMaster] getName]] "\t"]
  incr rows
}
close $out
if {!$rows} {
  error "no clock net with a driver"
}

set ports {}
foreach cell [port_registers] {
  dict set ports $cell/CLK 1
}
set out [open $::env(OUT).registers w]
puts $out "# $::env(PATH_DB), $source"
puts $out "period\t[get_property [get_clocks clk] period]"
dict for {pin times} [register_clock_arrivals clk] {
  puts $out [join [list $pin [format %.2f [lindex $times 0]] [dict exists $ports $pin]] "\t"]
}
close $out
puts "$rows clock drivers written to $::env(OUT)"
