source flow/config.tcl
source flow/common.tcl
set_thread_count $thread_count

read_db $build_dir/4_1_global.odb
read_timing constraints/func.sdc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# reset registers at the centre of their loads
# Global placement leaves the clk reset synchronizer's second stage beside its first stage at the
# rst_n pin, since it weighs a net of 20,000 pins next to nothing. Repair then grew its tree from the
# die's west edge as chains of up to 26 buffers, and the reset missed by 415 ps (run r11_62d3b7f). Each
# unit's reset register and the second stage that feeds them go to the mean position of their loads,
# so each tree starts in the middle of what it resets.
set centred_patterns {u_reset_sync.q_reg g_reset*unit_reset_reg}
set centred_registers {}
foreach inst [$block getInsts] {
  foreach pattern $centred_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend centred_registers [$inst getName]
    }
  }
}
if {[llength $centred_registers] != 8} {
  error "[llength $centred_registers] reset registers to centre, against the second stage and seven units"
}
foreach name $centred_registers {
  set register [$block findInst $name]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [[[$register findITerm QN] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  $register setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  puts [format "%s moved to (%.1f, %.1f) um, the mean of %d loads" $name [microns [expr {$sum_x / $count}]] \
    [microns [expr {$sum_y / $count}]] $count]
}

# port copies at their port
# The feedback unit keeps its own copies of the registers behind l2_wb_valid, so that the port is one
# gate away from them. Global placement leaves them by the feedback macros in the upper west part,
# 300 um of wire from the pin on the south edge, which missed by 156 ps with the pins next to the banks
# (run fp6_a). The gate and its registers go to the pin, and the wire moves to their inputs, which had
# 620 ps of slack. Every register of the cone must drive nothing but the cone and its scan successor.
# The reset synchronizer's second stage, which holds the port at 0 in reset, stays centred.
set port_cones {l2_wb_valid}
foreach port_name $port_cones {
  set bterm [$block findBTerm $port_name]
  set cone [dict create]
  set registers {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [dict exists $cone [$inst getName]]} {
        continue
      }
      if {[lsearch -exact $centred_registers [$inst getName]] >= 0} {
        continue
      }
      dict set cone [$inst getName] $inst
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  foreach register $registers {
    foreach load [[[$register findITerm QN] getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI" && ![dict exists $cone [[$load getInst] getName]]} {
        error "[$register getName] behind $port_name also drives [[$load getInst] getName]"
      }
    }
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [dbu [expr {$core_margin + 1.0}]]
  dict for {name inst} $cone {
    $inst setLocation $x $y
  }
  puts "$port_name: [dict size $cone] cells with [llength $registers] registers moved to its pin"
}

# buffers at the macro pins of wide nets
# A macro input weighs 5 fF, so repair isolates one macro pin at each junction of a net that runs along
# a macro's pin edge. The write mask of a slot macro (32 pins on one net) became a chain of 30
# buffers in series, 870 ps (run r12). Each group of neighbouring pins on one macro gets its own
# strong buffer first, which leaves repair a short net to the buffers' inputs.
set macro_loads [dict create]
foreach master $macro_masters {
  foreach cell [get_cells -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && ![string match *clk [get_property $pin lib_pin_name]]} {
        dict lappend macro_loads [get_full_name $net] $pin
      }
    }
  }
}
set macro_nets 0
set grouped 0
dict for {net_name pins} $macro_loads {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $pins] <= $macro_pin_group || ![llength $driver] ||
      [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  incr macro_nets
  set places {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend places [list $pin [get_full_name [get_cells -of_objects $pin]] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set places [lsort -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $places]]]
  set groups {}
  set group {}
  foreach place $places {
    if {[llength $group] == $macro_pin_group || ([llength $group] && [lindex $group end 1] ne [lindex $place 1])} {
      lappend groups $group
      set group {}
    }
    lappend group $place
  }
  lappend groups $group
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    set loads {}
    foreach place $group {
      lassign $place pin cell x y
      incr sum_x $x
      incr sum_y $y
      lappend loads $pin
    }
    set count [llength $group]
    insert_buffer -buffer_cell $macro_pin_buffer -net $net -load_pins $loads -buffer_name macro_pin \
      -net_name macro_pin_net -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
    incr grouped
  }
}
puts "$macro_nets nets to macro pins buffered in $grouped groups"

# buffers at the macro outputs of long nets
# Repair leaves nets driven by a macro alone. Each data bank's read word runs 230 to 320 um to 15
# loads in the crossbar, 76 fF on the bare macro pin, and its wire took 516 ps at placement and
# 1,238 ps after routing (runs r14 and r12). A strong buffer at each output that reaches 100 um or
# more takes the wire, which repair then spaces like any other net. The tag macros' outputs reach
# under 100 um with two or three loads each and keep the macro's own drive.
set macro_output_reach [dbu 100]
set macro_outputs 0
foreach master $macro_masters {
  foreach cell [get_cells -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
      set reach 0
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lassign [[$load getInst] getLocation] x y
          set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
        }
      }
      if {$reach >= $macro_output_reach} {
        insert_buffer -buffer_cell $macro_pin_buffer -net [get_nets -of_objects $pin] -buffer_name macro_out \
          -net_name macro_out_net -location [list [microns $x0] [microns $y0]]
        incr macro_outputs
      }
    }
  }
}
puts "$macro_outputs macro outputs buffered"

