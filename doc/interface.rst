====================
Hilltop-TC interface
====================

``hilltop_tc`` takes quads of texture and sampler-feedback requests on the
texture address port, returns each quad once on the texture filter port, and
reads texture lines and writes feedback map lines through the L2 port. A
control port on a separate clock holds the registers. All ports except the control
port are on ``clk``.

Every output of the block comes from flip-flops, except ``flt_valid``,
``l2_rd_valid``, ``l2_fill_ready`` and ``l2_wb_valid``, which are each one gate
after flip-flops. No output depends on an input in the same cycle.

Ports
=====

Clock, reset and scan
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - 1.0667 GHz (0.9375 ns) in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous, active low, resets the ``clk`` domain
   * - ``scan_en``
     - in
     - 1
     - 1 in scan shift, 0 in function
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, not read before the chains are stitched
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, 0 before the chains are stitched

Texture address port
--------------------

Pixel p (0 to 3) of a per-pixel field occupies the slice given in the width
column.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``tau_valid``
     - in
     - 1
     - a quad is offered
   * - ``tau_ready``
     - out
     - 1
     - the block takes the quad
   * - ``tau_tag``
     - in
     - 8
     - returned with the quad, not interpreted
   * - ``tau_feedback``
     - in
     - 1
     - 1 for a sampler-feedback quad
   * - ``tau_base``
     - in
     - 28
     - texture base, byte address bits 39:12
   * - ``tau_pitch``
     - in
     - 4
     - log2 of the texture pitch in 4 KB blocks
   * - ``tau_mask``
     - in
     - 4
     - bit p set when pixel p is active
   * - ``tau_u``
     - in
     - 4 x 14
     - texel x of the top-left texel of pixel p, at ``[14p +: 14]``
   * - ``tau_v``
     - in
     - 4 x 14
     - texel y of the top-left texel of pixel p, at ``[14p +: 14]``
   * - ``tau_comp``
     - in
     - 4 x 3
     - component select of pixel p, at ``[3p +: 3]``
   * - ``tau_region``
     - in
     - 4 x 24
     - feedback region of pixel p, at ``[24p +: 24]``
   * - ``tau_mip``
     - in
     - 4 x 8
     - feedback min-mip value of pixel p, at ``[8p +: 8]``

A feedback quad uses only ``tau_tag``, ``tau_mask``, ``tau_region`` and
``tau_mip``. A texture quad ignores ``tau_region`` and ``tau_mip``.

Texture filter port
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``flt_valid``
     - out
     - 1
     - a quad is returned
   * - ``flt_ready``
     - in
     - 1
     - the filter takes the quad
   * - ``flt_tag``
     - out
     - 8
     - the quad's ``tau_tag``
   * - ``flt_feedback``
     - out
     - 1
     - the quad's ``tau_feedback``
   * - ``flt_mask``
     - out
     - 4
     - the quad's ``tau_mask``
   * - ``flt_data``
     - out
     - 512
     - texel t (0 to 3) of pixel p at ``[32*(4p+t) +: 32]``

L2 port
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``l2_rd_valid``
     - out
     - 1
     - a line read is offered
   * - ``l2_rd_ready``
     - in
     - 1
     - the L2 takes the read
   * - ``l2_rd_addr``
     - out
     - 34
     - line address, byte address bits 39:6
   * - ``l2_rd_id``
     - out
     - 5
     - read identifier (miss entry 0 to 31)
   * - ``l2_fill_valid``
     - in
     - 1
     - a fill is offered
   * - ``l2_fill_ready``
     - out
     - 1
     - the block takes the fill
   * - ``l2_fill_id``
     - in
     - 5
     - identifier of the read that the fill answers
   * - ``l2_fill_data``
     - in
     - 512
     - byte i of the 64-byte line at ``[8i +: 8]``
   * - ``l2_wb_valid``
     - out
     - 1
     - a write-back is offered
   * - ``l2_wb_ready``
     - in
     - 1
     - the L2 takes the write-back
   * - ``l2_wb_addr``
     - out
     - 36
     - byte address bits 39:4 of a 16-byte map line
   * - ``l2_wb_data``
     - out
     - 128
     - byte i of the map line at ``[8i +: 8]``
   * - ``l2_wb_mask``
     - out
     - 16
     - bit i enables byte i

