source flow/config.tcl
source flow/common.tcl
source flow/backend.tcl
set_thread_count $thread_count

# one session a corner, because with both corners loaded the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/6_final.odb"}]
file mkdir $view_dir

read_db $view_db
set block [ord::get_db_block]
read_corner_libraries $corner
set_wire_model

# the timing model would count the driving cell of the clock port into every arc, so the views are
# written from the constraints without it
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
if {[info exists ::env(VIEW_SPEF)]} {
  if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  }
} else {
  read_spef $build_dir/6_final.spef
}

# clock insertion for the hand-off constraints
# Shift mode takes the func figure: scan_en only holds the clock gates open, and with it held by case
# analysis the timer passes no edge through them.
set insertion [open $view_dir/clock_insertion_$corner.tcl w]
foreach clock {clk ctl_clk} {
  puts $insertion [format "set insertion(%s) %.1f" $clock [mean_clock_arrival $clock]]
}
close $insertion

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib

# abstract and the notch, once
if {$corner eq "slow"} {
  # notch free of the block's own shapes
  set notch [lmap value [[odb::dbStringProperty_find $block flow_notch] getValue] { microns $value }]
  proc inside_notch {box} {
    lassign $::notch left bottom right top
    expr {[microns [$box xMax]] > $left && [microns [$box yMax]] > $bottom &&
          [microns [$box xMin]] < $right && [microns [$box yMin]] < $top}
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[inside_notch $box]} {
          error "pin [$term getName] lies in the notch"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[inside_notch $box]} {
          error "a special wire of [$net getName] lies in the notch"
        }
      }
    }
  }

  # abstract
  # The abstract covers each occupied layer with one box of the die. Every obstruction loses the notch,
  # so the top can place and route there.
  proc outside_notch {left bottom right top} {
    lassign $::notch notch_left notch_bottom notch_right notch_top
    if {$right <= $notch_left || $top <= $notch_bottom || $left >= $notch_right || $bottom >= $notch_top} {
      return [list [list $left $bottom $right $top]]
    }
    set pieces {}
    if {$bottom < $notch_bottom} {
      lappend pieces [list $left $bottom $right $notch_bottom]
    }
    if {$top > $notch_top} {
      lappend pieces [list $left $notch_top $right $top]
    }
    set low [expr {max($bottom, $notch_bottom)}]
    set high [expr {min($top, $notch_top)}]
    if {$left < $notch_left} {
      lappend pieces [list $left $low $notch_left $high]
    }
    if {$right > $notch_right} {
      lappend pieces [list $notch_right $low $right $high]
    }
    return $pieces
  }

  write_abstract_lef -bloat_occupied_layers $view_dir/$top.bloated.lef
  set source [open $view_dir/$top.bloated.lef]
  set lef [open $view_dir/$top.lef w]
  set in_obstruction 0
  while {[gets $source line] >= 0} {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    } elseif {[string trim $line] eq "END"} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      foreach piece [outside_notch $x1 $y1 $x2 $y2] {
        puts $lef "${indent}RECT [join [lmap value $piece { format %.3f $value }]] ;"
      }
      continue
    }
    if {$in_obstruction && [regexp {RECT|POLYGON} $line]} {
      error "unexpected obstruction shape in the abstract: $line"
    }
    puts $lef $line
  }
  close $source
  close $lef
  file delete $view_dir/$top.bloated.lef
}
