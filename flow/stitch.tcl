source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl
set_thread_count $thread_count

read_db $build_dir/4_cts.odb
read_built_timing constraints/func.sdc
set block [ord::get_db_block]

# clock port behind a clock pin, through the tree's buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# whether a net reaches a pin through at most a few gates
# Repair puts buffers on long wires, so a synchronizer's two stages can lie several cells apart.
proc reaches {net target depth} {
  if {$net eq "NULL" || $depth < 0} {
    return 0
  }
  foreach term [$net getITerms] {
    if {$term eq $target} {
      return 1
    }
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [reaches [$output getNet] $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# chains left from placement
# Every shift input is cut loose and every scan output goes back to its tie, so the chains can be
# stitched again from the legal positions. Buffers that repair put on the old chain nets then drive
# nothing and are removed.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    [$inst findITerm SI] disconnect
  }
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]] || [$inst isFixed]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
}
puts "removed $removed buffers of earlier chains"

# a buffer at a flip-flop for a long shift hop and at each scan output
# A shift input joins the functional net of the previous flip-flop's output, and a scan output port
# joins the net of its chain's last flip-flop. On run tf10 the clk reset synchronizer's second stage
# ended chain 3 and drove scan_out[3] on the west edge, 32.8 fF at 425 ps of slew, and the failing
# setup endpoints grew from 2,152 after the tree to 3,045 after the stitch. A hop longer than the
# reach and every scan output take a small buffer beside the flip-flop, so that the functional net
# sees one more input pin and the buffer drives the hop.
set scan_hop_reach 10
set scan_hop_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hop_buffers 0
proc hop_buffer {flop net} {
  set name scan_hop_$::hop_buffers
  set buffer [odb::dbInst_create $::block $::scan_hop_buffer $name]
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $::block scan_hop_net_$::hop_buffers]
  [$buffer findITerm Y] connect $output
  incr ::hop_buffers
  return $output
}

# flip-flops by clock domain
set domains {}
set followers {}
set seconds {}
foreach inst $flops {
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_domains $source]} {
    error "[$inst getName] is clocked from '$source', which has no scan chains"
  }
  dict lappend domains $source $inst
  set name [$inst getName]
  if {[string match *.$synchronizer_first $name]} {
    set second_name [string range $name 0 end-[string length $synchronizer_first]]$synchronizer_second
    set second [$block findInst $second_name]
    if {$second eq "NULL" || ![reaches [[$inst findITerm QN] getNet] [$second findITerm D] 32]} {
      error "no second stage $second_name after $name"
    }
    if {[clock_source [$second findITerm CLK]] ne $source} {
      error "$name and $second_name are on different clocks"
    }
    dict set followers $name $second
    lappend seconds $second_name
  }
}