Control port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ctl_clk``
     - in
     - 1
     - 200 MHz, asynchronous to ``clk``
   * - ``ctl_rst_n``
     - in
     - 1
     - asynchronous, active low, resets the ``ctl_clk`` domain
   * - ``ctl_req``
     - in
     - 1
     - a request is presented
   * - ``ctl_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``ctl_addr``
     - in
     - 16
     - byte address of a 32-bit register
   * - ``ctl_wdata``
     - in
     - 32
     - write data
   * - ``ctl_ack``
     - out
     - 1
     - one-cycle acknowledge of the request
   * - ``ctl_rdata``
     - out
     - 32
     - read data in the cycle of ``ctl_ack``, 0 in all other cycles

Handshakes
==========

``tau_``, ``flt_``, ``l2_rd_``, ``l2_fill_`` and ``l2_wb_`` are valid and ready
links. A transfer happens at a rising edge of ``clk`` at which valid and ready
are both 1. The sender holds valid and the payload unchanged until the
transfer, and valid falls before a transfer only through a reset. The block's
ready outputs do not depend on valid in the same cycle. A receiver may hold
ready low for any number of cycles. The block sends at most one write-back on
``l2_wb_`` every two ``clk`` cycles, because that link has a single register at
the port.

The L2 read and fill links form one request and response pair:

- each read taken on ``l2_rd_`` is answered by exactly one fill on
  ``l2_fill_`` carrying the read's ``l2_rd_id`` and the 64 bytes of the line
- fills may come in any order and after any latency of one ``clk`` cycle or
  more after the read was taken
- the block never issues a read with an identifier whose fill it has not yet
  taken, and the L2 never sends a fill for an identifier with no read
  outstanding
- no two outstanding reads have the same line address

