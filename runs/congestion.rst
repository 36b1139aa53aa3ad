Congestion at the crossbar
==========================

Global routing of the first full pass (runs/full_pass.rst) overflows at the crossbar's south edge
over banks 3 and 7. The same spot leads on the global placement, so the placement was routed
globally on its own (M2 to M7, layer adjustment 0.25, five congestion iterations, 3 threads) to
judge changes before repair and the tree. The figure is the sum of the overflow of every marker in
the congestion report.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Overflow
     - Worst 8 um bin
   * - as in run ``driver_buffers_536c776``
     - 7,113
     - 533
   * - the same with ``-routability_driven``
     - 5,773
     - 356
   * - crossbar region of 6,000 um2, 2.5 times as wide as high
     - placement diverged
     -

Routability-driven placement inflated the cells by 0.86 % and could not reach its target
(final weighted congestion 1.064), but took the overflow down by a fifth. It is now on in the flow.
A flatter and larger crossbar region let the placer diverge (the wire length rose twenty times by
iteration 2,000) and was stopped. The overflow after repair and the tree is ten times that of the
placement, so the buffers that repair adds there are the next thing to look at.
