==================
Hilltop-TC flow
==================

The block is implemented flat by the project's own scripts: Yosys for
synthesis and OpenROAD for everything after it, one Tcl script per stage, each
of which reads the database of the stage before and saves its own. Make drives
the stages from ``flow/flow.mk``. A stage runs again only when the content of
one of its inputs changes, which ``flow/hash.py`` records in a hash file next to
the stage's output. All settings are in ``flow/config.tcl``, grouped by stage,
and the constraints are in ``constraints/``. Every OpenROAD session runs on 8
threads.

Stages
======

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output in ``build/flow``
     - Work
   * - ``synth``
     - ``flow/synth.tcl``
     - ``1_synth.v``, ``1_synth.area.rpt``
     - elaboration, mapping for delay, cell count and SLVT share
   * - ``scan``
     - ``flow/scan.tcl``
     - ``1_scan.odb``, ``1_scan.v``, ``1_scan.area.rpt``
     - flip-flops swapped for scan flip-flops
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``, ``outline.json``
     - outline, notch, macros, crossbar region, pins, taps
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
     - power grid
   * - ``global-place``
     - ``flow/global_place.tcl``
     - ``4_1_global.odb``
     - timing-driven global placement, scan chains
   * - ``place``
     - ``flow/place.tcl``
     - ``4_place.odb``
     - repair, detailed placement, timing
   * - ``repair``
     - ``flow/repair.tcl``
     - ``4_repair.odb``
     - setup repair on the legal placement, legalization
   * - ``cts``
     - ``flow/cts.tcl``
     - ``4_cts.odb``
     - clock tree, macro clock pins, hold repair
   * - ``stitch``
     - ``flow/stitch.tcl``
     - ``4_stitch.odb``, ``scan_chains.json``
     - scan chains again from the legal positions and the tree's leaves, chain list
   * - ``hold``
     - ``flow/hold.tcl``
     - ``4_hold.odb``, ``4_hold.hold.rpt``
     - delay cells and hold repair after the stitch
   * - ``grt``
     - ``flow/grt.tcl``
     - ``5_1_grt.odb``
     - global routing, congestion report
   * - ``route``
     - ``flow/route.tcl``
     - ``5_2_route.odb``
     - fill, detailed routing, antenna check
   * - ``eco``
     - ``flow/eco.tcl``
     - ``5_3_eco.odb``
     - repair on extracted parasitics and incremental routing
   * - ``final``
     - ``flow/final.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``
     - database, netlist, extraction and timing at both corners
   * - ``gds``
     - ``flow/gds.py``
     - ``6_final.gds``
     - stream with the kit's cell layouts
   * - ``check-floorplan``
     - ``scripts/check_floorplan.py``
     -
     - floorplan and scan targets on ``2_floorplan.odb`` and ``4_place.odb``

Logs are written to ``build/flow/logs`` with the run time of each stage in
``times.txt``, and reports to ``build/flow/reports``. ``make place`` runs every
stage up to placement. CI runs ``make global-place`` and then
``make check-floorplan-global``, which holds the global placement to the same
targets, the legal placement's items aside. Those are the placed notch item,
the placed crossbar item and the halo item, each with a row in
``signoff/pending``. CI lets such an item fail only while every one of its
problem lines is a cell in the notch, a cell from outside the crossbar group in
the crossbar region, or a cell in a macro halo. Any other failed item or line
fails CI. ``python3 scripts/ci.py --floorplan-verdict FILE`` gives the same
verdict on a saved output of the check.

A stage stops with an error, and make with it, when:

- a query in the constraints matches nothing (``read_constraints`` in
  ``flow/common.tcl`` wraps ``get_ports``, ``get_pins``, ``get_cells``,
  ``get_nets``, ``get_clocks`` and ``get_lib_cells`` while the SDC is read);
- ``check_setup`` reports anything, such as an unconstrained endpoint, an
  unclocked register or a loop;
- a macro is unplaced, outside the core, in the notch, off the manufacturing
  grid or over another macro, or ``check_placement`` fails;
- a supply pin is on no supply net, or ``check_power_grid`` finds an
  unconnected shape or instance on ``VDD`` or ``VSS``;
- the SLVT share reaches 35 % of the cells.

Constraints
===========

``constraints/func.sdc`` and ``constraints/shift.sdc`` set the periods and the
value of ``scan_en`` for their mode and read ``constraints/common.sdc``. The
SDC is in ps and fF. Port budgets are set after the clocks, the case analysis,
the loads and the derates, and count from the mean clock arrival at the
registers through ``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``. Before the
clock tree that is the ideal clock edge. After the tree the SDC is read again
with ``::clock_tree_built`` set to 1, which propagates the clocks and puts a
reference pin on every port delay.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ctl_clk``
     - ``scan_en``
   * - ``func``
     - 937.5 ps
     - 5,000 ps
     - 0
   * - ``shift``
     - 10,000 ps
     - 10,000 ps
     - 1

