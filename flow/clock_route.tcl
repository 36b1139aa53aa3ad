# clock nets above the leaf level
proc clock_trunk_nets {} {
  set clock_nets {}
  set leaf_nets {}
  foreach pin [get_pins *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    dict set clock_nets $db_net 1
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    if {[get_property $pin is_register_clock] || ([get_property $pin direction] eq "input" && [$master isBlock])} {
      dict set leaf_nets $db_net 1
    }
  }
  set trunks {}
  foreach net [dict keys $clock_nets] {
    if {![dict exists $leaf_nets $net]} {
      lappend trunks $net
    }
  }
  return $trunks
}

set clock_trunk_layers M6-M7

# Routed with the signals, the first levels of the tree were ripped up round the crossbar's overflow
# and came out three times their span. The clock nets above the leaf level are therefore routed first
# on a grid without signals, and each gcell edge that their routes use loses one track to them, by a
# one-track obstruction along the route, while the signals are routed. Both route sets are then read
# back, so that the router holds every net, and the obstructions are removed.
proc clock_first_global_route {prefix args} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set trunks [clock_trunk_nets]
  if {[llength $trunks] == 0} {
    error "no clock net above the leaf level"
  }
  set start [clock seconds]
  # grt::add_net_to_route takes the database net, since escaped bus names are not found by name
  foreach net $trunks {
    grt::add_net_to_route $net
  }

  # On an empty grid the router put a fifth of the horizontal clock wire on M4 and every vertical run on
  # M5 within the clock range of M5 to M7. The first route is held to M6 for the trunk and M7 for the
  # branches, which is also the least used layer after the signal route.
  set_routing_layers -signal $::clock_trunk_layers -clock $::clock_trunk_layers
  global_route -congestion_report_file $prefix.clock.congestion.rpt {*}$args
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_layers
  write_global_route_segments $prefix.clock.segments
  # reading the routes back resets the router's list of nets to route
  read_global_route_segments $prefix.clock.segments
  puts "clock nets routed first: [llength $trunks] in [expr {[clock seconds] - $start}] s"

  # one track along each clock route
  set obstructions {}
  set channel [open $prefix.clock.segments]
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 6} {
      continue
    }
    lassign $fields x0 y0 layer_name x1 y1 other_layer
    if {$layer_name ne $other_layer || ($x0 == $x1 && $y0 == $y1)} {
      continue
    }
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getPitch] / 2 - 1}]
    if {$y0 == $y1} {
      set box [list [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
    } else {
      set box [list [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
    }
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
  }
  close $channel
  puts "clock route obstructions: [llength $obstructions]"

  set trunk_names {}
  foreach net $trunks {
    dict set trunk_names [$net getName] 1
  }
  set signals 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} {
      continue
    }
    grt::add_net_to_route $net
    incr signals
  }
  puts "signal nets to route: $signals"
  global_route -congestion_report_file $prefix.congestion.rpt {*}$args
  write_global_route_segments $prefix.signal.segments
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }

  # both route sets back in the router
  set merged [open $prefix.segments w]
  foreach part {clock signal} {
    set channel [open $prefix.$part.segments]
    fcopy $channel $merged
    close $channel
  }
  close $merged
  read_global_route_segments $prefix.segments
  set unguided 0
  foreach net $trunks {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] > 1} {
      incr unguided
    }
  }
  if {$unguided} {
    error "$unguided clock nets lost their guides to the signal route"
  }
  puts "clock-first global route: [expr {[clock seconds] - $start}] s"
}
