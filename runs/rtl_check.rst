The rtl check on the frozen RTL
===============================

The sign-off's rtl check compares the final netlist with the RTL register by register. On the
third full pass it passed. On the fourth (run frz11_eec8581, the frozen RTL of commit eec8581) it
failed, although the equivalence of the final and synthesized netlists and the gate-level bench
(24 of 24) passed::

  FAIL  rtl          5 of 6 items passed, 2162 s
          fail registers: 1769 of 21453 registers' next states differ from the RTL: u_feedback.idle_ahead,
          u_feedback.last_line, u_feedback.op_index[0], u_feedback.op_index[1], u_feedback.op_index[2] and 1764 more
          note: 114 registers of the RTL have no partner: u_data.xbar_command[51], ...
          note: 6 registers of the final netlist have no partner: u_tag.order_ahead[0], ...

Its list of points gave 101 registers that differ, 100 of them the feedback unit's, and 1,668
without a partner (``u_miss.deferred`` ``stored_pass`` 768, ``u_xbar.stage_texel`` 384,
``u_tag.order`` 384 among them).

Cause
-----

The frozen RTL registers the lowest remaining pixel of the feedback unit's reduction
(``remaining_first``, ``remaining_next & -remaining_next``) beside the remaining pixels. Bit 0 of
that register has the same next state as ``remaining[0]``, so synthesis merged the two flip-flops.
Bit 0 feeds back into ``remaining_next`` through the pixel select, so the merge holds only by
induction, and the check left the RTL's copy without a partner. Every register that reads it one
cycle later then fails, and the check's pairing of other merges, which it had accepted on the third
pass, went with them.

A probe (rtlq) built its own miter of the frozen RTL, read the way the check reads it, against
frz11's synthesized netlist. The 21,442 registers paired by name and the 213 RTL registers with a
twin or a constant in their place (97 constant, 96 duplicate command bits, 8 footprint copies and
5 other merges, ``remaining_first[0]`` into ``remaining[0]`` among them) gave 21,655 outputs, and
ABC reduced every one to constant 0. With the 213 left free, 1,742 registers failed, in the groups
that the check lists. Tying only ``remaining_first[0]`` to ``remaining[0]`` cleared the feedback
unit's. Every other merge is also in run r15a's netlist of the RTL of commit 5923d0f, the commit
that recorded the third pass's sign-off run, in which the check passed. The probe's scripts are not
kept in the repository, and the figures of this paragraph rest on them alone.

Change
------

``rtl/tc_feedback.sv`` registers bits 1 to 3 of the lowest remaining pixel only, and takes bit 0 from
``remaining[0]``. This is the first RTL change after the freeze, made for the failing check as the
specification allows. The synthesized netlist has 106,234 cells against 106,196. On the changed RTL
``signoff run --only lock,design,bench,coverage,mutants -j 3`` passed every group: bench 16 of 16
(0.869 quads per clock, 3,432 cycles), 100% of lines and branches, and mutants 28 of 30 and 20 of
20 with survivors 10 and 24, as on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Run (``signoff run --only rtl``)
     - RTL
     - Netlist
     - Result
     - Time
   * - rtlb
     - frozen (eec8581)
     - frz11's scanned floorplan
     - 1,780 of 21,437 registers differ
     - 573 s
   * - rf13
     - changed
     - its own synthesis, scan and floorplan
     - registers pass; the pending row fails, since nothing fails under it
     - 239 s
   * - rf13b
     - changed
     - frz11's scanned floorplan
     - registers pass; the pending row fails, since nothing fails under it
     - 282 s
   * - rf13c
     - changed
     - frz11's final netlist
     - registers pass; the pending row fails, since nothing fails under it
     - 463 s

The pending row is removed with the change. Since frz11's netlist already carries the merge, its
final netlist passes the check against the changed RTL (rf13c). The fifth pass starts from frz11's
repair database and keeps its netlist, so it is taken to pass too; that was not run.
