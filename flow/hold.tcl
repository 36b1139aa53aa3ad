source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

read_db $build_dir/4_stitch.odb
read_built_timing constraints/func.sdc
set block [ord::get_db_block]
set corners {slow fast}

# hold at each corner, setup at the slow one
# scan_en is left free so that the shift inputs are timed, though the SI hold check of the scan
# flip-flop carries no condition and func mode times it anyway.
proc hold_figures {label} {
  set line [format "%-7s" $label]
  foreach corner $::corners {
    set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0]
    set worst 0.0
    if {[llength $ends]} {
      set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
    }
    append line [format "  %s hold %5d endpoints, worst %7.1f ps" $corner [llength $ends] $worst]
  }
  append line [format "  setup wns %7.1f ps, tns %11.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $line
  return $line
}

# endpoints under the hold target, with the delay cells each needs at its worse corner
proc hold_needs {} {
  set needs {}
  foreach corner $::corners {
    set step [dict get $::hold_cell_delay $corner]
    set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::hold_target]
    set found {}
    foreach path_end $ends {
      if {![$path_end is_output_delay]} {
        lappend found [list [get_full_name [[$path_end path] pin]] [sta::time_sta_ui [$path_end slack]]]
      }
    }
    foreach entry $found {
      lassign $entry name slack
      set cells [expr {int(ceil(($::hold_target - $slack) / $step))}]
      if {![dict exists $needs $name] || [dict get $needs $name] < $cells} {
        dict set needs $name $cells
      }
    }
  }
  return $needs
}

# a tapped line of delay cells in front of the loads of one net
# Each load moves behind as many cells as it needs, so loads of a net share the first cells. The cells
# stand at the pin of the load that first takes them and are legalized afterwards. A macro's origin
# can lie 100 um from its pin, and the first trial, which put them there, lost up to 476 ps of setup
# on the data banks' write pins. The kit keeps the xp cells from mapping and repair, so the hold cells
# are placed here by name. One HB4xp67 gives about twice the delay of a BUFx2 for 40% more area.
set hold_delay_cell HB4xp67_ASAP7_75t_L
set delay_master [[ord::get_db] findMaster $hold_delay_cell]
set delay_count 0
proc delay_loads {net loads} {
  set current $net
  set made 0
  foreach entry [lsort -integer -index 1 $loads] {
    lassign $entry iterm cells
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    while {$made < $cells} {
      set name hold_delay_$::delay_count
      set cell [odb::dbInst_create $::block $::delay_master $name]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $current
      set current [odb::dbNet_create $::block hold_net_$::delay_count]
      [$cell findITerm Y] connect $current
      incr ::delay_count
      incr made
    }
    $iterm disconnect
    $iterm connect $current
  }
}

set cells_before [llength [$block getInsts]]

# setup with the built tree
# The placement stage repaired setup with ideal clocks. Once the tree is built, each clock gate's
# pin runs 300 to 400 ps ahead of its flip-flops and the tree's legalization has moved cells, so
# the worst endpoints are repaired again with propagated clocks, in func mode, before the delay
# cells below take their share of the setup slack. The placement stage's flavour swap over every
# failing endpoint is left out: with propagated clocks it had not ended after 35 minutes. On run
# r12 the repair took -598.8 ps to -329.1 ps in 200 passes and to -317.5 ps in 364. Its last-gasp
# phase over every endpoint is skipped, since it had not ended 20 minutes after the passes.
# A repair_design ahead of it was tried on the same block and taken out: its 13,279 buffers left the
# incremental legalization no room, the full legalization grew HPWL to 2.35 mm (about 1.47 mm
# without) in 2,681 s, and setup after the stage fell to -1,398 ps.
set tree_setup_passes 250
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes $tree_setup_passes -skip_last_gasp
set tree_setup_line [format "setup with the tree: %.1f -> %.1f ps, %d cells added, %d s" $setup_before \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {[llength [$block getInsts]] - $cells_before}] \
  [expr {[clock seconds] - $start}]]
puts $tree_setup_line

estimate_parasitics -placement
free_scan_enable
set figures [list $tree_setup_line [hold_figures before]]

# delay cells sized from the measured slack, in ps
# Each round gives every endpoint under the target as many cells as its worse corner asks for at the
# early delay of one cell, and no more than its slow setup slack pays for at the late delay. The
# block is then timed again, and endpoints left short get more cells in the next round.
set hold_target 15
set hold_cell_delay {slow 50 fast 28}
set hold_cell_late_delay 100
set hold_rounds 3
set limited {}
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set start [clock seconds]
  set needs [hold_needs]
  set by_net {}
  set count 0
  dict for {name cells} $needs {
    set pin [get_pins $name]
    set setup_slack [get_property $pin slack_max]
    set allowed [expr {int(floor(($setup_slack - $setup_margin) / $hold_cell_late_delay))}]
    if {$allowed < $cells} {
      dict set limited $name $setup_slack
      set cells $allowed
    }
    if {$cells <= 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend by_net [$iterm getNet] [list $iterm $cells]
    incr count
  }
  set made_before $delay_count
  dict for {net loads} $by_net {
    delay_loads $net $loads
  }
  estimate_parasitics -placement
  lappend figures [hold_figures "round $round"]
  puts [format "hold round %d: %d endpoints under %.0f ps, %d delayed, %d cells, %d s" $round [dict size $needs] \
    $hold_target $count [expr {$delay_count - $made_before}] [expr {[clock seconds] - $start}]]
  if {!$count} {
    break
  }
}
puts "[dict size $limited] endpoints held short by their setup slack"

