Slot write masks and the write-back port
========================================

Two groups of run r12_5e63c70 after setup repair held no logic: the crossbar's write registers to
the slot macros (-247.3 ps at ``wen_in``, -187.3 ps on 16 ``wmask_in`` endpoints) and
``u_feedback.port_offered_reg`` to ``l2_wb_valid`` (-230.4 ps). The runs below start from r12's
scanned netlist (RTL of 5e63c70), so that only the floorplan and placement differ, with global
placement at three threads and the later stages at four. Run fp6_a made its own global placement
from the changed floorplan, which fp6_b shares, whereas r12 reused the global placement of r11.
Slack is at SS after the repair stage with the derates of the grade, from
``scripts/path_groups.tcl`` and ``scripts/path_geometry.tcl`` on ``4_repair.odb``. The macros have
typical views only, so the slot macro figures are estimates.

Slot write masks
----------------

The write register is not far from its macro. ``u_xbar.write[514]_reg`` stands at the crossbar
region's east edge, 47 um of wire from slot macro 1. The delay lies in 30 BUFx3 and BUFx4f in
series, all within 1.5 um of each other in the channel between slot macros 0 and 1, each driving the
next buffer and one macro pin::

  u_xbar.write[514]_reg/QN   216.6 136.1
  _099472_/Y (INVx4)         173.1 167.9
  load_slew24081/Y ... load_slew24051/Y   171.7 to 173.1, 170.9 to 175.0   (30 buffers, 870 ps)
  u_slot.ram[1].u_ram.u_macro/wen_in    slack -247.3 ps

The net is ``u_slot.ram[1].lane_write[0]``, which drives 32 write-mask pins of one macro and the
write-enable gate. A macro input weighs 5 fF. ``repair_design`` walks the net from the loads and,
with the drive resistance of the net's driver, finds the margined slew limit passed at every
junction along the pin edge, so it isolates one pin per junction and the repeaters come out in
series. The lane nets of the other slot macros show the same chains (ten in series at slot macro 6).
The write address (``u_xbar.write[533:528]_reg``), whose nets drive one pin on each of the eight
macros in both rows, was not the problem: on r12 three of its pins sampled at slot macros 0, 4 and 7
had 348.8 ps to 632.4 ps of slack.

Before ``repair_design``, every net with more than eight macro inputs (clocks and tie cells aside)
now gets a BUFx16f for each group of up to eight neighbouring pins of one macro, placed at the
group's centre. The 16 lane nets received 64 buffers. On a trial repair of r12's global placement,
each buffer drove 40.3 fF at a slew of 41.5 ps, and the write-mask pin of slot macro 1 had 480.2 ps
of slack before setup repair.

Write-back port
---------------

The ``l2_rd_`` and ``l2_wb_`` pins were spread over the whole south edge east of the banks, with
``l2_wb_valid`` last, 4 um from the die's east corner. The feedback unit stays by its macros in the
upper west part, so the port's gate drove 396 um of wire from a BUFx24 (487 ps). The floorplan now
packs those pins at 0.40 um from the east end of the bank row, reads first, then ``l2_wb_valid``,
``l2_wb_ready``, address, data and mask, which put ``l2_wb_valid`` at x = 220.6 um (run fp6_a). The
path then started at ``u_feedback.port_held_reg`` and ran 295 um through 16 wire buffers to the pin,
-156.3 ps.

The feedback unit keeps three port copies (``port_held``, ``port_offered``, ``port_ready_seen``)
whose only functional load is the gate of ``l2_wb_valid``. In fp6_a the functional inputs of
``port_held`` and ``port_offered`` had 621.5 ps and 702.5 ps of slack, their reset 50.6 ps and 81.8
ps, and ``port_ready_seen`` samples ``l2_wb_ready`` itself. Run fp6_b moves the gate, its inverter
and the three registers to the pin after global placement, before ``repair_design``, from the same
global placement as fp6_a. Legalization left ``port_held`` at (206.0, 43.2), 62 um of wire from the
pin, and ``l2_wb_valid`` met with 156.0 ps. The long wire now lies on the registers' inputs, and the
reset is what fails::

  u_reset_sync.q_reg -> u_feedback.port_held_reg      -68.9 ps
  u_reset_sync.q_reg -> u_feedback.port_offered_reg   -34.5 ps