Both clocks have 28 ps of setup and 8 ps of hold uncertainty. Every input is
driven by ``BUFx4_ASAP7_75t_L`` and every port carries 10 fF. The maximum
transition is 60 ps, and 40 ps on clock paths. Cells are derated by 1.12 late
and 0.95 early, nets by 1.05 late and 0.95 early, and the three macro masters,
which have typical views only, by 1.17 late and 0.90 early.

.. list-table:: Port budgets, input and output delay alike
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum
     - Minimum
   * - ``tau_*``
     - ``clk``
     - 420 ps
     - 0
   * - ``flt_*``
     - ``clk``
     - 330 ps
     - 0
   * - ``l2_*``
     - ``clk``
     - 515 ps
     - 0
   * - ``ctl_*`` (clock and reset aside)
     - ``ctl_clk``
     - 2,000 ps
     - 0
   * - ``scan_in[0..14]``, ``scan_out[0..14]``
     - ``clk``
     - 420 ps
     - 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ctl_clk``
     - 420 ps
     - 0

.. list-table:: Exceptions
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_case_analysis`` on ``scan_en``
     - it selects the shift input of every scan flip-flop and holds every
       clock gate open, so each mode fixes it
   * - ``set_max_delay -ignore_clock_latency`` of one clock period from
       ``rst_n`` and ``ctl_rst_n``, with ``set_false_path -hold``
     - both are asynchronous and enter only their two-flop synchronizers. A
       zero input delay on the synchronizer's clock makes the pin a start point
   * - ``set_max_delay -ignore_clock_latency`` of one ``clk`` period between
       ``clk`` and ``ctl_clk`` both ways, with ``set_false_path -hold``
     - every crossing ends on the first stage of a ``tc_sync`` or on a register
       that takes a word held stable by a four-phase handshake. The bound keeps
       each held word ahead of its synchronized request, and the unrelated
       clocks have no hold relation

The bounds keep a setup check on every crossing, so no path is left untimed.

Synthesis
=========

The RTL is read by ``read_slang``, elaborated under ``hilltop_tc`` and
flattened. Each register bit is named after its RTL signal with the suffix
``_reg`` (``splitnets`` and ``rename -wire`` ahead of ``dfflibmap``), so that
equivalence and scan can find it. Flip-flops map to ``DFFHQNx*`` in LVT, since
``DFFHQx4`` has no scan twin. ABC maps for a delay of 937.5 ps with the LVT and
SLVT libraries at SS, and without a driver or load, so that it adds no buffers.
The clock gates come from the RTL as ``ICGx1_ASAP7_75t_R`` through ``tc_icg``.
The cells that the kit bars for routability (``*x1p*``, ``*xp*``) and all RVT
cells are not used.

The gates of ``tc_xbar`` are moved into a module of their own before ABC,
selected by their source file, and come back from the flattening named
``u_xbar.g<n>``. The floorplan fences the crossbar by that prefix.

Scan
====

``flow/scan.tcl`` replaces each ``DFFHQNx<n>`` by the ``SDFHx<n>`` of the same
flavour. Both have only QN, so the function and its polarity are kept. SE is
joined to ``scan_en``. Until the chains are stitched, SI takes the flip-flop's
own QN, which loads that net as the chain will. The floorplan is sized from the
cell area of this netlist.

The chains are first stitched in the placement stage after global placement,
before repair, from the global placement's locations, so that repair and the
tree see nets loaded as the final chains will load them. They are cut loose and
stitched again once the clock tree is built. ``scan_in[15]`` and
``scan_out[15]`` carry the chain of ``ctl_clk`` and the other fifteen chains
carry ``clk``. The flip-flops of a domain are grouped by the leaf clock net that
they hang on, and the groups are cut into bands of nearly equal count by the
height of their centre. A chain runs east through the groups of the lower half
of its band and back west through those of the upper half, so that both of its
ends lie near the scan pins on the west edge. A shift path inside a group has
its clock path in common up to the leaf buffer, so the difference between the
early and late derates falls only on the leaf wire, and hold needs buffers only
where a chain passes from one group to the next. A synchronizer's second stage follows its first stage and shifts
from the first stage's ``QN``, so the first stage drives nothing but the
second, and no chain ends on a first stage. The chains invert at every
flip-flop.

A shift input joins the functional net of the flip-flop before it. Where the
next stage of a chain lies more than 10 um away, and at the end of every
chain, a ``BUFx2`` beside the flip-flop drives the hop, so that the functional
net takes one input pin rather than the hop's wire. On run tf10_f7bfeb3 the
``clk`` reset synchronizer's second stage ended chain 3 and drove
``scan_out[3]`` on the west edge, 32.8 fF at 425 ps of slew, and the failing
setup endpoints rose from 2,152 after the tree to 3,045 after the stitch. The
same tree stitched with these buffers (run st11, 2,068 buffers) started the
hold stage at -432.1 ps where tf10 started at -607.3 ps, and after its setup
repair at -216.4 ps and -94.9 ns where tf10 stood at -362.5 ps and -239.2 ns.
The buffers are legalized incrementally, within 30 by 15 um and then within
120 by 60 um (on st11 the first failed and the second added no HPWL).

