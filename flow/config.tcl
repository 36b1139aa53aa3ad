# kit
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set kit_lib_dir $platform_dir/lib/NLDM
set kit_lef_dir $platform_dir/lef

set build_dir build/flow
set lib_dir $build_dir/lib
# FLOW_THREADS of make holds runs side by side to their share
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}

# design
set top hilltop_tc
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64}
set crossbar_instance u_xbar
set crossbar_source tc_xbar.sv

# liberty at the slow corner
# LVT is the primary flavour and gives the flip-flops. SLVT serves the critical paths. The RVT
# sequential library is read only for the clock gate that the RTL instantiates.
set slow_cell_libs {}
foreach vt {LVT SLVT} {
  foreach path [lsort [glob $kit_lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_2*]] {
    if {[string match *.gz $path]} {
      lappend slow_cell_libs $lib_dir/[file rootname [file tail $path]]
    } else {
      lappend slow_cell_libs $path
    }
  }
}
set flop_lib $kit_lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set gate_lib $kit_lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [lmap master $macro_masters { string cat $kit_lib_dir/$master.lib }]

# lef
set tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L SL R} { string cat $kit_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $kit_lef_dir/$master.lef }]

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the sub-x1 and xp cells are barred by the kit for routability.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_R}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set assign_buffer {BUFx2_ASAP7_75t_L A Y}

# synthesis
set synth_period_ps 937.5
set slvt_share_max 0.35

# scan
set scan_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_domains {clk {0 14} ctl_clk {15 15}}

# floorplan
set utilization 0.48
set aspect_ratio 1.6
set notch_width_share 0.40
set notch_height_share 0.45
set core_margin 2.16
# fixed outline
# The RTL is frozen at commit eec8581. The scanned netlist of the reset rework just before it (commit
# 3ca8ce5, run rst11: 106,304 cells of 16,887.6 um2 and 15,021.2 um2 of macros) at 48% gave a die of
# 367.20 by 229.50 um with a notch of 146.88 by 103.14 um, an L of 69,123.2 um2 and a core of
# 66,564.1 um2 at 47.9%. The height is fixed here; the width and the notch follow from it, the
# aspect ratio and the notch shares. The floorplan stage reports the height that the netlist it reads
# would give beside the fixed one.
set fixed_die_height 229.5
set outline_grid_x 0.432
set outline_grid_y 0.54
set macro_grid_y 2.16
set macro_halo 2.0
set bank_channel 16.0
set slot_channel 10.0
set tag_channel 12.0
set crossbar_area 2700.0
set pin_margin 4.0
set south_pin_pitch 0.40
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set site asap7sc7p5t

# routing
set min_signal_layer M2
set max_signal_layer M7

# placement
set place_density 0.62
# The crossbar region is sized for its synthesized cells at this fill. Sized at the placement density,
# it was 86% full once repair's buffers had joined it, and the tree's cells then found no room in it
# (DPL-0017, run r4_df75369).
set crossbar_fill 0.45
# each timing-driven iteration buffers a copy of the netlist (about 75,000 buffers, 5 minutes), so
# there is one
set timing_overflows {35}
set slew_margin 10
# an SDFHx1 at the slew limit drives 3.4 fF, which is under 20 um of wire
set drive_buffer BUFx4_ASAP7_75t_L
set drive_buffer_reach 20
set max_fanout 32
set cap_margin 10
set max_displacement {120 60}
# eight macro pins of 5 fF behind a BUFx16f slew about 45 ps at the slow corner
set macro_pin_group 8
set macro_pin_buffer BUFx16f_ASAP7_75t_L

# power grid
set supply_pin_layer M9
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