The reset path runs 828 um of wire from ``u_reset_sync.q_reg`` through its tree to the input logic
of ``port_held``, which stayed at the feedback unit (139.6, 181.7), and the last 205 um of it lead
back to the register. Moving that logic with the registers would put the wire on the functional
inputs instead, and a place halfway to the pin would split it. Neither was run.

Results
-------

.. list-table:: After the repair stage, SS with the derates of the grade
   :header-rows: 1

   * - Figure
     - r12_5e63c70
     - fp6_a_8feb969
     - fp6_b_afda5fd
   * - worst setup slack after placement
     - -809.1 ps
     - -695.2 ps
     - -700.3 ps
   * - total negative slack after placement
     - -758.6 ns
     - -667.7 ns
     - -646.3 ns
   * - worst setup slack after repair
     - -259.6 ps
     - -235.1 ps
     - -252.5 ps
   * - total negative slack after repair
     - -128.6 ns
     - -127.9 ns
     - -98.9 ns
   * - ``u_xbar.write[]_reg`` to ``wen_in``, worst
     - -247.3 ps
     - 366.1 ps (from ``write_valid_reg``)
     - 381.1 ps (from ``write_valid_reg``)
   * - ``u_xbar.write[]_reg`` to ``wmask_in``
     - -187.3 ps
     - not among the 3,000 worst endpoints (last 32.3 ps)
     - not among the 3,000 worst (last 41.8 ps)
   * - ``l2_wb_valid``
     - -230.4 ps
     - -156.3 ps
     - 156.0 ps
   * - ``u_feedback.wb_head[]_reg`` to ``l2_wb_data``
     - -108.7 ps (128)
     - -61.1 ps (116)
     - -61.3 ps (118)
   * - ``l2_rd_ready`` to ``u_l2.l2_rd_addr[]_reg``
     - -34.7 ps (13)
     - -70.6 ps (15)
     - -67.8 ps (17)
   * - ``u_reset_sync.q_reg`` to ``u_feedback.port_held_reg``
     - not measured
     - 50.6 ps
     - -68.9 ps
   * - ``l2_wb_ready`` to ``u_l2.event_write_back_reg``
     - -107.9 ps
     - not among the 3,000 worst
     - 11.0 ps

The write enable of slot macro 1 gains 613 ps, no write-mask endpoint is among the 3,000 worst, and
the cell area after repair is 23,204 um2 and 23,211 um2 against r12's 23,306 um2. The whole-design
figures move by about as much between fp6_a and fp6_b, which share a global placement and differ in
five cells, as between r12 and fp6_a. The worst group, ``u_tag.fresh_entry[]_reg`` to
``u_tag.tN_command[]_reg``, went from -235.1 ps to -252.5 ps between them, and
``u_reset_sync.q_reg`` to ``u_tag.line_valid[]_reg`` from -180.5 ps to -108.0 ps, so the setup
repair's own spread is some 20 ps of worst slack and 30 ns of total. Only the groups named above are
attributed to the changes.

The read pins stay at the west end of the stretch and moved 0 to 13 um closer to the banks, but
``l2_rd_ready`` to the read address registers lost 36 ps in fp6_a. Those registers now stand among
the fresh global placement's other cells, which is within that spread.

Not checked
-----------

The floorplan check passed every item on the legal placements of fp6_a and fp6_b (12 of 12). On the
global placement it fails the same three placed items as r11's global placement, which the project
lists as open before legalization. Neither run went on to the clock tree, hold repair or routing, so
the routed effect of the packed south pins and of the moved port registers is unknown. The scan
chains were stitched at global placement, before the port registers moved, so their shift wires to
those registers are longer; shift timing was not looked at. The runs use r12's netlist, not that of
the current RTL.