Floorplan
=========

Outline
-------

The outline follows from the cell area of the first scanned netlist. The core
is inset from the die by 2.16 um on every edge of the L, and its area
(aspect x H - 2m)(H - 2m) - notch, with a 0.40 by 0.45 notch and the margin m,
is solved for the height H at a utilization of 48 %. The height is rounded to
0.54 um (two rows) and the widths to 0.432 um.

``initialize_floorplan`` accepts the L as a polygon, but ``pdngen`` then stops
with PDN-0179, so the die is the bounding box. The notch has no rows, a hard
placement blockage over its part of the core, and a routing obstruction on each
routing layer over its part of the die. ``outline.json`` holds the die and
core polygons for the utilization script.

Macros
------

The macros are found by master and by the instance names of the RTL, and
placed by rule from the outline. Each pair stands mirrored, the left macro as
MY and the right as R0, so that both face the channel between them with their
M4 pins. Macros lie on a site boundary in x and on a 2.16 um grid in y, which
puts their pins on M4 tracks.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Channel
   * - data banks
     - a row along the south edge from the southwest corner of the core. Pair
       p holds bank p and bank p + 4, which store the same row r = p of a line,
       so channel p lies over the 128 fill bits of row p. The order from the
       west is 0 4 1 5 2 6 3 7
     - 16 um
   * - crossbar region
     - north of the bank row, with its east edge on the notch's west-facing
       edge and its south edge 2 um above the banks. It is square where the
       slot row still fits above it, and flatter otherwise
     - see below
   * - slot macros 0 to 3 (pixels 0 and 1)
     - a row above the crossbar region, 8 um west of the west-facing edge
     - 10 um
   * - slot macros 4 to 7 (pixels 2 and 3)
     - a row 8 um south of the south-facing edge, east of the bank row
     - 10 um
   * - tag macros
     - port A's pair against the top edge and port B's below it, 20 um from
       the west edge, which is left to the request and control registers
     - 12 um
   * - feedback macros
     - a pair against the top edge east of the tag macros
     - 10 um

The crossbar region is an exclusive fence: the cells named ``u_xbar.*`` are
placed inside it and no other logic is. It is sized to hold those cells at the
placement density of 0.62, and is never smaller than the planned 2,700 um2.
The first synthesized crossbar had 2,183 um2 of cells after scan, which the
global placer inflated by pin density to 2,707 um2, so a region of 2,700 um2
stopped the placer (GPL-0301, 100.3 %). With the netlist of the measured run
below, the region is 2,173 / 0.62 = 3,505 um2 (59.2 um square). Repair buffers that land in the
region during placement join its group, so they stay inside it. The repair stage releases the fence,
and from then on any cell may be placed in the region. Every macro has a 2 um halo, realized
by cutting the rows around it. The 8 um gap to each notch edge leaves room for
the return registers next to the filter pins.

Measured run
------------

The outline below follows from the scanned netlist of 110,710 cells (25,435
scan flip-flops, 249 clock gates), with 18,305 um2 of cells and 15,021 um2 of
macros.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - die (bounding box)
     - 374.98 x 234.36 um
   * - notch
     - 149.90 x 105.30 um
   * - core of the L
     - 69,481 um2
   * - utilization at the floorplan
     - 48.0 % (cells and macros), 48.4 % with taps
   * - bank row
     - 4 x (16.72 + 16 + 16.72) um from x = 2.16 um
   * - crossbar region
     - 59.2 x 59.2 um

Pins
----

Each interface's pins are spread evenly over a stretch of edge, alternating
between two layers, each centred on a track, 0.5 um long. Vertical edges use
M4 and M6, horizontal edges M5 and M7.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Stretch
   * - ``rst_n``, ``scan_*``
     - west
     - from the top of the bank row to the bend
   * - ``clk``
     - west
     - at the height of the bend
   * - ``tau_*``, then ``ctl_*``
     - west
     - from the bend to the top, shared by pin count
   * - ``flt_`` handshake and quad fields, ``flt_data[255:0]``
     - west-facing edge of the notch
     - its whole length
   * - ``flt_data[511:256]``
     - south-facing edge of the notch
     - its whole length
   * - ``l2_fill_data`` row r, and the fill handshake with row 0
     - south
     - the mouth of bank channel r
   * - ``l2_rd_*``, then ``l2_wb_valid``, ``l2_wb_ready``, ``l2_wb_addr``,
       ``l2_wb_data`` and ``l2_wb_mask``
     - south
     - from the east end of the bank row at 0.40 um per pin

