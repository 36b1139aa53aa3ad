source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/clock_tree.tcl
source flow/clock_figures.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

read_db $build_dir/4_repair.odb
read_corner_libraries
set_wire_model
read_constraints constraints/func.sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# macro clock pins off the tree
# The tree builder gives the macros a tree of their own, clocked well ahead of the registers, and
# their hold then takes thousands of buffers. The macro clock pins are taken off before the tree is
# built and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [macros] {
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# clock gates at their registers, in a stronger size
# The placer leaves a gate near its enable logic, up to 100 um from its registers, and the builder
# roots the gated tree at the registers' centre, so each gate moves there. An ICGx1 drove the root
# buffer of its tree at up to 100 ps of slew at the slow corner, so the gates take the x3 size.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$term isOutputSignal]} {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  $gate swapMaster $gate_master
  incr gates
}
puts "$gates clock gates moved to their registers as [$gate_master getName]"

# enable repeaters
# The move leaves each gate's enable driver where the placer put it. On run frz11 an INVx1 beside
# a miss entry's gate before the move drove that gate's enable 124.4 um away after it, 64.9 fF at
# 728 ps of slew after routing, and the gate's setup time grew to 183.4 ps (-911.2 ps, the worst
# path of the pass). Nothing after the move buffers that net: the tree's repair works on clock nets
# and the hold stage's repair on hold. So each enable that the move takes more than a reach from its
# driver gets a chain of drive buffers for the gate's pin alone, the first beside the driver and the
# others evenly along the way, each driving at most the reach of wire. Buffers are legalized with
# the tree.
set enable_reach 40.0
set enable_buffers 0
set enable_nets 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set enable [$gate findITerm ENA]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver "NULL"
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [$gate getLocation] x1 y1
  set distance [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$distance <= $enable_reach} {
    continue
  }
  set count [expr {int(ceil($distance / $enable_reach))}]
  # from the gate back to the driver, each buffer taking the one after it as its only load
  # insert_buffer appends a number to the name it is given, so each new buffer is found as the driver
  # of the load's net.
  set load_term $enable
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set x [microns [expr {$x0 + ($x1 - $x0) * $index / double($count)}]]
    set y [microns [expr {$y0 + ($y1 - $y0) * $index / double($count)}]]
    set load [sta_pin $load_term]
    insert_buffer -buffer_cell $drive_buffer -net [get_nets -of_objects $load] -load_pins $load \
      -location [list $x $y] -buffer_name enable_buffer_$enable_buffers \
      -net_name enable_net_$enable_buffers
    set buffer NULL
    foreach term [[$load_term getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set buffer [$term getInst]
      }
    }
    if {$buffer eq "NULL" || $buffer eq [$driver getInst] || [[$buffer getMaster] getName] ne $drive_buffer} {
      error "no enable buffer was inserted ahead of [pin_key $load_term]"
    }
    set load_term [$buffer findITerm A]
    incr enable_buffers
  }
  incr enable_nets
}
puts "$enable_buffers enable buffers on $enable_nets enables"

# clock tree
# The builder's dummy loads are CKINVDC cells, which have no layout in the LEFs read here (CTS-0118).
# It clusters the gates in groups of up to 168 um by default, and the wires of such a group come out
# slow, so the gates' clusters are held to 30 um.
set gate_cluster_diameter 30
set start [clock seconds]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -macro_clustering_max_diameter $gate_cluster_diameter \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
puts "clock_tree_synthesis: [expr {[clock seconds] - $start}] s"
report_cts -out_file $report_dir/4_cts.cts.rpt

# balance chains removed
# The builder balances the gates' tree against the register tree by their mean arrivals, with a chain
# of BUFx24 ahead of the register tree (168 ps on the first trial), which left the ungated registers
# later than most gated ones. The trim below balances each branch instead, so the chains go.
set chain [get_cells -quiet delaybuf_*]
if {[llength $chain]} {
  remove_buffers {*}$chain
}
puts "[llength $chain] balance buffers removed"

# long clock wires
# The builder leaves branch and cluster nets up to 200 um long, which came to 195 ps of slew on the
# kit's M5 estimate. Clock wires are cut to 40 um. At 30 um the repair put 1,380 repeaters in 637 nets
# and the latest register came 247 ps later (989 against 742 ps before the trim).
set clock_wire_reach 40
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_reach

# trim of the spread
# Registers that the tree clocks early get delay buffers until they come within one buffer delay of
# a quantile of all arrivals at the slow corner. The latest few registers set no target, so a single
# late branch does not delay the whole clock. The wires are estimated again once the clocks are
# propagated, since the timer then takes the tree's nets for clock nets.
set delay_buffer BUFx12_ASAP7_75t_L
set delay_step_ps 27.0
set trim_quantile 0.98
set trim_passes 3
set port [$block findBTerm clk]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
set start [clock seconds]
set delay_buffers 0
for {set pass 1} {$pass <= $trim_passes} {incr pass} {
  set arrivals [register_clock_arrivals clk]
  lassign [arrival_spread $arrivals $trim_quantile] earliest target latest
  puts [format "trim pass %d: arrivals %.1f to %.1f ps, target %.1f ps, %d delay buffers so far" \
    $pass $earliest $latest $target $delay_buffers]
  set need [dict map {pin times} $arrivals { expr {$target - [lindex $times 0]} }]
  set least {}
  trim_below [$port getNet] 0
  estimate_parasitics -placement
}
set arrivals [register_clock_arrivals clk]
lassign [arrival_spread $arrivals $trim_quantile] earliest target latest
puts [format "after trim: arrivals %.1f to %.1f ps, %d delay buffers, %d s" $earliest $latest \
  $delay_buffers [expr {[clock seconds] - $start}]]

