source flow/config.tcl
source flow/common.tcl
set_thread_count $thread_count

read_db $build_dir/3_pdn.odb
read_timing constraints/func.sdc
check_constraints $build_dir/reports/4_1_global.check_setup.rpt
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# global placement
# The placer counts every placement blockage as fixed area inside the crossbar fence, which then
# reads over full, so the notch's blockage is lifted for this step and put back. The notch has no rows,
# which keeps cells out of it meanwhile. The timing-driven iterations buffer a copy of the netlist and
# keep none of it, so the chains are stitched on the synthesized netlist and buffered once by repair.
# The crossbar fence holds its cells at the placement density, and the placer's inflation of cells by
# their pin count filled it past that, so the placer diverged (GPL-0324). The inflation is off.
# Routability-driven placement inflates cells where the global router's estimate overflows. On the
# placement of the RTL with 48 slots it cut the overflow at global routing by a fifth (runs/congestion.rst).
set block [ord::get_db_block]
set notch_blockages {}
foreach blockage [$block getBlockages] {
  set bounds [$blockage getBBox]
  lappend notch_blockages [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  odb::dbBlockage_destroy $blockage
}
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 \
  -timing_driven_net_reweight_overflow $timing_overflows -disable_pin_density_adjust -routability_driven
foreach box $notch_blockages {
  odb::dbBlockage_create $block {*}$box
}

# scan chains by location
# Each clock domain gets its own chains. A chain runs east along the lower half of its band of flops
# and back west along the upper half, so both of its ends lie near the scan pins on the west edge. A
# synchronizer's second stage follows its first stage and shifts from its output, so the first stage
# drives nothing but the second. Shifting from the second stage's D net broke six control-domain chains,
# where that D passes the reset gating.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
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

proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach term [$net getITerms] {
      set load [$term getInst]
      if {[$term isOutputSignal] || $load eq $inst} {
        continue
      }
      if {[[$term getMTerm] getName] eq "D"} {
        return $load
      }
      set output [$load findITerm Y]
      if {$output ne "NULL"} {
        set next [$output getNet]
      }
    }
    set net $next
  }
  error "no second stage after [$inst getName]"
}

set block [ord::get_db_block]
set domains {}
set followers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_domains $source]} {
    error "[$inst getName] is clocked from '$source', which has no scan chains"
  }
  if {[string match *first_stage* [$inst getName]]} {
    dict set followers [$inst getName] [second_stage $inst]
  }
  dict lappend domains $source $inst
}
set second_stages [lmap {first second} $followers { $second getName }]

set scan_report [open $build_dir/reports/4_place.scan.rpt w]
dict for {source flops} $domains {
  lassign [dict get $scan_domains $source] first_chain last_chain
  set chains [expr {$last_chain - $first_chain + 1}]
  set placed {}
  foreach inst $flops {
    if {[$inst getName] ni $second_stages} {
      lassign [$inst getLocation] x y
      lappend placed [list $inst $x $y]
    }
  }
  set placed [lsort -integer -index 2 $placed]
  set size [expr {int(ceil([llength $placed] / double($chains)))}]
  for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
    set band [lrange $placed [expr {($chain - $first_chain) * $size}] [expr {($chain - $first_chain + 1) * $size - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $lower $upper] {
      set inst [lindex $entry 0]
      lappend order $inst
      if {[dict exists $followers [$inst getName]]} {
        lappend order [dict get $followers [$inst getName]]
      }
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      set shift [$inst findITerm SI]
      $shift disconnect
      $shift connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie [$output getNet]
    $output connect $net
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    puts $scan_report [format "chain %2d  %-8s %5d flip-flops" $chain $source [llength $order]]
  }
}
close $scan_report
set chain_count 0
dict for {source range} $scan_domains {
  incr chain_count [expr {[lindex $range 1] - [lindex $range 0] + 1}]
}
odb::dbStringProperty_create $block flow_scan_chains $chain_count

write_db $build_dir/4_1_global.odb