The read and write-back pins are packed at the south edge's planned pitch
next to the banks rather than spread to the east corner. Spread, they put
``l2_wb_valid`` 400 um of wire from the feedback unit, which stays near its
macros in the upper west part, and that output missed by 230 ps in run r12.

Taps go in every 25 um of each row, with end caps, after the macros.
Signals route on M1 to M7, and ``set_routing_layers`` gives M2 to M7 to the
global router, M1 being reached only within pin access.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - rails on every row
     - 0.018 um
     - 0.54 um
   * - M5
     - straps over logic and macros
     - 0.12 um
     - 5.4 um
   * - M6
     - straps
     - 0.288 um
     - 5.4 um
   * - M7
     - straps
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - straps, block pins on M9
     - 1.6 um
     - 21.6 um

The M5 strap pitch lies below the width of the narrowest macro (8.36 um), so
at least one strap of each supply crosses every macro, and the macro grid
places vias from those straps to each macro's M4 supply pins. A macro grid of
its own on M5 and M6 left the narrow slot macros without an M7 strap of each
supply, and ``check_power_grid`` found them unconnected. The connections
M6 to M7 and M8 to M9 use a cut pitch of 0.078 um and 0.114 um, which the
kit's rules need. M8 and M9 get resistances of 8.4e-3 and 8.9e-3 ohm per
square with ``set_layer_rc``, since the kit leaves them without. ``pdngen``
keeps out of the notch's routing obstructions.

Placement
=========