Write-backs are posted and have no response. For each byte i whose
``l2_wb_mask`` bit is 1, the L2 replaces byte ``{l2_wb_addr, 4'b0} + i`` of
memory with the unsigned minimum of its old value and byte i of ``l2_wb_data``.
Bytes whose mask bit is 0 are left unchanged and their data is ignored.

The block does not order reads against write-backs, and it does not snoop the L2.
Texture data must stay unchanged in the L2 while the block may hold it. After
texture contents change in memory, a flush is needed before quads read them.

Texture quads
=============

Footprint
---------

Pixel p with coordinates (u, v) reads the 2x2 texels below. Coordinates wrap
modulo 2\ :sup:`14`. An inactive pixel reads no texel, so its lines are neither
looked up nor read.

.. list-table::
   :header-rows: 1

   * - Texel t
     - x
     - y
   * - 0
     - u
     - v
   * - 1
     - u + 1
     - v
   * - 2
     - u
     - v + 1
   * - 3
     - u + 1
     - v + 1

Address mapping
---------------

Texel (x, y) of a quad with base ``tau_base`` and pitch ``tau_pitch`` is found
as follows. All values are unsigned.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Value
   * - block column bx
     - 9
     - ``x[13:5]``
   * - block row by
     - 9
     - ``y[13:5]``
   * - block
     - 28
     - ``(tau_base + (by << tau_pitch) + bx) mod 2**28``
   * - tile column tx
     - 3
     - ``x[4:2]``
   * - tile row ty
     - 3
     - ``y[4:2]``
   * - Morton index m
     - 6
     - ``{ty[2], tx[2], ty[1], tx[1], ty[0], tx[0]}``
   * - line address
     - 34
     - ``{block, m}``, byte address bits 39:6
   * - row r
     - 2
     - ``y[1:0]``
   * - column c
     - 2
     - ``x[1:0]``
   * - byte offset in the line
     - 6
     - ``16r + 4c``
   * - texel in the fill
     - 32
     - ``l2_fill_data[128r + 32c +: 32]``, little-endian
   * - set
     - 7
     - ``{line[6:1], line[1] ^ line[0]}``
   * - tag
     - 27
     - ``line[33:7]``

The cache has 128 sets of 4 ways. The set decides which requests meet in one
set (see `Where requests meet`_). The tag is internal and is listed for that
reason only.

Returned data
-------------

``tau_comp`` selects, for each pixel, what is returned for each of its four
texels.

.. list-table::
   :header-rows: 1

   * - ``comp``
     - Value in the 32-bit lane
   * - 0, 1, 2, 3
     - byte ``comp`` of the texel (``texel[8*comp +: 8]``), zero-extended
   * - 4 to 7
     - the whole texel

Lanes of inactive pixels are 0. A quad with ``tau_mask`` of 0 is returned once
with ``flt_data`` of 0.

Order and latency
-----------------

Quads are returned in any order, and each quad taken on ``tau_`` is returned
once on ``flt_`` (a ``rst_n`` reset aside). ``flt_tag`` identifies the
quad. The block does not check tags, so two quads in flight with the same tag
are both returned, in either order.

A texture quad whose lines all hit and that forms a single pass is returned
9 cycles after it is taken, when it meets no stall inside the block and
``flt_ready`` is 1. If it is taken at rising edge k, ``flt_valid`` rises at edge
k + 9. A sequence of such quads taken back to back is returned in order at the
same distance.

A quad whose lines all hit and that forms n passes is returned n - 1 cycles
later, with ``flt_valid`` at edge k + 8 + n under the same conditions, because
its passes are issued one per cycle. The lines of a pass have their rows in
distinct banks, and at most two of them are looked up, so a quad of m lines
taken alone forms at least m / 2 passes, rounded up.

Feedback quads
==============

For a feedback quad, each active pixel p contributes its min-mip value
``tau_mip[8p +: 8]`` to region ``R = tau_region[24p +: 24]`` of the feedback
map. The map base is the ``clk`` domain's copy of FEEDBACK_BASE, called
``fb_base`` here.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - map byte of region R
     - ``{fb_base, 12'b0} + R``, a 40-bit sum that wraps
   * - map line (16 regions)
     - byte address bits 39:4 = ``{fb_base, 8'b0} + R[23:4]``
   * - byte of R in its line
     - ``R[3:0]``

The pixels of one quad are first reduced to one minimum per region. The block
caches map lines and merges each value into its line by unsigned minimum. A
line is written back when another line displaces it and at each flush and base
change, with ``l2_wb_mask`` set for each region that was merged since the line
was allocated. Because the L2 applies a byte minimum, the number and timing of
write-backs are free. Once a flush or base change has been acknowledged, each
map byte equals the minimum of its value at the previous flush or base change
(or at ``rst_n``) and of all mip values merged into its region since then,
provided the map was cleared to 0xFF by software before use. A map cleared by
software after the acknowledge receives no merge of a quad taken before the
flush or base change. Merges that had not been written back when ``rst_n`` is
asserted are lost.

A feedback quad is returned once its merges are done, with ``flt_feedback`` of
1, ``flt_data`` of 0 and the quad's ``tau_mask`` and ``tau_tag``. A feedback quad
with ``tau_mask`` of 0 makes no merge and is still returned.

Control registers
=================

Protocol
--------

The master raises ``ctl_req`` together with ``ctl_we``, ``ctl_addr`` and
``ctl_wdata`` and holds them until the rising edge of ``ctl_clk`` at which
``ctl_req`` and ``ctl_ack`` are both 1. That edge completes the request. In the
next cycle the master either lowers ``ctl_req`` or presents its next request,
and a ``ctl_req`` of 1 in that cycle is taken as a new request. The block
asserts ``ctl_ack`` for one cycle for each request, never while ``ctl_req`` is
0, and ``ctl_rdata`` carries the read data in that cycle only. For a write,
``ctl_rdata`` stays 0.

Register map
------------

Registers are 32 bits wide. An address not listed here, including an address
whose bits 1:0 are not 0, reads 0 and ignores writes. Writes to read-only
registers are ignored. Both are acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CONTROL
     - RW
     - 0
     - bit 0 enable, bit 1 flush (write 1 to flush, reads 0), bits 31:2 read 0
   * - 0x0004
     - FEEDBACK_BASE
     - RW
     - 0
     - bits 27:0 feedback map base (byte address bits 39:12), bits 31:28 read 0
   * - 0x0008
     - STATUS
     - RO
     - 0
     - bit 0 is 1 while a transfer to the ``clk`` domain is in progress, bits
       31:1 read 0. After ``ctl_rst_n`` bit 0 reads 0 until the control side
       starts a transfer, also while the ``clk`` domain completes one that it
       had taken, and the next write waits for that one.
   * - 0x0010
     - QUADS_IN
     - RO
     - 0
     - quads taken on ``tau_``, texture and feedback
   * - 0x0014
     - QUADS_OUT
     - RO
     - 0
     - quads returned on ``flt_``
   * - 0x0018
     - TAG_LOOKUPS
     - RO
     - 0
     - tag lookups, counted per port, a lookup that has to wait counted once
   * - 0x001C
     - TAG_MISSES
     - RO
     - 0
     - lookups that allocated a miss entry
   * - 0x0020
     - L2_READS
     - RO
     - 0
     - reads taken on ``l2_rd_``
   * - 0x0024
     - WRITE_BACKS
     - RO
     - 0
     - write-backs taken on ``l2_wb_``
   * - 0x0028
     - FEEDBACK_QUADS
     - RO
     - 0
     - feedback quads taken on ``tau_``
   * - 0x002C
     - STALL_CYCLES
     - RO
     - 0
     - ``clk`` cycles with ``tau_valid`` of 1 and ``tau_ready`` of 0

The counters (0x0010 to 0x002C) count ``clk`` events, wrap at 32 bits, and are
reset by ``rst_n`` only. They hold 0 while ``rst_n`` is asserted. Each allocated
miss entry issues one read, so TAG_MISSES equals L2_READS whenever no miss
entry is waiting to issue its read. Lines served by the line-reuse filter are
not lookups, so TAG_LOOKUPS depends on the order of quads. A line that one quad
reaches through two block coordinates counts two lookups and one read (see
`Where requests meet`_).

A read returns a snapshot of the counter taken at one ``clk`` edge after the
request has reached the ``clk`` domain and before ``ctl_ack``. With no traffic
during the read the value is exact.

Acknowledge timing
------------------

Cycle c below is the first ``ctl_clk`` cycle in which the request is presented
while the control side is out of reset.

.. list-table::
   :header-rows: 1

   * - Request
     - ``ctl_ack``
   * - read of CONTROL, FEEDBACK_BASE, STATUS or an unlisted address, write of
       STATUS, a counter or an unlisted address
     - in cycle c + 1 or c + 2
   * - read of a counter
     - by cycle c + 11 at the rated clocks, and later while the ``clk`` domain
       is in reset
   * - write of CONTROL or FEEDBACK_BASE
     - when the ``clk`` domain has taken the write (see `Transfer to the clk
       domain`_)

A counter read crosses to ``clk`` by a four-phase handshake. When the handshake
is idle, its request rises in cycle c + 3, and the ``clk`` domain raises its
acknowledge 4.7 to 5.6 ns later, at the sixth ``clk`` edge (two synchronizer
stages, the index copy, the two halves of the snapshot and the acknowledge
register). Two ``ctl_clk`` synchronizer stages and the ``ctl_ack`` register
follow, so ``ctl_ack`` comes in cycle c + 6 or c + 7. After a counter read the
handshake returns to idle 3 cycles after its ``ctl_ack`` and then rests for 3
cycles, so a counter read presented in the cycle after another's ``ctl_ack``
starts 4 cycles later and is acknowledged in cycle c + 10 or c + 11.

Transfer to the clk domain
==========================

The ``clk`` domain works from copies of enable and the feedback map base.
Each write of CONTROL or FEEDBACK_BASE updates the register and then makes one
transfer to the ``clk`` domain, which carries the enable bit and base of both
registers as they now stand, and the flush bit of the write (0 for a write of
FEEDBACK_BASE). Transfers never overlap, and a write waits while an earlier
transfer is in progress. STATUS bit 0 is 1 from the start of a transfer until
its handshake has returned to idle, which is shortly after the write's
``ctl_ack``.

The ``clk`` domain captures each transfer at one rising edge of ``clk`` (the
capture) and compares the base that it receives with its copy. What it does
before it loads the copies depends on the transfer.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Work before the copies are loaded
     - ``tau_ready``
   * - flush 0, base equal to the ``clk`` copy
     - none
     - 0 for one cycle from the edge after the capture, then follows the
       enable copy
   * - flush 0, base different from the ``clk`` copy
     - wait until no quad is in flight, write back all dirty feedback lines
       with the old base, wait until each write-back is taken on ``l2_wb_``
     - 0 from the edge after the capture to the edge after the copies are
       loaded
   * - flush 1
     - wait until no quad is in flight, invalidate all texture lines, write
       back all dirty feedback lines with the old base, wait until each
       write-back is taken on ``l2_wb_``
     - 0 from the edge after the capture to the edge after the copies are
       loaded

The write is acknowledged on ``ctl_ack`` after the copies are loaded. For a
flush or base change this waits for all quads in flight to be returned and for
all write-backs to be taken, so it depends on ``flt_ready`` and
``l2_wb_ready``. A write of FEEDBACK_BASE with the value of the ``clk`` copy
makes a transfer but no flush.

Enable
------

While the enable copy is 0, ``tau_ready`` is 0. Quads already taken still
complete and are returned, and write-backs still go out. ``tau_ready`` can be 1
only when the enable copy is 1, no transfer lies between its capture and the
loading of the copies, the copies have been loaded since the last ``rst_n``, and
the block has room for the quad.

Flush and base change
---------------------

A flush empties the texture cache. A flush and a change of FEEDBACK_BASE both
write back and empty the feedback cache, and a base change leaves the texture
lines valid. In both, each quad taken before ``tau_ready`` falls is completed
with the old contents and old base and is returned before the write's
``ctl_ack``. No quad is taken from the edge after the capture until the copies
are loaded, and quads taken after that see an empty texture cache (flush) or the
new base. ``tau_ready`` can return to 1 before ``ctl_ack`` is seen on the
control port.

Reload after a clk reset
------------------------

After ``rst_n`` the copies are 0. The block then makes a transfer of the current
CONTROL enable bit and FEEDBACK_BASE by itself, without flush, and
``tau_ready`` stays 0 until that transfer has loaded the copies. STATUS bit 0 is
1 while it runs.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - one line looked up by both tag ports
     - The block tells lines apart by their tile coordinates (``x[13:2]``,
       ``y[13:2]``), not by line address. A line that a quad
       reaches through block column bx of 2\ :sup:`tau_pitch` or more in block
       row by, and through block column bx - 2\ :sup:`tau_pitch` in block row
       by + 1, counts as two lines for passes and lookups. It is looked up
       twice, in one pass or in two, and read from the L2 once. A later lookup,
       on either port, of a line whose read is outstanding matches its miss
       entry, so the line is read from the L2 once and each quad that needs it
       receives its data.
   * - two lines of one set in one pass
     - A miss never takes a way that the same pass hits, on either port or
       through the line-reuse filter, and two misses take different ways. When
       no way of the set is free, the lookup waits until a way is released.
       Each line returns its data.
   * - fill against a lookup of the same line
     - A lookup that matches a miss entry in the cycle in which its fill
       completes, and a lookup that waits while its set is refilled, both
       return the filled line's data without a second read and without waiting
       for a fill that has already completed.
   * - replay against a new pass
     - The order is free. A pass that waited for a fill uses the data stage
       once, and it goes ahead of new hits after 16 cycles. Quads are returned
       in any order.
   * - fill rows against data reads
     - Only the latency changes. A fill row waits at most 8 cycles for an idle
       bank and then stalls the data stage for one cycle.
   * - two quads with the same ``tau_tag``
     - Both are returned, in either order.
   * - feedback merge against eviction
     - A displaced line is written back with its merged bytes, and later merges
       to it start a new line. The map ends with the minimum of all merges
       whatever the order of write-backs.
   * - write-backs to one map line
     - The order is free, because the L2 applies a byte minimum.
   * - read against write-back to one address
     - The order is free and unspecified. Map lines must not be read as
       texture before a flush.
   * - flush or base change against traffic
     - Quads taken before ``tau_ready`` falls complete with the old state before
       the write's ``ctl_ack``. No quad is taken until the transfer is
       acknowledged.
   * - enable change against traffic
     - Acceptance stops at the edge after the capture and, with an enable copy
       of 1, starts again at the edge after the copy is loaded. Quads in flight
       complete.
   * - register write against register write
     - The port carries one request at a time, so writes apply in order, each
       with a transfer of its own, and the ``clk`` copies take the values in the
       same order.
   * - register write against the reload after ``rst_n``
     - The order is free. Each transfer carries both registers as they stand
       when it starts, so the copies end equal to the registers.
   * - counter read against traffic
     - The snapshot is taken at one ``clk`` edge between the request and
       ``ctl_ack``.
   * - counter read against ``rst_n``
     - The acknowledge waits until the ``clk`` domain is out of reset, and the
       value counts from the end of that reset.
   * - any request against ``ctl_rst_n``
     - The request is dropped without acknowledge (see `Resets`_).

Resets
======

Each reset input is asynchronous and active low, is synchronized in its
domain, and must stay asserted for its minimum length while its clock runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Domain cleared
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``clk`` domain, and the far end of the L2 port
   * - ``ctl_rst_n``
     - 8 ``ctl_clk`` cycles
     - ``ctl_clk`` domain

The resets may overlap in any way, and each then acts as described for it
alone. No port takes a transfer while the logic behind it is in reset.

rst_n alone
-----------

``rst_n`` clears the whole ``clk`` domain. The texture and feedback caches
become invalid, so unwritten feedback minima are lost. Miss entries and slots
are freed, quads in flight are dropped without return, the counters become 0
and the copies of enable and base become 0. During the reset, ``tau_ready``,
``flt_valid``, ``l2_rd_valid``, ``l2_wb_valid`` and ``l2_fill_ready`` are 0.
``tau_ready`` stays 0 until the copies are reloaded, so the other valid
outputs stay 0 until a quad has been accepted. ``l2_fill_ready`` may rise in
the first cycle after the reset, because no read is outstanding then.

The far end of the L2 port is reset by the same ``rst_n``. It drops all reads
outstanding and all requests offered but not taken, and it sends no fill for
them after the reset. A sender on ``tau_`` may drop ``tau_valid`` during the
reset.

The registers keep their values. A write of CONTROL or FEEDBACK_BASE whose
transfer was in progress is done again after the reset and acknowledged once. A
counter read waits for the end of the reset. Reads of the other registers are
answered as usual.

ctl_rst_n alone
---------------

``ctl_rst_n`` returns CONTROL, FEEDBACK_BASE and STATUS to 0, holds ``ctl_ack``
and ``ctl_rdata`` at 0, and drops a request in progress without acknowledge. It
never changes the ``clk`` copies, the caches or a quad in flight, so traffic on
the other ports goes on with the enable and base that the ``clk`` domain holds.
A transfer that the ``clk`` domain has already taken is completed there with the
data that it took, except the reload after ``rst_n``, which then ends without
loading the copies and is made again with the reset values. A transfer is done
completely or not at all. The ``clk`` domain has its own synchronizer of
``ctl_rst_n`` and takes no new transfer while it sees that reset asserted.

After the reset ends, the control side waits 3 ``ctl_clk`` cycles and then until
the ``clk`` domain is no longer busy with a transfer before it starts a new
one. The registers can then disagree with the ``clk`` copies until software writes
them again. Because a transfer carries both registers, the first write after
the reset also carries the other register's reset value. Software should write
FEEDBACK_BASE first, which loads the base with the enable copy at 0, and then
CONTROL. A CONTROL write first would load a base of 0 with the block enabled,
after writing back the feedback cache, and feedback quads taken before the
second write would be merged under that base.

Both resets
-----------

With both resets, each domain is cleared as above. The reload after ``rst_n``
then carries the reset values of the registers, so the block stays disabled
(``tau_ready`` of 0) until software sets CONTROL bit 0. In the cycles before
its synchronized reset takes effect, the control side can still start that
reload with the register values of before the reset. A reload that the ``clk``
domain sees ``ctl_rst_n`` during is finished without loading the copies, and
the control side starts it again after its reset, so the reset values are
loaded in every overlap of the two resets.

First access after a reset
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Access in the first cycle after the reset input rises
   * - ``rst_n``
     - A quad offered on ``tau_`` waits until the copies are reloaded and is
       then taken and served like any other, from an empty cache. The block
       offers nothing on ``flt_``, ``l2_rd_`` or ``l2_wb_`` and takes no fill.
       A control request is served as usual, and a counter read returns the
       count since the reset.
   * - ``ctl_rst_n``
     - A control request is held by the master and acknowledged once the
       control side is out of reset, with the timing above. A write of CONTROL
       or FEEDBACK_BASE also waits for the 3 cycles and for the ``clk`` domain
       to be free. The other ports are not affected.
   * - both
     - As for each reset alone. ``tau_ready`` stays 0 until CONTROL bit 0 is
       written as 1.