# leaf nets of the register tree that no clock gate drives, by clock port
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver "NULL"
  set registers 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[[$term getMTerm] getName] eq "CLK" && [[$term getInst] findITerm QN] ne "NULL"} {
      incr registers
    }
  }
  if {$driver eq "NULL" || !$registers} {
    continue
  }
  set root [ungated_root $net]
  if {$root ne ""} {
    lassign [[$driver getInst] getLocation] x y
    dict lappend leaves $root [list $net $x $y]
  }
}

# each macro clock pin takes a copy of the nearest ungated leaf buffer of its own clock
# The copy stands at the pin and is driven from the leaf buffer's own parent net. A macro clock pin
# loads 25 fF, and on a shared leaf net it slowed that net to 129 ps of slew.
# The copy is a BUFx12 whatever the leaf driver is, since wire repair leaves BUFx3 repeaters at the
# end of some branches, which drove a macro pin at 83 ps of slew.
set leaf_reach 0
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set copies 0
foreach entry $macro_clocks {
  lassign $entry inst pin root
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $leaves $root]} {
    error "no ungated leaf net of $root for [$inst getName]/$pin"
  }
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best_distance > $leaf_reach} {
    foreach term [$best getITerms] {
      if {[$term isOutputSignal]} {
        set leaf [$term getInst]
      }
    }
    set copy [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$copies]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    set best [odb::dbNet_create $block macro_clock_$copies]
    $best setSigType CLOCK
    [$copy findITerm Y] connect $best
    incr copies
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from the nearest leaf buffer" [$inst getName] $pin [$best getName] [microns $best_distance]]
}
puts "$copies leaf buffers copied for macro clock pins"

# The tree is legalized once, after the trim. A legalization before the trim took 360 s and moved
# the arrivals by up to 18 ps, and the incremental one after it failed on stacked delay buffers
# (DPL-0036) and fell back to a full one. Later stages' new cells are legalized incrementally.
proc legalize_new {} {
  if {[catch {detailed_placement -incremental -max_displacement $::legalize_displacement} message]} {
    puts "incremental legalization failed: $message"
    legalize
    return
  }
  match_row_orientations
  check_placement -verbose
}

# tree legalization
set start [clock seconds]
legalize

# wire length recovery
# Legalizing the tree's 5,600 cells among the placed ones moved about 32,000 of those, by 2 um on
# average, and lengthened the wires by 6%. improve_placement takes most of that back. Every cell on a
# clock net is held, so that the trimmed arrivals stay as they are.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
# The enable chains are held as well: on run ck14b the last two buffers of a miss entry's chain ended
# 24 and 15 um (in x) back toward its driver after the legalization and this step, 54 um short of the
# gate; held here (run ck14d) they ended 9 and 12 um from their places, where the legalization took
# them.
foreach inst [$block getInsts] {
  if {[string match enable_buffer_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
improve_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
legalize
puts "legalization: [expr {[clock seconds] - $start}] s"

# gated tree roots beside their gates
# A gate moved to its registers' centre can land on a bank macro, and the legalization then takes it
# to the next free row: on run ck14a the gates of data buffers 0 and 2 stood 39.4 and 38.8 um from
# their tree's root buffer, which their ICGx3 drove at 53.4 and 52.9 ps of slew, and the registers
# below them were the latest of the tree (up to 73.5 ps after the mean, port registers among them).
# Each root that is its gate's only load and stands over 10 um away moves beside the gate, where the
# BUFx24 drives the longer wire instead, and is legalized alone.
set root_reach 10.0
set roots_moved {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![string match BUF* [[$root getMaster] getName]]} {
    continue
  }
  lassign [$gate getLocation] x0 y0
  lassign [$root getLocation] x1 y1
  if {[microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] <= $root_reach} {
    continue
  }
  $root setLocation [expr {$x0 + [[$gate getMaster] getWidth]}] $y0
  lappend roots_moved [$root getName]
}
if {[llength $roots_moved]} {
  set moving [dict create {*}[concat {*}[lmap name $roots_moved { list $name 1 }]]]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  legalize_new
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
puts "[llength $roots_moved] gated tree roots moved beside their gates: $roots_moved"

# port budgets from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_clock_figures clk $report_dir/4_cts.clock.rpt

# timing repair
# Hold is repaired at both corners with scan_en free, so that the shift paths are repaired too, and
# with a margin for the difference between the flow's parasitics and the extracted ones. It stays
# off: on the trimmed tree 15,941 endpoints miss hold, most of them shift inputs, and the stage
# takes 29 minutes without the repair.
set repair_hold 0
if {$repair_setup || $repair_hold} {
  free_scan_enable
  puts "hold endpoints failing before repair: [sta::endpoint_violation_count min]"
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 50 -max_passes 4
  }
  if {$repair_hold} {
    set start [clock seconds]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -allow_setup_violations
    puts "hold repair: [expr {[clock seconds] - $start}] s"
  }
  puts "hold endpoints failing after repair: [sta::endpoint_violation_count min]"
  set_case_analysis 0 [get_ports $scan_enable_port]
  legalize_new
}

global_connect
check_supplies $report_dir/4_cts

estimate_parasitics -placement
report_stage 4_cts
puts "stage: [expr {[clock seconds] - $stage_start}] s"

write_db $build_dir/4_cts.odb