# a tie cell for each constant pin
# Synthesis maps every constant to one tie cell, and the timer does not time constant nets, so
# repair left the two tie cells driving 128 and 42 pins, tag macro write data among them, at about
# 1 ns of slew. On the repaired database of run tf10 this step and a legalization took the pins over
# the transition limit from 4,023 to 3,855 and left the worst slack at -38.2 ps.
repair_tie_fanout -separation 1.0 [join [lrange $tie_low 0 1] /]
repair_tie_fanout -separation 1.0 [join [lrange $tie_high 0 1] /]

# port buffers
# Each input port drives one buffer and each output port is driven by one, so that a port's load and
# drive do not hang on the logic inside (the electrical check found 341 ports meeting logic directly on
# the first full pass). Clock ports and inputs held by case analysis are left out by the command. The
# buffers go in ahead of the electrical repair, which then spaces the wire between a port buffer and
# the logic. Inserted after it, the output buffers of l2_wb_data stood at their pins at the end of up
# to 300 um of bare wire, 308 ps on run lg10a.
buffer_ports -inputs -outputs

# electrical repair
estimate_parasitics -placement

# buffers at the weak drivers of long nets and at flops
# Repair spaces every repeater on a net by the drive resistance of the net's own driver, and a driver
# whose slew it cannot fix by sizing also caps the load of every segment. Scan flops are never sized
# (SDF* is dont_use), so their long nets became chains of BUFx2 about 8 um apart. A buffer at such a
# pin gives the repair a driver it can size. Before the clock tree is built the worst slew check is
# on a data pin, so its limit is the data limit.
# Pin load alone does the same to a flop on a short net. A flop with 29 loads within 13 um became a
# chain of 22 BUFx2 with one or two loads each, and the 4,648 flops over the limit on nets under
# 20 um carried 18,172 repair buffers, 2.6 to 12.4 each (run r14). Gates on such nets carried 0.1
# each, as repair sizes them, so every flop over the limit gets its buffer whatever the reach.
set slew_limit [expr {[sta::max_slew_check_limit] * (1 - $slew_margin / 100.0)}]
set reach_limit [dbu $drive_buffer_reach]
set drive_buffers 0
foreach output [get_pins -hierarchical -filter "direction == output"] {
  if {[get_property $output slew_max] <= $slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $output]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match macro_* [[$iterm getInst] getName]]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x0 y0
  set reach 0
  foreach load [$net getITerms] {
    lassign [[$load getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  if {$reach >= $reach_limit || [[[$iterm getInst] getMaster] isSequential]} {
    insert_buffer -buffer_cell $drive_buffer -net [get_nets -of_objects $output] -buffer_name drive \
      -net_name drive_net -location [list [microns $x0] [microns $y0]]
    incr drive_buffers
  }
}
puts "$drive_buffers drive buffers"
estimate_parasitics -placement

# scan_en is constant in both modes, and the timer skips the nets of constants, so its case is lifted
# while slew and load are repaired, to have its net buffered too
unset_case_analysis [get_ports $scan_enable_port]

# Without a fanout limit, repair buffered each wide net along its Steiner tree, which gave chains of
# up to 200 buffers (-5.6 ns from the reset synchronizer). With the limit it builds a tree first.
# The limit is the flow's own and is not part of the sign-off constraints.
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
global_connect

# repair buffers in the crossbar region join its fence
# Left out of the group, the 6,666 buffers that repair puts on the crossbar's own nets were pushed out
# of the region by detailed placement and piled up along its edges (run record Congestion at the
# placement stage). Joined, they fill the region to about 85 %.
set region [$block findRegion crossbar]
set fence [lindex [$region getGroups] 0]
set bounds [lindex [$region getBoundaries] 0]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x > [$bounds xMin] && $x < [$bounds xMax] && $y > [$bounds yMin] && $y < [$bounds yMax]} {
    $fence addInst $inst
  }
}

# legal placement
# Buffers that repair puts on wires across the notch are up to half the notch away from the nearest
# row. A database is kept for diagnosis on failure.
if {[catch {detailed_placement -max_displacement $max_displacement} message]} {
  write_db $build_dir/4_place.failed.odb
  error $message
}
optimize_mirroring

# wire length recovery
# Legalization spreads the repair buffers and lengthens the wires by a fifth, mostly in the full
# crossbar region. improve_placement takes most of that back, by wire length alone, so the cells of
# the paths within 100 ps of the worst slack are held. It also moves a few cells across the edge of
# the crossbar region, which detailed placement then returns.
estimate_parasitics -placement
set critical_band 100
set limit [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] + $critical_band}]
set held {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit] {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
improve_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies $build_dir/reports/4_place

# timing at the slow corner with the derates of the grade
estimate_parasitics -placement
set report $build_dir/reports/4_place.timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# size and flavours
set figures [area_figures]
set macro_area [dict get $figures macro_area]
set cell_area [dict get $figures cell_area]
set report [open $build_dir/reports/4_place.rpt w]
puts $report [format "cells               %d" [dict get $figures cells]]
puts $report [format "cell area           %.1f um2" $cell_area]
puts $report [format "utilization         %.1f%% over the L" [expr {100 * ($cell_area + $macro_area) / [l_area]}]]
puts $report [format "slvt share          %.1f%%" [expr {100.0 * [dict get $figures slvt] / [dict get $figures cells]}]]
puts $report [format "worst setup slack   %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "total negative      %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
puts [exec cat $build_dir/reports/4_place.rpt]
if {[dict get $figures slvt] >= $slvt_share_max * [dict get $figures cells]} {
  error "the SLVT share is over [expr {100 * $slvt_share_max}]%"
}

write_db $build_dir/4_place.odb