# what is left, in func mode
set_case_analysis 0 [get_ports $scan_enable_port]
# repair_timing took 0.1 to 0.16 s an endpoint a pass on the stitched block, so it gets few passes
set hold_repair_passes 2
if {$hold_repair_passes > 0} {
  set start [clock seconds]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_passes $hold_repair_passes \
    -max_buffer_percent $hold_buffer_percent
  puts "hold repair: [expr {[clock seconds] - $start}] s"
}

# incremental legalization of the new cells
# Within 30 by 15 um the first trial failed on 403 cells among the miss unit's deferred entries, where
# the delay cells crowd the flip-flops, and the full legalization it fell back to took 257 s. The
# placement stage's reach comes next, and the full legalization last.
set start [clock seconds]
foreach reach [list $legalize_displacement $max_displacement] {
  set failed [catch {detailed_placement -incremental -max_displacement $reach} message]
  if {!$failed} {
    break
  }
  puts "incremental legalization within $reach um failed: $message"
}
if {$failed} {
  legalize
}
match_row_orientations
check_placement -verbose
puts "legalization: [expr {[clock seconds] - $start}] s"
check_supplies $report_dir/4_hold

# setup given back by the delay cells of failing paths (arrivals and delays in ps)
# The incremental legalization fails within the short reach on every run, and the delay cells that
# the placement stage's reach then moves away from their pins drive the wire they were meant to sit
# beside. On run tf10 1,264 of 10,711 delay cells ended over 20 um from their load, and the worst
# setup path after the stage ran through two of them at the data banks' write pins, 486 ps in all
# against the 100 ps each that the setup cap allows. Each failing setup endpoint loses those delay
# cells of its worst path that are slower than the cap's late delay, slowest first, until the delay
# taken off covers its miss; the hold misses this reopens are counted in the figures below. On tf10's
# stage result this took off 1,668 cells in two passes and took setup from -376.5 ps and -410.3 ns to
# -363.1 ps and -293.2 ns at the slow corner, and reopened hold from 93 and 224 endpoints to 709 and
# 1,599 (worst -80.3 and -56.0 ps); taking off every delay cell of those paths instead took off 1,704.
set recovery_passes 2
set recovered 0
estimate_parasitics -placement
for {set pass 1} {$pass <= $recovery_passes} {incr pass} {
  set doomed {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set owed [expr {$setup_margin - [sta::time_sta_ui [$path_end slack]]}]
    set cells {}
    set arrival 0.0
    foreach point [get_property $path_end points] {
      set pin_name [get_full_name [get_property $point pin]]
      set previous $arrival
      set arrival [get_property $point arrival]
      if {[string match hold_delay_*/Y $pin_name] && $arrival - $previous > $hold_cell_late_delay} {
        lappend cells [list [string range $pin_name 0 end-2] [expr {$arrival - $previous}]]
      }
    }
    foreach entry [lsort -real -decreasing -index 1 $cells] {
      if {$owed <= 0} {
        break
      }
      lassign $entry name delay
      if {![dict exists $doomed $name]} {
        dict set doomed $name 1
        set owed [expr {$owed - $delay}]
      }
    }
  }
  unset -nocomplain path_end point
  set count_before [llength [$block getInsts]]
  if {[dict size $doomed]} {
    remove_buffers {*}[get_cells [dict keys $doomed]]
  }
  set removed [expr {$count_before - [llength [$block getInsts]]}]
  incr recovered $removed
  estimate_parasitics -placement
  puts [format "setup recovery pass %d: %d delay cells removed, setup wns %.1f ps" $pass $removed \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {!$removed} {
    break
  }
}
set delay_count_left [expr {$delay_count - $recovered}]

estimate_parasitics -placement
free_scan_enable
lappend figures [hold_figures after]
set_case_analysis 0 [get_ports $scan_enable_port]
set channel [open $report_dir/4_hold.hold.rpt w]
puts $channel [join $figures \n]
puts $channel [format "%d delay cells (%s), %d removed again for setup, %d cells added in all, %d endpoints held short by setup" \
  $delay_count $hold_delay_cell $recovered [expr {[llength [$block getInsts]] - $cells_before}] [dict size $limited]]
close $channel
report_stage 4_hold
puts "stage: [expr {[clock seconds] - $stage_start}] s"

write_db $build_dir/4_hold.odb