Global placement is timing driven at a target density of 0.62, with the nets
reweighted once, at an overflow of 0.35. Each reweighting buffers a copy of the
netlist for its timing (about 75,000 buffers and 5 minutes on the first
netlist), and the placer keeps none of it, so that the scan chains are
stitched on the synthesized netlist and the nets are buffered once, by
``repair_design``. The placer's inflation of cells by their pin count is off:
it raised the crossbar's cells from 62 % to 77 % of the fence, and the placer
then diverged at an overflow of about 0.23 (GPL-0324), with or without timing,
and with a fence of 4,400 um2. Without the inflation, the timing-driven
placement converged to an overflow of 0.10 in 432 iterations. The placer
also counts every placement blockage as fixed area inside a fence region, so
the crossbar fence would read over full. The notch's blockage is therefore lifted
for global placement, where the missing rows keep cells out of the notch, and
put back for the detailed placement. The database after global placement and
stitching is kept as ``4_1_global.odb``, and one that fails detailed placement
as ``4_place.failed.odb``. ``repair_design`` runs with 10 % margins
on slew and load. ``scan_en`` is constant in both modes and the timer skips the
nets of constants, so its case analysis is lifted while ``repair_design``
buffers its net. Eight steps come before it. The second stage of the ``clk``
reset synchronizer and the seven unit reset registers that it feeds move to
the mean position of their loads, since global placement leaves the second
stage beside its first stage at the ``rst_n`` pin and a reset tree would
otherwise grow from the die's edge. The step stops unless it finds all eight. The gate of ``l2_wb_valid`` and
the three port registers of the feedback unit behind it move to the pin, so
that the wire from the feedback unit in the upper west part lies on the
registers' inputs rather than within the output's budget. The step stops if a
register of that cone drives anything but the cone and its scan successor.
Every net with more than eight macro inputs, clocks and tie cells aside, gets
a BUFx16f for each group of up to eight neighbouring pins of one macro. A
macro input weighs 5 fF, so the repair otherwise isolated one pin at each
junction along the macro's pin edge, and the 32 write-mask pins of a slot
lane became a chain of 30 buffers (870 ps in run r12, run record *Slot write
masks and the write-back port*). Every macro output whose farthest load is
100 um or more away gets a BUFx16f at its pin. The repair leaves nets driven by
a macro alone, and each data bank's read word otherwise reached its 15 loads in
the crossbar over 230 to 320 um of bare wire, which took 1,238 ps after
routing in run r12. The tag macros' outputs reach less far, with two or three
loads, and keep the macro's own drive. Each constant pin then gets a tie cell of its own
(``repair_tie_fanout``), since synthesis maps every constant to one tie cell and the timer leaves
constant nets alone, so the two tie cells otherwise drove 170 pins at about 1 ns of slew. Every input port then drives one
``BUFx2`` and every output port is driven by one (``buffer_ports``), so that no
port meets the logic directly, and the repair spaces the wire between a port
buffer and the logic. Inserted after the repair, as before run fl10, the output
buffers of ``l2_wb_data`` stood at their pins at the end of up to 300 um of bare
wire (308 ps on run lg10a). A fanout limit of 32, the flow's own
and not a sign-off constraint, makes the repair build a tree for each wide net
instead of a chain along its Steiner tree. A BUFx4 is put at the output of every
driver whose slew is over the margined limit and whose farthest load is 20 um
or more away, and at every flip-flop output over that limit whatever the
reach. The repair spaces the repeaters of a net by the drive resistance
of the net's driver, and the scan flip-flops cannot be sized, so without that
buffer a net of an SDFHx1 was cut about every 8 um (run records *Placement of
the RTL with 48 slots* and *Placement repair and the buffer chains*). The
flip-flops' pin load does the same on short nets, where a flip-flop with 29
loads within 13 um became a chain of 22 BUFx2 (run record *Buffer chains at
the flip-flops and the data banks' read words*).
Detailed placement may move a cell up to 120 um by 60 um,
since buffers on wires that cross the notch start up to half the notch away
from a row.

The repair buffers whose centre lies in the crossbar region join its fence
before detailed placement. Left outside the group, they were pushed to the
region's edges, and the overflow of global routing grew from 13,784 on the
repaired placement to at least 89,391 on the legal one. Joined, they fill the
region to about 85 %, and legalization lengthens the wires by a fifth there.
``improve_placement`` then shortens them again, with the cells of every path
within 100 ps of the worst slack held in place, since it weighs wire length
only. It moves a few cells across the region's edge, so a second detailed
placement follows (run record *Congestion at the placement stage*).

On the netlist of the measured run, global placement with stitching took
8 min 51 s and reached an overflow of 0.10. ``repair_design`` then inserted
98,370 buffers in 16,760 nets and resized 9,745 cells, and detailed
placement, which took most of the 62 minutes of that stage, placed every
cell within 52 um of its global position. Every floorplan check item passed on
the result.

.. list-table:: After detailed placement, SS with the derates of the grade
   :header-rows: 1

   * - Figure
     - Value
   * - cells (taps aside)
     - 209,064
   * - cell area
     - 26,453 um2
   * - utilization over the L
     - 59.7 %
   * - SLVT share
     - 6.6 %
   * - worst setup slack
     - -6,231 ps, ``u_tag.head_reg`` to ``u_tag.pending_write[0].stored_word[52]_reg``
   * - worst crossing
     - -665 ps against the 937.5 ps bound,
       ``u_ctl.u_port.count_index[2]_reg`` to
       ``u_ctl.u_counters.count_snapshot[31]_reg``
   * - total negative slack
     - -24,158 ns

Timing is reported at SS with the derates of the grade in
``4_place.timing.rpt``: worst slack, total negative slack, the twenty worst
endpoints with their start points, the worst path, and slew, load and fanout
violators. ``4_place.rpt`` gives the cell count, the cell area, the
utilization over the L and the SLVT share.

Floorplan check
===============

``scripts/check_floorplan.py`` runs in ``openroad -python`` on
``2_floorplan.odb`` and ``4_place.odb`` and reads the settings from
``flow/config.tcl``. Each failed item is followed by all of its problems, one
to a line. It ends with a line of passed and failed items and exits with 1 on
any failure or when it cannot run.

.. list-table::
   :header-rows: 1

   * - Item
     - Held to
   * - flow settings
     - 48 %, aspect 1.6, notch 0.40 by 0.45, 16 um bank channels, a crossbar
       region of at least 2,700 um2, signals up to M7, supply pins on M9, at
       most 8 threads
   * - outline
     - aspect and notch shares within 0.01, notch at the northeast corner
   * - utilization at the floorplan
     - cells, taps and macros over the core of the L within 1 point of 48 %
   * - notch
     - no cell or row in it, a hard blockage and an obstruction on every
       routing layer over it, at the floorplan and after placement
   * - crossbar region
     - exclusive, at the bend, at least 2,700 um2 and no larger than its cells
       need at the placement density, holding every ``u_xbar.*`` cell and no
       cell or macro outside its group
   * - macro halos
     - no cell within 2 um of a macro after placement
   * - macros
     - count per group, fixed, in the core of the L, on the manufacturing grid
       with pins on tracks, no overlap, each group's order, orientation,
       channel and position
   * - pins
     - every port's edge and layer by interface, the pixel-pair split of
       ``flt_data``, each fill row under its channel, ``clk`` at the bend
   * - routing layers
     - the block's top routing layer is M7, no signal wire above it, supply
       pins on M9 only
   * - scan
     - every flip-flop a scan flip-flop with SE on ``scan_en``, then each chain
       from ``scan_in[i]`` to ``scan_out[i]`` in one clock domain, every
       flip-flop on exactly one chain, no chain ending on a synchronizer's
       first stage

Setup repair
============

``flow/repair.tcl`` first releases the crossbar fence. Kept, it was about 70 %
full after placement, and a single crossbar cell that found no site within
30 by 15 um made the legalizer pack the whole fence again (DPL-0017). On run
r17_e78e02b that took 1,172 s and 39 ps of the repaired slack. The crossbar's
cells stay where placement left them. The stage then repairs setup on the legal placement at SS
with ideal clocks and estimated wires, in rounds. Each round runs ``repair_timing`` to the worst
slack of each path group without a total negative slack target, then a second ``repair_timing``
over every failing endpoint that may only swap cells to SLVT, and legalizes the new and resized
cells. A single ``repair_timing`` stops where it finds no further move, and the next round, from
the legal positions, finds more. On the placement of run lg10a the worst slack went from -139.1 ps
after the first round to -65.9 ps after the fourth. Rounds go on while a round gains at least
5 ps, up to six. The repair keeps the placement stage's repeaters: on run fl10 it had removed those
of two nets of the worst path, which left 170 and 200 um of bare wire that no later round mended
(run record *Placed paths: fence release, T3 bank addresses and repair rounds*). The settings are ``place_setup_margin``, ``place_repair_tns``,
``place_repair_passes``, ``place_repair_rounds`` and ``place_repair_gain`` in ``flow/backend.tcl``.

Stitching after placement
=========================

``flow/stitch.tcl`` cuts every shift input loose, removes the buffers that
repair had put on the old chain nets and then drive nothing, and stitches the
chains again from the legal positions, by the same bands as in global
placement. A synchronizer's second stage now shifts from its first stage's
``QN``, and the check that the two stages belong together follows up to 32
cells, since repair can put a string of wire buffers between them. The stage
writes ``scan_chains.json`` for the shift simulation.

The buffers that the repair stage put at the scan outputs drive nothing once
the ports move to the new chain ends, and are removed with the rest, so the
scan ports stay without port buffers. A net can keep the name of a port that
was moved off it, and written as Verilog it would then be one net with that
port. The stage renames every such net to ``port_free_`` and the port's name.

Stitching adds no cell, so the placement stays legal and the stage runs no
repair (``stitch_repair``). With repair, the first run found 18,143 slew
misses, about as many as the placement stage had met, and inserted 39,361
buffers in 17,828 nets. Legalizing them had not ended after 58 minutes.

Clock tree
==========

The macro clock pins are taken off their nets before the tree is built, since
the builder would otherwise give the macros a tree of their own. Each clock
gate moves to the centre of its registers and takes the ``ICGx3`` size, because
an ``ICGx1`` drove the root buffer of its gated tree at up to 100 ps of slew at
the slow corner. A gate that the move takes more than 40 um from the driver of
its enable gets a chain of ``BUFx4`` buffers on its enable pin alone, the first
beside the driver and the others evenly along the way: on run frz11 an ``INVx1``
drove a moved gate's enable 124.4 um away, at 728 ps of slew after routing, and
nothing later in the flow buffers that net (run record *Fourth full pass*). Each
new buffer is found as the driver of its load's net, since ``insert_buffer``
appends a number to the name it is given; the stage stops if a buffer was not
put in. On frz11's repair database the chains took 194 buffers on 69 enables
(run ck14a; run ena12, before that lookup, kept only one buffer an enable, run
record *Enable chains*). The tree is
built from ``BUFx12`` under a ``BUFx24`` root,
with sink clustering, the gates clustered within 30 um, no dummy loads (the
kit's ``CKINVDC`` has no layout), and the clock wires estimated on M5.

The builder balances the gates' tree against the register tree by their mean
arrivals, with a chain of ``BUFx24`` ahead of the register tree. That chain is
removed, and the clock nets are then repeated so that no wire runs more than
40 um (``repair_clock_nets``). After the SDC is read again with
``::clock_tree_built`` set to 1, registers that the tree clocks early get
``BUFx12`` delay buffers until they come within one buffer delay (27 ps) of the
98th percentile of the register arrivals at the slow corner. Each tree pin takes
the delay that every register below it still needs, so a shared delay is
inserted once, as high in the tree as it serves. Three such passes are run.

Each macro clock pin then gets a ``BUFx12`` of its own, placed at the pin and
driven from the parent net of the nearest ungated leaf buffer, since a macro
clock pin loads 25 fF.

The tree is legalized once, after the trim, within 30 by 15 um, and within
120 by 60 um where that fails. ``improve_placement`` then takes back most of the
wire length that the legalization added, with every cell on a clock net held so
that the trimmed arrivals stay, and every enable buffer held as well (on run
ck14b, without that, the last buffers of one chain ended 24 and 15 um back toward
the driver, run record *Enable chains*), and a last legalization within 30 by 15 um
follows (run record *Legalization of the clock tree*). A gate that the move put
on a bank macro is taken to the next free row by the legalization, up to 39 um
from its tree's root buffer, so each root that is its gate's only load and
stands over 10 um away then moves beside the gate and is legalized alone, with
every other cell held (run ck14b: two roots).

The stage writes ``4_cts.clock.rpt`` (``flow/clock_figures.tcl``): the
register arrivals of ``clk`` at the slow corner, their mean, the registers on
port paths against that mean, the worst clock pin slew and the clock nets with
loads over 40 ps, and the clock path to the earliest and the latest register.

Setup is not repaired (``repair_setup``) while the RTL misses the period by
several nanoseconds. Hold repair (``repair_hold``) stays off in the stage. On
the trimmed tree about 16,000 endpoints miss hold with ``scan_en`` free, most of
them shift inputs, which is more than ``repair_timing`` can mend within the
stage's time (run record Clock tree and hold repair).
Hold is mended after the stitch instead (Hold repair).

Hold repair
===========

``flow/hold.tcl`` reads the stitched database and first mends setup with the
built tree, in func mode. ``repair_timing -setup`` works on the worst endpoint
for 250 passes without its last-gasp phase. On run r12's tree this took setup
from -598.8 to -356.7 ps. A ``repair_design`` ahead of it, for the nets that the
tree stage lengthened, added 13,279 buffers that the legalization could not
place near their nets, and was taken out (run record Third full pass to GDS).
The placement stage's
flavour swap over every failing endpoint is not repeated here, because with
propagated clocks it had not ended after 35 minutes.

The stage then mends hold at both corners with ``scan_en`` free. The shift paths are timed in func mode as well, because
the SI hold check of ``SDFHx*`` carries no condition. The stage works in rounds.
Each round finds the endpoints under the hold target of 15 ps at each corner,
and every such endpoint pin is moved behind ``HB4xp67`` delay cells on its own
net. The count is the larger of the two corners' needs at an early delay of
50 ps a cell at the slow corner and 28 ps at the fast one. It is capped by the
endpoint's setup slack at the slow corner less 10 ps, at a late delay of 100 ps
a cell. Loads of one net that need delay share a tapped line, each load taking
its tap after as many cells as it needs. The cells are placed at the pin of the
load that first takes them. Three rounds are run, and the block is timed again
after each.

The kit bars the ``xp`` cells from mapping and repair, so the stage places the
hold cells by name. One ``HB4xp67`` gives about twice the delay of a ``BUFx2``
for 40% more area.

What the rounds leave is given to ``repair_timing -hold`` in func mode with the
hold margin of 15 ps, the setup margin of 10 ps and two passes, without
``-allow_setup_violations``. The new cells are then legalized incrementally
within 30 by 15 um, within 120 by 60 um where that fails, and by a full
legalization last. After each legalization every cell is turned to its row's
orientation, since ``check_placement`` does not look at orientation: on run
r13_764711e a hold buffer kept the orientation of its old row after a failed
incremental legalization, its supply pins met the other rail, and the supply
check stopped the stage (PSM-0069).

The legalization moves many delay cells away from their pins: on run
tf10_f7bfeb3 1,264 of 10,711 ended more than 20 um from their load, and the
worst setup path after the stage, to a data bank's write pin, ran through two
of them for 448 ps where the cap had allowed 100 ps a cell. After the
legalization each failing setup endpoint at the slow corner loses those delay
cells of its worst path that are slower than the 100 ps of the cap, the
slowest first, until the delay taken off covers its miss plus the setup margin.
This runs twice, and the hold misses that it reopens are counted in the
figures at the end of the stage. Probed on tf10's stage result, it took off
1,668 cells and took setup from -376.5 ps and -410.3 ns to -363.1 ps and
-293.2 ns at the slow corner (the clock gate enables now lead), and reopened
hold from 93 and 224 endpoints to 709 and 1,599, worst -80.3 and -56.0 ps.
``4_hold.hold.rpt`` lists the hold endpoints and the worst
hold slack at each corner and the setup slack before the stage, after each
round and at the end, and the cells added.

``repair_timing -hold`` alone does not suit the stitched block. It times the
block again after every buffer it inserts, and one pass over the 8,000 to 9,000
endpoints under the margin takes 15 to 25 minutes. It also cannot delay a shift
input that a scan port drives directly, so the worst endpoint stays where it is.
Its figures are in the run record Hold repair after the stitch.

On run r8_e48f012 the stage took 956 s on 4 threads and added 8,687 delay cells
and 3,469 repair buffers. Hold misses fell from 5,167 to 596 at the slow corner
and from 6,326 to 844 at the fast one, the worst from -166.8 to -58.9 ps, and
the worst setup slack stayed at -719.9 ps (run record Hold repair after the
stitch).

The endpoints that the stage leaves are write data pins of the macros, whose
hold and setup both come within the slack that the macro clock skew leaves. Delay
on the data path cannot mend them, and they wait for the macro clock pins to be
clocked earlier.

Routing
=======

Global routing runs on M2 to M7 with a layer adjustment of 0.25, the clock nets
above the leaves on M5 to M7, and continues with the overflow that remains
after five congestion iterations, each of which took over four minutes on the
first tree.

The clock nets above the leaves are routed first, alone and on M6 and M7, so
that the trunk runs along the bend on M6 and the branches on M7
(``flow/clock_route.tcl``). Each gcell edge that a clock route uses then loses
one track to a temporary obstruction while the signals are routed, and both
route sets are read back into the router. Routed together with the signals,
the first tree levels were ripped up round the crossbar's overflow and came
out up to three times their span, which moved the port registers out of their
band (run record Clock nets routed ahead of the signals).
The global routes are saved in ``5_1_grt.odb``, from which the detailed
routing stage starts. Filler and decap cells go in before detailed routing, in
each flavour that the placement holds (LVT, SLVT, and RVT beside the clock
gates), since the filler of one flavour cannot close a gap beside another
(DPL-0050). Detailed routing runs on the layers of ``set_routing_layers``, M2
to M7, on the flow's thread count. It runs three iterations
(``detail_iterations`` 2 in ``flow/route.tcl``; the count starts at 0): the
first routes every net once, and the next two rip up and route again round each
of its markers. After each iteration the router writes its database
(``drt_iterN.odb``) and, from the second on, its report into
``build/flow/route_iterations``, so that a stopped route can still be judged.
The report holds at most 10,000 markers of each kind. Repair on the global
routes is set by ``route_repair``. The ECO stage's own routing keeps
``route_iterations`` of ``flow/backend.tcl``.
M8 and M9 carry only the power grid.

The ECO stage repairs hold on extracted parasitics, takes the wires off every
net of a changed cell and routes those again. While ``eco_repair`` is 0 it
passes the routed database on unchanged.

Final database and GDS
======================

``flow/final.tcl`` writes the database, the DEF and the netlist without fill
and taps ahead of extraction, which drops the router's patches, then extracts
with the kit's rules and reads the SPEF at both corners for its reports.
``flow/gds.py`` streams the DEF with the layer map of the platform's
``asap7.lyt``, names every LEF by its absolute path, since the technology file
counts them from the DEF's folder, and replaces each cell abstract by the kit's
layout. The fake SRAMs have no layout and stay empty cells
(``GDS_ALLOW_EMPTY``). A stream of the power grid database gave a die of
380.16 by 237.6 um, equal to the DEF's.

Metal spacing on the whole die
------------------------------

The kit's design rules set a minimum spacing between any two edges of a metal
layer: 18 nm on M1 to M3, 24 nm on M4 and M5, 32 nm on M6 and M7 and 40 nm on
M8 and M9, with larger values where edges are short. The sign-off's drc check
runs the flow's KLayout deck on a sample of 10 um windows (a fifth of them on
this die). By the deck's rule text, M1.S.1 to M3.S.1 drop every marker that
touches an edge of 36 nm or less, the rules for short edges on M2 and M3
(S.2 to S.5) drop a marker that also touches a long edge, and those on M1 are
among the rules that the sign-off does not judge, since stock blocks break
them. A wire end under 18 nm from the side of another shape on M1 to M3, and
any short-edge gap on M1, is then not shown. ``make spacing``
(``scripts/metal_spacing.py``, part of ``make checks``) reads the whole GDS,
merges each layer and measures every gap under the layer's minimum with the
Euclidean metric of the deck's space checks and no filter on edge length. It
prints the gaps of each layer by size, names the cells and vias of the first
markers, writes every marker to ``build/checks/spacing/markers.txt`` and fails
on any gap, on a missing layer and on a file that it cannot read. It takes
about seven minutes on the full die. ``scripts/router_sample.py`` asks the
detailed router's own checker (``drt::check_drc``) about a sample of those
markers.

Hand-off views
==============

``make views`` writes the views that the GPU top reads, into ``build/views``:

==============================  ===================================================
File                            Content
==============================  ===================================================
``hilltop_tc.lef``              abstract with the pins and one obstruction of the L
                                on each occupied layer
``hilltop_tc_slow.lib``,        timing models at SS and FF
``hilltop_tc_fast.lib``
``hilltop_tc_func_slow.sdc``,   constraints on the ports and clocks, one a mode and
``hilltop_tc_shift_slow.sdc``,  corner
and the two ``_fast``
``hilltop_tc.gds``, ``.v``,     layout, netlist and SS parasitics
``.spef``
==============================  ===================================================

``flow/views.tcl`` runs once a corner, because with both corners loaded the
fast model takes the slow clock-to-output. It reads the func constraints
without the driving cells, which the timing model would otherwise count into
every arc, and measures the mean clock arrival at the registers of each clock
into ``clock_insertion_CORNER.tcl``. ``write_abstract_lef
-bloat_occupied_layers`` covers each occupied layer with one box of the die,
the notch included. The stage cuts the notch out of every obstruction, so the
top can place the texture filter there and route over it, and stops if a pin
or a power wire of the block lies in the notch.

``flow/views_sdc.tcl`` writes the constraints for the top from the mode's SDC
with ideal clocks, so every port budget is given against the clock edge and
none needs a register pin of the block as its reference. The measured
insertion of the corner becomes the clock latency. Shift mode takes the func
figure, since ``scan_en`` only holds the clock gates open and the timer passes
no edge through a gate whose enable is held. The grade's derates are left out,
as they are the block's own sign-off settings.
