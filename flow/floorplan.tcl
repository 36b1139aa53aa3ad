source flow/config.tcl
source flow/common.tcl
set_thread_count $thread_count

read_db $build_dir/1_scan.odb
read_timing constraints/func.sdc
file mkdir $build_dir/reports
check_constraints $build_dir/reports/2_floorplan.check_setup.rpt

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# outline
# The core of the L holds the scanned cells and the macros at the starting utilization. The core keeps
# a margin m inside every edge of the L, so its area is (aspect H - 2m)(H - 2m) less the notch, which is
# solved here for the height H. Since the RTL freeze the height is fixed in config.tcl at the value
# that this gave for the frozen netlist, and the solved height is only reported beside it.
set figures [area_figures]
set needed [expr {([dict get $figures cell_area] + [dict get $figures macro_area]) / $utilization}]
set cut [expr {$notch_width_share * $notch_height_share * $aspect_ratio}]
set a [expr {$aspect_ratio - $cut}]
set b [expr {-2.0 * $core_margin * ($aspect_ratio + 1.0)}]
set c [expr {4.0 * $core_margin * $core_margin - $needed}]
set solved_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

if {[info exists fixed_die_height]} {
  set height $fixed_die_height
  puts [format "die height %.2f um, fixed (the netlist at %.0f%% would give %.2f um)" $height \
    [expr {100 * $utilization}] $solved_height]
} else {
  set height [expr {round($solved_height / $outline_grid_y) * $outline_grid_y}]
}
set width [expr {round($aspect_ratio * $height / $outline_grid_x) * $outline_grid_x}]
set notch_width [expr {round($notch_width_share * $width / $outline_grid_x) * $outline_grid_x}]
set notch_height [expr {round($notch_height_share * $height / $outline_grid_y) * $outline_grid_y}]
set notch_x [expr {$width - $notch_width}]
set notch_y [expr {$height - $notch_height}]

set margin $core_margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]
set inner_x [expr {$notch_x - $margin}]
set inner_y [expr {$notch_y - $margin}]

# notch
# initialize_floorplan takes the L as a polygon, but pdngen then stops (PDN-0179), so the die is the
# box and the notch is blocked: no rows, a hard placement blockage and routing obstructions on every
# layer.
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMin] < [dbu $inner_y]} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set site_width [$row_site getWidth]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {([dbu $inner_x] - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $site_width
}
odb::dbBlockage_create $block [dbu $inner_x] [dbu $inner_y] [dbu $core_right] [dbu $core_top]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [dbu $notch_x] [dbu $notch_y] [dbu $width] [dbu $height]
  }
}
# outline polygons for the utilization and placement scripts
proc points {coordinates} {
  set pairs {}
  foreach {x y} $coordinates {
    lappend pairs [format {[%.3f, %.3f]} $x $y]
  }
  return "\[[join $pairs {, }]\]"
}
set die_outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core_outline [list $core_left $core_bottom $core_right $core_bottom $core_right $inner_y \
  $inner_x $inner_y $inner_x $core_top $core_left $core_top]
set outline [open $build_dir/outline.json w]
puts $outline "\{\"die\": [points $die_outline], \"core\": [points $core_outline]\}"
close $outline
odb::dbStringProperty_create $block flow_notch \
  "[dbu $notch_x] [dbu $notch_y] [dbu $width] [dbu $height]"
odb::dbStringProperty_create $block flow_core_notch \
  "[dbu $inner_x] [dbu $inner_y] [dbu $core_right] [dbu $core_top]"

# macros by group
set banks {}
set tags {}
set slots {}
set feedback {}
foreach inst [macros] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp {^u_data\.bank\\?\[(\d+)\\?\]\.u_ram\.u_macro$} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeram7_128x64" && [regexp {^u_tag\.port\\?\[(\d)\\?\]\.half\\?\[(\d)\\?\]\.u_ram\.u_macro$} $name -> port half]} {
    dict set tags $port$half $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {^u_slot\.ram\\?\[(\d)\\?\]\.u_ram\.u_macro$} $name -> index]} {
    dict set slots $index $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {^u_feedback\.ram\\?\[(\d)\\?\]\.u_ram\.u_macro$} $name -> index]} {
    dict set feedback $index $inst
  } else {
    error "macro $name ($master) belongs to no group"
  }
}
if {[dict size $banks] != 8 || [dict size $tags] != 4 || [dict size $slots] != 8 || [dict size $feedback] != 2} {
  error "expected 8 banks, 4 tag, 8 slot and 2 feedback macros"
}