# stitching by location and leaf
# The chains are stitched once the tree is built, so that each shift path can stay under one leaf
# buffer, where the common clock path removes the derates' difference. Across two leaves that
# difference alone missed hold by up to 100 ps at the slow corner (11,179 shift inputs on run
# r4_df75369, stitched before the tree). Stitched by leaf on the same tree, 6,780 endpoints missed hold
# with scan_en free, against 16,419, for 93,417 um of chain wire against 42,921. The leaf groups of a
# domain are cut into bands by height, one band a chain. A chain runs east along the groups of the
# lower half of its band and back west along the upper half, so both ends lie near the scan pins on
# the west edge. A synchronizer's second stage
# follows its first stage and shifts from it, so the first stage drives nothing but the second stage
# and no chain ends on a first stage.
set chains {}
set scan_report [open $report_dir/4_stitch.scan.rpt w]
dict for {source members} $domains {
  lassign [dict get $scan_domains $source] first_chain last_chain
  set count [expr {$last_chain - $first_chain + 1}]
  set leaves {}
  foreach inst $members {
    if {[$inst getName] ni $seconds} {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  set groups {}
  set total 0
  dict for {leaf cells} $leaves {
    set sum_x 0
    set sum_y 0
    set placed {}
    foreach inst $cells {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend placed [list $inst $x $y]
    }
    set size [llength $cells]
    lappend groups [list $placed [expr {$sum_x / $size}] [expr {$sum_y / $size}] $size]
    incr total $size
  }
  set groups [lsort -integer -index 2 $groups]
  if {[llength $groups] < $count} {
    error "$source has [llength $groups] leaf groups for $count chains"
  }
  set target [expr {double($total) / $count}]
  set bands {}
  set band {}
  set filled 0
  set remaining [llength $groups]
  foreach group $groups {
    lappend band $group
    incr filled [lindex $group 3]
    incr remaining -1
    set open_chains [expr {$count - [llength $bands] - 1}]
    if {$open_chains > 0 && ($filled >= $target * ([llength $bands] + 1) || $remaining == $open_chains)} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band

  for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
    set band [lindex $bands [expr {$chain - $first_chain}]]
    set half [expr {[llength $band] / 2}]
    set order {}
    unset -nocomplain last_x last_y
    foreach {groups_of_half direction} [list [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] -increasing \
      [lsort -integer -decreasing -index 1 [lrange $band $half end]] -decreasing] {
      foreach group $groups_of_half {
        # inside a group, each next flip-flop is the nearest one left
        set left [lsort -integer $direction -index 1 [lindex $group 0]]
        if {[info exists last_x]} {
          set x0 $last_x
          set y0 $last_y
        } else {
          lassign [lindex $left 0] first x0 y0
        }
        while {[llength $left]} {
          set best 0
          set best_distance -1
          set index 0
          foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x0) + abs([lindex $entry 2] - $y0)}]
            if {$best_distance < 0 || $distance < $best_distance} {
              set best $index
              set best_distance $distance
            }
            incr index
          }
          lassign [lindex $left $best] inst x0 y0
          set left [lreplace $left $best $best]
          lappend order $inst
          if {[dict exists $followers [$inst getName]]} {
            lappend order [dict get $followers [$inst getName]]
          }
        }
        set last_x $x0
        set last_y $y0
      }
    }
    if {![llength $order]} {
      error "chain $chain of $source has no flip-flops"
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0.0
    set previous ""
    foreach inst $order {
      if {$previous ne ""} {
        set hop [expr {abs([lindex [$inst getLocation] 0] - [lindex [$previous getLocation] 0]) \
          + abs([lindex [$inst getLocation] 1] - [lindex [$previous getLocation] 1])}]
        set length [expr {$length + $hop}]
        if {$hop > [dbu $scan_hop_reach]} {
          set net [hop_buffer $previous $net]
        }
      }
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      set previous $inst
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie [$output getNet]
    set net [hop_buffer $previous $net]
    $output connect $net
    if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }

    puts $scan_report [format "chain %2d  %-8s %5d flip-flops  %8.1f um between cells" \
      $chain $source [llength $order] [microns $length]]
    lappend chains [list $chain $source [lmap inst $order { $inst getName }]]
  }
}
close $scan_report
puts [exec cat $report_dir/4_stitch.scan.rpt]

# nets that still carry a port's name
# A net can take a port's name while the port hangs on it, and keep the name once the port is moved
# to another chain end. Written as Verilog, the two would be one net, with two drivers and a loop
# through the port (scan_out[3] on the first full pass).
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name "port_free_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    if {![$net rename $name]} {
      error "could not rename net [$bterm getName] to $name"
    }
    incr renamed
  }
}
puts "renamed $renamed nets that carried the name of a port they no longer reach"

# chain list for the shift simulation
# SDFH has only QN, so each stage inverts, and a chain of odd length inverts its pattern
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set entries {}
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry chain source cells
  lappend entries [format "    {\"name\": \"chain%d\", \"clock\": %s, \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"inverted\": %s,\n     \"cells\": \[%s\]}" \
    $chain [quoted $source] $chain $chain [expr {[llength $cells] % 2 ? "true" : "false"}] \
    [join [lmap cell $cells { quoted $cell }] ", "]]
}
set channel [open $build_dir/scan_chains.json w]
puts $channel "{\"scan_enable\": [quoted $scan_enable_port],\n  \"chains\": \[\n[join $entries ",\n"]\n  \]}"
close $channel

# electrical repair and legal placement
# Stitching adds only the hop buffers, which are legalized incrementally, first within the short reach
# and then within the placement stage's.
puts "$hop_buffers buffers on shift hops over $scan_hop_reach um and at the scan outputs"
if {$stitch_repair} {
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  global_connect
  legalize
} elseif {$hop_buffers} {
  global_connect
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
}
check_placement -verbose
check_supplies $report_dir/4_stitch

# hold on the new shift paths
free_scan_enable
estimate_parasitics -placement
puts "hold endpoints failing with scan_en free: [sta::endpoint_violation_count min]"
set_case_analysis 0 [get_ports $scan_enable_port]

write_db $build_dir/4_stitch.odb