# a mirrored pair: the left macro is flipped so that both face the channel between them with their pins.
# Each macro sits on a site boundary in x and on the macro grid in y, which puts its M4 pins on tracks.
proc place_pair {left right x y channel} {
  set site_width [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
  set width [microns [[$left getMaster] getWidth]]
  set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  set y [expr {floor($y / $::macro_grid_y + 1e-6) * $::macro_grid_y}]
  set right_x [expr {ceil(($x + $width + $channel) / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0
  foreach inst [list $left $right] {
    $inst setPlacementStatus LOCKED
  }
  return [expr {$right_x + $width}]
}

proc top_of {inst} {
  return [microns [[$inst getBBox] yMax]]
}

# data banks
# Pair p holds bank p of group 0 and bank p + 4 of group 1, which store the same row of a line, so
# channel p sits over the 128 fill bits of row p.
set x $core_left
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [dict get $banks $pair]
  set channel_x [expr {$x + [microns [[$left getMaster] getWidth]]}]
  set x [place_pair $left [dict get $banks [expr {$pair + 4}]] $x $core_bottom $bank_channel]
  lappend channels [list $channel_x [expr {$channel_x + $bank_channel}]]
}
set bank_end $x
set bank_top [top_of [dict get $banks 0]]
if {$bank_top + $macro_halo > $inner_y} {
  error "the bank row reaches the notch"
}

# crossbar region at the bend, north of the banks and west of the notch
# The region holds the crossbar's cells at a fill of its own and is no smaller than planned. It is
# square where the west slot row still fits above it, and flatter otherwise.
set crossbar_cells {}
set fenced 0.0
foreach inst [$block getInsts] {
  if {[string match $crossbar_instance.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend crossbar_cells $inst
    set master [$inst getMaster]
    set fenced [expr {$fenced + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set region_area [expr {max($crossbar_area, $fenced / $crossbar_fill)}]
set slot_height [microns [[[dict get $slots 0] getMaster] getHeight]]
set crossbar_bottom [expr {$bank_top + $macro_halo}]
set crossbar_height [expr {min(sqrt($region_area), $core_top - $slot_height - 2 * $macro_halo - $crossbar_bottom)}]
set crossbar_top [expr {$crossbar_bottom + $crossbar_height}]
set crossbar_left [expr {$inner_x - $region_area / $crossbar_height}]
set crossbar_box [list [dbu $crossbar_left] [dbu $crossbar_bottom] [dbu $inner_x] [dbu $crossbar_top]]
set region [odb::dbRegion_create $block crossbar]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$crossbar_box
set group [odb::dbGroup_create $region crossbar]
foreach inst $crossbar_cells {
  $group addInst $inst
}
odb::dbStringProperty_create $block flow_crossbar $crossbar_box

# slot macros beside the notch edges
# Macros 0 to 3 (pixels 0 and 1) stand west of the west-facing edge above the crossbar, and macros 4 to 7
# (pixels 2 and 3) south of the south-facing edge east of the banks. A gap to each edge holds the
# return registers next to the filter pins.
set slot_width [microns [[[dict get $slots 0] getMaster] getWidth]]
set slot_row [expr {4 * $slot_width + 2 * $slot_channel}]
set slot_gap [expr {2 * $macro_halo + 4.0}]

set x [expr {$inner_x - $slot_gap - $slot_row}]
set y [expr {$crossbar_top + $macro_halo}]
set x [place_pair [dict get $slots 0] [dict get $slots 1] $x $y $slot_channel]
place_pair [dict get $slots 2] [dict get $slots 3] $x $y $slot_channel
if {$y + $slot_height + $macro_halo > $core_top} {
  error "the west slot row does not fit above the crossbar"
}

set x [expr {max($notch_x + $slot_gap, $bank_end + 2 * $macro_halo)}]
set y [expr {$inner_y - $slot_gap - $slot_height}]
set x [place_pair [dict get $slots 4] [dict get $slots 5] $x $y $slot_channel]
set slot_end [place_pair [dict get $slots 6] [dict get $slots 7] $x $y $slot_channel]
if {$slot_end + $macro_halo > $core_right} {
  error "the south slot row does not fit east of the banks"
}

# tag and feedback macros in the upper west part
# Port A's pair stands above port B's, and the feedback pair east of them, all against the top edge
# with room at the west edge for the request and control registers.
set tag_height [microns [[[dict get $tags 00] getMaster] getHeight]]
set west_strip 20.0
set y [expr {$core_top - $tag_height}]
set x [place_pair [dict get $tags 00] [dict get $tags 01] [expr {$core_left + $west_strip}] $y $tag_channel]
set y [expr {$y - 2 * $macro_halo - $tag_height}]
place_pair [dict get $tags 10] [dict get $tags 11] [expr {$core_left + $west_strip}] $y $tag_channel
set feedback_height [microns [[[dict get $feedback 0] getMaster] getHeight]]
place_pair [dict get $feedback 0] [dict get $feedback 1] [expr {$x + 2 * $macro_halo}] \
  [expr {$core_top - $feedback_height}] $slot_channel

check_macros

# pins
# Each interface's pins are spread evenly over its stretch of edge, alternating between two layers
# and centred on a track. Pins on a vertical edge use the horizontal layers M4 and M6, pins on a
# horizontal edge the vertical layers M5 and M7.
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_pin_row {names side edge start end layers} {
  set block [ord::get_db_block]
  set step [expr {($end - $start) / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    set along [dbu [expr {$start + ($index + 0.5) * $step}]]
    if {$side in {west east}} {
      lassign [$grid getGridPatternY 0] origin count pitch
    } else {
      lassign [$grid getGridPatternX 0] origin count pitch
    }
    set along [expr {$origin + round(double($along - $origin) / $pitch) * $pitch}]
    set half [expr {[$layer getWidth] / 2}]
    set length [dbu 0.5]
    set across [dbu $edge]
    switch $side {
      west { set box [list $across [expr {$along - $half}] [expr {$across + $length}] [expr {$along + $half}]] }
      east { set box [list [expr {$across - $length}] [expr {$along - $half}] $across [expr {$along + $half}]] }
      south { set box [list [expr {$along - $half}] $across [expr {$along + $half}] [expr {$across + $length}]] }
      north { set box [list [expr {$along - $half}] [expr {$across - $length}] [expr {$along + $half}] $across] }
    }
    set bterm [$block findBTerm $name]
    if {[llength [$bterm getBPins]]} {
      error "port $name is placed twice"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}$box
    $pin setPlacementStatus FIRM
    incr index
  }
}

# west edge: scan and resets below the bend, clk at the bend, the texture address unit and the
# control port above it
set west_low [concat [ports rst_n] [ports scan_*]]
place_pin_row $west_low west 0 [expr {$crossbar_bottom + 1.0}] [expr {$notch_y - 1.0}] {M4 M6}
place_pin_row clk west 0 $notch_y [expr {$notch_y + 0.1}] M4
set tau [ports tau_*]
set control [concat [ports ctl_clk] [ports ctl_rst_n] [ports ctl_req] [ports ctl_we] [ports ctl_addr*] \
  [ports ctl_wdata*] [ports ctl_ack] [ports ctl_rdata*]]
set west_span [expr {$core_top - $pin_margin - $notch_y - 1.0}]
set tau_end [expr {$notch_y + 1.0 + $west_span * [llength $tau] / double([llength $tau] + [llength $control])}]
place_pin_row $tau west 0 [expr {$notch_y + 1.0}] $tau_end {M4 M6}
place_pin_row $control west 0 $tau_end [expr {$core_top - $pin_margin}] {M4 M6}

# notch edges: the pixel pairs split, handshake and quad fields at the bend
set pair_bits 256
set flt_low {}
set flt_high {}
foreach name [ports flt_data*] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < $pair_bits} {
    lappend flt_low $name
  } else {
    lappend flt_high $name
  }
}
set flt_control [concat [ports flt_valid] [ports flt_ready] [ports flt_feedback] [ports flt_mask*] [ports flt_tag*]]
place_pin_row [concat $flt_control $flt_low] east $notch_x [expr {$notch_y + $pin_margin}] \
  [expr {$height - $pin_margin}] {M4 M6}
place_pin_row $flt_high north $notch_y [expr {$notch_x + $pin_margin}] [expr {$width - $pin_margin}] {M5 M7}

# south edge: each fill row under its bank channel, reads and write-backs east of the banks
set fill_control [concat [ports l2_fill_valid] [ports l2_fill_ready] [ports l2_fill_id*]]
for {set row 0} {$row < 4} {incr row} {
  set names {}
  foreach name [ports l2_fill_data*] {
    regexp {\[(\d+)\]} $name -> bit
    if {$bit / 128 == $row} {
      lappend names $name
    }
  }
  if {$row == 0} {
    set names [concat $fill_control $names]
  }
  lassign [lindex $channels $row] channel_left channel_right
  place_pin_row $names south 0 $channel_left $channel_right {M5 M7}
}
# The write-back pins sit next to the banks at the south edge's planned pitch, with valid and ready
# first. Spread over the whole stretch, l2_wb_valid ended 400 um from the feedback unit in the upper
# west part and missed by 230 ps (run r12).
set l2_other [concat [ports l2_rd_*] [ports l2_wb_valid] [ports l2_wb_ready] [ports l2_wb_addr*] \
  [ports l2_wb_data*] [ports l2_wb_mask*]]
set l2_start [expr {$bank_end + $pin_margin}]
set l2_end [expr {min($l2_start + [llength $l2_other] * $south_pin_pitch, $width - $pin_margin)}]
place_pin_row $l2_other south 0 $l2_start $l2_end {M5 M7}

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

# taps, with the rows cut around each macro and its halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# routing layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# report
set l_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $inner_x) * ($core_top - $inner_y)}]
set figures [area_figures]
set report [open $build_dir/reports/2_floorplan.rpt w]
puts $report [format "die                 %.2f x %.2f um, notch %.2f x %.2f um" $width $height $notch_width $notch_height]
puts $report [format "core of the L       %.1f um2" $l_area]
puts $report [format "cell area           %.1f um2 in %d cells" [dict get $figures cell_area] [dict get $figures cells]]
puts $report [format "macro area          %.1f um2" [dict get $figures macro_area]]
puts $report [format "utilization         %.1f%%" [expr {100 * ([dict get $figures cell_area] + [dict get $figures macro_area]) / $l_area}]]
puts $report [format "crossbar region     %.1f x %.1f um holding %.1f um2 of cells" [expr {$inner_x - $crossbar_left}] $crossbar_height $fenced]
close $report
puts [exec cat $build_dir/reports/2_floorplan.rpt]

write_db $build_dir/2_floorplan.odb
