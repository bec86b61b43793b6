..
   ----------------------------------------------------------------------------
   interface.rst : ports, registers and transfer rules of the unit
   ----------------------------------------------------------------------------

=====================================
Kirkham-TMVP interface specification
=====================================

The unit stores the motion field of the collocated picture and answers
temporal motion vector candidate (TMVP) lookups for the mode decision of one
VVC encoder core. Reconstruction writes the motion of the current picture
through the unit to memory, where it becomes the collocated field of a later
picture. This document gives everything that is seen at the unit's ports and
registers. The block-level plan gives the internal structure.

1 Conventions
=============

Multi-lane ports are packed vectors. Lane ``i`` of a field of width ``W``
occupies bits ``[i*W +: W]``. Entry ``k`` of a write-back beat is packed the
same way. Signed fields are two's complement. A transfer on a valid/ready
interface takes place in a cycle in which both are high at the rising edge.
Once valid is raised, the payload is held and valid stays high until the
transfer. Ready may change at any time.

2 Clocks and resets
===================

2.1 Clocks
----------

The table below lists the clocks. ``clk_fab`` and ``clk_cfg`` are
asynchronous to ``clk_core`` and to each other.

============  ==========  ===========  ===============================================
Port          Frequency   Shift mode   Logic
============  ==========  ===========  ===============================================
``clk_core``  1000 MHz    100 MHz      lookups, write-back, memory engine, all SRAMs
``clk_fab``   800 MHz     100 MHz      AXI channel registers, fabric side of crossings
``clk_cfg``   200 MHz     100 MHz      register port and register file
============  ==========  ===========  ===============================================

2.2 Resets
----------

Each reset is active low. Both its edges are passed through a two-flop
synchronizer of its own clock before any logic uses it, so every register
sees a synchronous reset. A change at the port reaches the logic at the third
or fourth rising edge of its clock. The clock of a reset must run while the
reset is low, and at power-up the three resets must be low together for at
least their minimum lengths, because each crossing's handshake starts from
the reset of both its sides. The minimum lengths below include the
synchronizers and the reset handshake of every crossing that the domain
shares (section 2.3).

==============  ==============  ================================
Port            Clock           Minimum low time
==============  ==============  ================================
``rst_core_n``  ``clk_core``    64 ``clk_core`` cycles (64 ns)
``rst_fab_n``   ``clk_fab``     64 ``clk_fab`` cycles (80 ns)
``rst_cfg_n``   ``clk_cfg``     16 ``clk_cfg`` cycles (80 ns)
==============  ==============  ================================

A core reset alone clears every lookup in flight, the response buffers, the
window, the write-back staging state and the memory engine. The fabric side
finishes any AXI burst that it has started, from its own beat count: write
beats carry no strobes, and read data and write responses are absorbed.
Responses absorbed in this way do not set ``AXI_ERR``. The register file keeps
its values, and ``STATUS.READY`` reads 0 until the next picture start. The
core's copy of the picture registers is cleared, and lookups and write-back
stay stalled until the next picture start (section 7.3). A picture start that
was pending is abandoned and ``BUSY`` clears.

A fabric reset alone abandons the refill in flight if any of its read data is
still to come. Its slot becomes invalid and is fetched again once the fabric
crossing is back in use. A refill whose read data had all arrived is
completed. A write-back CTU is lost when the fabric reset reaches the core
side after any of its write commands or beats had been passed toward the
fabric and before all its write responses had returned. The sticky ``LOST_WB``
status bit is then set, even when memory had accepted all the data of that
CTU, and the CTU's place in memory holds unspecified values. When a core reset
overlaps the fabric reset, whether such a CTU sets ``LOST_WB`` is free. A CTU
that is still staged, or is being drained from the banks without having sent
anything toward the fabric, waits and is written once the crossing is back in
use. Lookups continue for columns that are already valid.

A configuration reset alone returns the register file to its reset values.
The counters ``MISS_COUNT`` and ``STALL_COUNT`` then take, with the first
status after the reset, the events that the core collected since its last
status transfer before the reset, at most 1,023 of each (section 7.2). The
core keeps its copy of the picture registers, and the running picture
continues unchanged. A picture start that was pending either completes or is
abandoned, but the core's copy is never loaded in part. It completes, with
the new picture running, when the core had already loaded its copy before
the reset reached the crossing. Otherwise the copy is not loaded and a
running picture resumes. In both cases ``BUSY`` reads 0 after the reset.

No port accepts a transfer while the logic behind it is in reset or while a
crossing that it needs has not finished its reset handshake. Ready,
acknowledge and valid outputs are low from the edge at which a reset reaches
the logic until the first cycle in which a transfer can be taken. After a
fabric reset, ``axi_rready`` and ``axi_bready`` may be high as soon as the
fabric side is out of reset, because read data and write responses come only
for addresses issued once the crossing is back in use. The register port needs
the configuration crossing for every access, so it acknowledges nothing during
a core reset either. An access acknowledged before a reset reaches the logic
returns the values before it. One still pending when the reset reaches the
logic is performed and acknowledged after the reset, so a write changes the
register file as the reset left it, and a read returns the values after the
reset.

2.3 Crossings
-------------

The table below lists the crossings between clocks.

====================  ===============  =========================================  ==========================================
From                  To               Contents                                   Scheme
====================  ===============  =========================================  ==========================================
``clk_core``          ``clk_fab``      read commands, write commands and data     asynchronous FIFOs with Gray pointers
``clk_fab``           ``clk_core``     read data, write responses                 asynchronous FIFOs with Gray pointers
``clk_cfg``           ``clk_core``     picture start and the picture registers    toggle handshake, data held by the sender
``clk_core``          ``clk_cfg``      status and counters                        toggle handshake, data held by the sender
each                  each             reset state of the other side              two-flop synchronizer and handshake
====================  ===============  =========================================  ==========================================

A crossing is reset as a whole. When either side enters reset, the other
side is told through a synchronizer. Each side then holds its pointers,
toggles and data until both sides report that they have stopped, and only
then are both cleared. Neither side uses the crossing again until both report
that they are out of reset. A configuration reset alone therefore never loads
the core's picture registers, and a core reset alone never lets the fabric
side pop entries that were not written.

The configuration crossing carries its reset state on a request and an
acknowledge line in each direction. A side in reset raises its request. The
other side stops using the crossing at once, clears its end and echoes the
request as its acknowledge. The requesting side then clears its own end,
including the picture registers after a configuration reset, and lowers the
request when its reset has ended. The crossing is used again when all four
lines are low. From the port edge to the cleared crossing takes at most
8 ``clk_cfg`` and 4 ``clk_core`` cycles (44 ns) for a configuration reset,
and 8 ``clk_core`` and 4 ``clk_cfg`` cycles (28 ns) for a core reset. After
the handshake the register port also waits for the first status from the
core, so that a read never returns status from before a reset.

The crossings between ``clk_core`` and ``clk_fab`` are in use again 7 to 13
``clk_core`` cycles after the later of the two resets has been released. At
power-up the two resets must both be low for at least 8 ``clk_fab`` cycles
after they have passed their synchronizers, which the minimum lengths of
section 2.2 cover.

3 Top-level ports
=================

3.1 Clock, reset and test
-------------------------

The table below lists the clock, reset and scan ports.

==================  =====  ======  ===========================================
Port                Dir    Width   Description
==================  =====  ======  ===========================================
``clk_core``        in     1       core clock
``clk_fab``         in     1       fabric clock
``clk_cfg``         in     1       configuration clock
``rst_core_n``      in     1       core reset, active low
``rst_fab_n``       in     1       fabric reset, active low
``rst_cfg_n``       in     1       configuration reset, active low
``scan_en``         in     1       scan shift enable; opens every clock gate
``scan_mode``       in     1       scan test mode
``scan_in``         in     8       scan chain inputs
``scan_out``        out    8       scan chain outputs (low until chains are stitched)
==================  =====  ======  ===========================================

3.2 Lookup requests (west edge, ``clk_core``)
---------------------------------------------

Four lanes, each a valid/ready interface. The table below lists the fields
of one lane.

======================  =====  ======  ====================================================
Port (per lane)         Dir    Width   Description
======================  =====  ======  ====================================================
``lk_req_valid``        in     1       request valid
``lk_req_ready``        out    1       request ready
``lk_req_x``            in     13      luma x of the CU's top-left sample
``lk_req_y``            in     13      luma y of the CU's top-left sample
``lk_req_log2w``        in     3       log2 of the CU width, 2 to 7
``lk_req_log2h``        in     3       log2 of the CU height, 2 to 7
``lk_req_tag``          in     6       returned unchanged with the response
======================  =====  ======  ====================================================

3.3 Lookup responses (west edge, ``clk_core``)
----------------------------------------------

Four lanes, each a valid/ready interface. The table below lists the fields
of one lane.

======================  =====  ======  ====================================================
Port (per lane)         Dir    Width   Description
======================  =====  ======  ====================================================
``lk_rsp_valid``        out    1       response valid
``lk_rsp_ready``        in     1       response ready
``lk_rsp_tag``          out    6       tag of the request
``lk_rsp_l0_valid``     out    1       a candidate for target list L0 exists
``lk_rsp_l0_center``    out    1       the L0 result comes from the center position
``lk_rsp_l0_mvx``       out    18      L0 candidate, horizontal component, 1/16 sample
``lk_rsp_l0_mvy``       out    18      L0 candidate, vertical component, 1/16 sample
``lk_rsp_l1_valid``     out    1       a candidate for target list L1 exists
``lk_rsp_l1_center``    out    1       the L1 result comes from the center position
``lk_rsp_l1_mvx``       out    18      L1 candidate, horizontal component
``lk_rsp_l1_mvy``       out    18      L1 candidate, vertical component
======================  =====  ======  ====================================================

3.4 Write-back (north edge, ``clk_core``)
-----------------------------------------

One valid/ready interface. A beat carries four entries of one 32x8 strip.
The table below lists its fields. Entry fields are given per entry; entry
``k`` is the 8x8 block at x offset ``8*k`` within the strip.

======================  =====  ======  ========================================================================================================
Port                    Dir    Width   Description
======================  =====  ======  ========================================================================================================
``wb_valid``            in     1       beat valid
``wb_ready``            out    1       beat ready
``wb_ctu_x``            in     6       CTU column in the picture
``wb_ctu_y``            in     6       CTU row in the picture
``wb_row``              in     4       8x8 row within the CTU, 0 to 15
``wb_strip``            in     2       32-sample strip within the CTU, 0 to 3
``wb_mask``             in     4       entry ``k`` is written with its data when bit ``k`` is set and as all zeros when it is clear (section 4)
``wb_last``             in     1       last beat of the CTU
``wb_l0_pred``          in     4x1     L0 prediction flag
``wb_l0_lt``            in     4x1     L0 reference is long-term
``wb_l0_dist``          in     4x16    POC distance from the picture to its L0 reference, signed
``wb_l0_mvx``           in     4x18    L0 vector, horizontal, signed
``wb_l0_mvy``           in     4x18    L0 vector, vertical, signed
``wb_l1_pred``          in     4x1     L1 prediction flag
``wb_l1_lt``            in     4x1     L1 reference is long-term
``wb_l1_dist``          in     4x16    POC distance to the L1 reference, signed
``wb_l1_mvx``           in     4x18    L1 vector, horizontal, signed
``wb_l1_mvy``           in     4x18    L1 vector, vertical, signed
======================  =====  ======  ========================================================================================================

3.5 AXI4 master (east edge, ``clk_fab``)
----------------------------------------

The unit is an AXI4 master with 32-bit addresses, 128-bit data and 4-bit
IDs. Only the signals in the table below are present. The interconnect
supplies cache and protection attributes. Read data that arrives with an
error response is stored as received, and only ``AXI_ERR`` records it.
``rst_fab_n`` is the reset of this interface, so the AXI slave must be reset
with it, and no response to an address issued before a fabric reset may
arrive after it.

=================  =====  ======  =============================================
Port               Dir    Width   Description
=================  =====  ======  =============================================
``axi_awid``       out    4       write ID, always 0
``axi_awaddr``     out    32      write address
``axi_awlen``      out    8       beats minus one, always 15
``axi_awsize``     out    3       always 4 (16 bytes)
``axi_awburst``    out    2       always INCR (1)
``axi_awvalid``    out    1
``axi_awready``    in     1
``axi_wdata``      out    128
``axi_wstrb``      out    16      all ones, except after a core reset (2.2)
``axi_wlast``      out    1
``axi_wvalid``     out    1
``axi_wready``     in     1
``axi_bid``        in     4       ignored
``axi_bresp``      in     2       any value but OKAY sets ``AXI_ERR``
``axi_bvalid``     in     1
``axi_bready``     out    1
``axi_arid``       out    4       read ID, always 0
``axi_araddr``     out    32      read address
``axi_arlen``      out    8       always 15
``axi_arsize``     out    3       always 4
``axi_arburst``    out    2       always INCR
``axi_arvalid``    out    1
``axi_arready``    in     1
``axi_rid``        in     4       ignored
``axi_rdata``      in     128
``axi_rresp``      in     2       any value but OKAY sets ``AXI_ERR``
``axi_rlast``      in     1
``axi_rvalid``     in     1
``axi_rready``     out    1
=================  =====  ======  =============================================

3.6 Register port (south edge, ``clk_cfg``)
-------------------------------------------

A request/acknowledge port. The requester raises ``cfg_req`` with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable. The unit raises
``cfg_ack`` for exactly one cycle, with ``cfg_rdata`` valid in that cycle for
a read. The requester lowers ``cfg_req`` in the cycle after the acknowledge
and keeps it low for at least one cycle before the next request. The table
below lists the ports.

===============  =====  ======  =============================================
Port             Dir    Width   Description
===============  =====  ======  =============================================
``cfg_req``      in     1       request
``cfg_we``       in     1       1 for a write
``cfg_addr``     in     8       byte address, word aligned
``cfg_wdata``    in     32      write data
``cfg_ack``      out    1       acknowledge, one cycle
``cfg_rdata``    out    32      read data, valid with ``cfg_ack``
===============  =====  ======  =============================================

4 Motion entry
==============

Each 8x8 block is stored as a 64-bit entry. Each list takes 30 bits in the
order given by the table below. Bits 63 to 60 are zero.

=========  ============  ==========================================================
Bits       Field         Description
=========  ============  ==========================================================
0          ``l0_pred``   L0 prediction flag
1          ``l0_lt``     L0 reference is long-term
9:2        ``l0_dist``   L0 POC distance, Clip3(-128, 127, distance)
15:10      ``l0_xm``     L0 horizontal mantissa
19:16      ``l0_xe``     L0 horizontal exponent
25:20      ``l0_ym``     L0 vertical mantissa
29:26      ``l0_ye``     L0 vertical exponent
59:30      ``l1_*``      L1, in the same order
63:60      zero
=========  ============  ==========================================================

The vector components are rounded to the standard's temporal storage format
(H.266, storage of motion vectors for temporal prediction): a 6-bit mantissa
and a 4-bit exponent. For a component ``v``, with ``s`` its sign (0 or -1):

- ``scale = floor(log2((v XOR s) OR 31)) - 5``
- if ``scale >= 0``: ``n = (v + ((1 << scale) >> 1)) >> scale``,
  ``e = scale + ((n XOR s) >> 5)``, ``m = (n AND 31) OR (s << 5)`` (6 bits)
- otherwise ``e = 0`` and ``m = v`` (6 bits)

The stored value decodes as ``m`` when ``e = 0`` and as
``(m XOR 32) << (e - 1)`` otherwise, where ``m`` is read as a signed 6-bit
number. The decoded value is a 7-bit signed significand shifted left by
``e - 1``. A list whose prediction flag is clear is stored as all zeros. An
entry whose mask bit is clear is stored as all zeros, which reads as intra.

5 Lookups
=========

5.1 Positions
-------------

A request gives the CU's top-left position ``(x, y)``, width
``w = 1 << log2w`` and height ``h = 1 << log2h``. The CTU is 128x128. Two
positions are derived, each rounded down to the 8x8 grid:

- bottom-right ``BR = (x + w, y + h)``, used only when
  ``(y >> 7) == ((y + h) >> 7)``, ``x + w < PIC_WIDTH`` and
  ``y + h < PIC_HEIGHT``;
- center ``C = (x + w/2, y + h/2)``.

The entry of a position lies in CTU column ``x8 >> 4`` and bank
``x8 mod 4``, where ``x8 = x >> 3``. A CU counts as inside the picture only
when it lies there wholly, that is when ``x + w <= PIC_WIDTH`` and
``y + h <= PIC_HEIGHT``. A request whose CU is not inside the picture, or
whose ``log2w`` or ``log2h`` is outside 2 to 7, is answered with no candidate
for either list and no memory access.

A lookup belongs to the CTU row of C, ``(y + h/2) >> 7``. This is the row of
BR whenever BR is used, and it decides the window row of section 5.3 for a
CU that crosses a CTU row boundary.

5.2 Candidate selection
-----------------------

For each target list ``X`` (L0 and L1) the result is taken from the BR entry
when BR is used and that entry gives a candidate for ``X``. Otherwise it is
taken from the C entry, and ``lk_rsp_lX_center`` is set whether or not C gives
a candidate. When neither gives a candidate, ``lk_rsp_lX_valid`` is low and
the vector is zero. A response that needed no memory access (a CU outside
the picture, a size outside 2 to 7, or a miss of section 5.3) has both valid
bits and both center bits low and every vector zero.

An entry gives a candidate for ``X`` as follows, after the standard's
derivation of collocated motion vectors:

1. When both prediction flags are clear (intra), there is no candidate.
2. The collocated list is L1 when ``l0_pred`` is clear, and L0 when only
   ``l0_pred`` is set. When both are set it is ``X`` if
   ``NO_BACKWARD_PRED`` is set, and otherwise L1 if ``COLLOCATED_FROM_L0`` is
   set and L0 if it is clear (the standard's list N).
3. When the long-term flag of the target (``LT_L0`` or ``LT_L1``) differs from
   the collocated list's ``lt``, there is no candidate.
4. Otherwise ``td`` is the collocated list's ``dist`` and ``tb`` is the
   target's ``TB_L0`` or ``TB_L1``. When the target is long-term, or
   ``td = tb``, or ``td = 0``, the decoded vector is taken unscaled and each
   component is clipped to Clip3(-131072, 131071, v). The clip matters only
   for a stored component that decodes to 131072.
5. Otherwise ``tx = (16384 + (|td| >> 1)) / td`` (division rounded toward
   zero), ``f = Clip3(-4096, 4095, (tb * tx + 32) >> 6)``, and each component
   is ``Clip3(-131072, 131071, Sign(f * v) * ((|f * v| + 127) >> 8))``, where
   ``v`` is the decoded component.

5.3 Window
----------

The unit keeps an eight-column window of the collocated CTU row, which is the
CTU row of the lookup (section 5.1). Column ``c`` is kept in slot ``c mod 8``.
A slot is invalid, fetching or valid. Let ``h`` be the highest CTU column
that any waiting or accepted lookup of the current CTU row has needed since
the row began. The unit keeps every column from ``h - 1`` to
``min(h + 2, last column)`` valid or fetching. It fetches one column at a
time, always the oldest missing one, and waits for that column's slot while
the slot still holds a column in use rather than fetching a younger column
first. A slot is released for a new column only when no waiting or accepted
lookup of the current row needs its old column.

A lookup waits at its lane until every column that its own positions need is
valid. A lookup that needs a column older than ``h - 1`` which its slot no
longer holds, valid or fetching, is answered with no candidate for either
list and is counted in ``MISS_COUNT``. This test is made in every cycle in
which the lookup waits, because a fabric reset can abandon the fetch of such
a column after the lookup arrived. A position outside the picture is never
fetched.

A lookup of another CTU row opens that row once no lookup of the current row
that was waiting when the other row was first asked for is left in a lane.
Lookups of the current row that arrive while another row waits are held.
Once the waiting lookups have left, no lookup is sent to the banks until
every lookup already sent, second passes included, has left them. The unit
then invalidates every slot, sets ``h`` to the column of the opening
lookup's first position and starts its fetches, so a row may begin at any
column. A fetch of the old row that is still in flight runs to its end, and
its slot takes no new column before that. Lookups of the old row that are
still waiting are then lookups of another row, and their row is opened again
in turn. When lookups of several other rows wait, the lanes take turns to
open the next row. A lookup of a row other than the current one keeps no slot
and does not raise ``h``. The first lookup after a picture start opens its
row in the same way.

The order of a row change can be seen at the ports. Take the lookups of the
old row that were sent to the banks before the row change, second passes
included, and of their responses those that are valid in a cycle after one in
which their lane showed no response, with ``lk_rsp_ready`` high. The first
read address of the new row's refill is accepted on the AXI AR channel no
earlier than 5 ``clk_core`` cycles plus 3 ``clk_fab`` cycles after any such
response (8.75 ns at the clocks of section 2.1). A response of this kind
leaves its lane's buffer at most 3 cycles after its lookup left the banks,
while any other may have waited there behind earlier responses of the lane.
The row changes at the earliest in the cycle after the last lookup leaves the
banks, the new row's first fetch command is written into the crossing 7
cycles after the row change, and the AR channel can accept it 3 ``clk_fab``
cycles after that.

From release 1.1 the unit counts the cycles in which lookups wait for the
window. A lookup stalls in a cycle in which it stands at its lane's window
check (the second cycle after it is taken, or later while it waits there)
and a column that its positions need is not valid in the window, including
every column of a row that is not yet open. A lookup that is answered there
as outside the picture does not stall, and one that is answered as a miss
stalls until the cycle in which the miss is found. Cycles lost after the
window check, to bank conflicts, second passes or a full response buffer,
and cycles spent behind another lookup of the same lane are not stalls of
that lookup. ``STALL_COUNT`` (section 7) counts the ``clk_core`` cycles in
which at least one lookup stalls, so it grows by at most one a cycle however
many lanes stall together.

The ports show the stalls in two ways. Let a lookup be taken in cycle ``t``
and have its response valid in cycle ``r``.

- A lookup answered through the banks stalls only in cycles ``t + 2`` to
  ``r - 13``, and one answered as a miss only in cycles ``t + 2`` to
  ``r - 3``. A lookup that a core reset clears stalls only from ``t + 2``
  until the cycle before the reset reaches the logic (section 2.2). Every
  counted cycle lies in such an interval of some lookup, so over any run
  ``STALL_COUNT`` grows by no more than the number of cycles covered by
  these intervals. A run without misses and resets in which every lookup
  answers in exactly 14 cycles leaves it unchanged.
- A lookup that is answered through the banks, meets no bank conflict and
  is alone in the unit answers in exactly ``14 + s`` cycles, where ``s`` is
  the number of cycles it stalled, and ``STALL_COUNT`` grows by exactly
  ``s``. Alone means that every earlier lookup has been answered by cycle
  ``t`` and that no other lookup is taken from ``t`` until ``r``, and the
  two reads of ``STALL_COUNT`` that measure the growth must lie at least
  50 ns before ``t`` and after ``r`` (section 7.2). The second cycle of
  section 5.4 is the window check, and a lookup leaves it in the first cycle
  in which every column it needs is valid. A lookup outside the picture, or
  whose ``log2w`` or ``log2h`` is outside 2 to 7, is answered at the window
  check and never stalls. Alone, it answers in exactly 4 cycles.

5.4 Ordering, latency and throughput
------------------------------------

Each lane accepts at most one request a cycle. Responses on one lane may
return out of request order; the tag identifies them. A lookup that meets no
bank conflict and whose columns are valid responds in exactly 14 cycles: if
the request is taken in cycle ``t``, its response is valid in cycle
``t + 14``. Center fallbacks within the same pass take the same 14 cycles.

Each lane keeps a response buffer of 16 entries and takes a request only when
a buffer entry is free for it. The entry is reserved when the request is
taken and freed by the response handshake, so at most 16 lookups of a lane
are outstanding. While ``lk_rsp_ready`` is low, responses collect there and
the lane stops accepting requests once all 16 entries are reserved. No
response is ever dropped. Finished responses of a lane leave in turn over the
buffer entries, so a response is never held back indefinitely by later ones.

Four lookups a cycle are accepted when the four lanes address four different
banks at their first positions. The bank of the first position is BR's when
BR is used and C's otherwise. A bank conflict costs at least one cycle:

- Two lanes whose first positions fall in one bank are served round-robin;
  the loser waits one cycle.
- When BR and C fall in one bank and in 8x8 rows of equal parity, the bank
  is kept free of other lookups in the following cycle.
- When C falls in another bank, a secondary read is sent there in the same
  cycle if that bank has no first position to serve, and otherwise it is
  dropped. Of several secondaries for one bank, the one of the lowest lane is
  sent. A lookup whose secondary was dropped and that needs C takes a second
  pass through the banks, which goes ahead of the next first pass of its
  lane.
- A bank whose refill has waited 8 cycles is left without a lookup for one
  cycle.

Aligned CUs 32 samples or wider place BR in the same bank, so mode decision
should spread such lookups over cycles. A picture whose collocated entries
are mostly intra makes most lookups need C, and under full load most of
those whose C lies in another bank take a second pass.

6 Write-back
============

A beat's entries are rounded and clipped as section 4 gives, and entry ``k``
is written to bank ``k`` of the staging store. A CTU's beats may come in any
order. The beat with ``wb_last`` set closes the CTU; its ``wb_ctu_x`` and
``wb_ctu_y`` give the CTU's place. The unit then writes the CTU's 256 entries
to memory in 8 bursts, in address order. When two closed CTUs wait, the order
in which they are written is free, and each is written in address order.
Entries that no beat of the CTU wrote hold unspecified values in memory, so
every beat of a CTU inside the picture must be sent.

Two CTUs are staged at a time. ``wb_ready`` is low while the CTU to be written
next has no free staging half, during a picture start, and during reset.

The collocated field in memory holds each CTU as 2 KB at
``BASE + (ctu_y * CTUS_PER_ROW + ctu_x) * 2048``, where
``CTUS_PER_ROW = ceil(PIC_WIDTH / 128)``. Within a CTU the 256 entries are in
raster order of 8x8 blocks, 8 bytes each, little-endian, so one AXI beat holds
entries ``2i`` (bits 63:0) and ``2i + 1``. Refill reads use ``COL_BASE`` and
write-back uses ``CUR_BASE``.

7 Registers
===========

7.1 Register map
----------------

The registers are in the ``clk_cfg`` domain. Reads of an unmapped address
return zero and writes to it are ignored. An address whose bits 1:0 are not
zero is unmapped. Bits that the table does not name, and bits 10:0 of
``COL_BASE`` and ``CUR_BASE``, read as zero. The table below lists the
registers.

=======  ================  ======  ==========  ==================================================
Offset   Name              Access  Reset       Description
=======  ================  ======  ==========  ==================================================
0x00     ``CTRL``          W       0           bit 0 ``START``: picture start; reads as zero
0x04     ``STATUS``        R       0           bit 0 ``BUSY`` (picture start pending), bit 1 ``LOST_WB``, bit 2 ``AXI_ERR``, bit 3 ``READY`` (a picture is running)
0x08     ``PIC_SIZE``      RW      0           bits 13:0 ``PIC_WIDTH``, bits 29:16 ``PIC_HEIGHT``, in luma samples
0x0C     ``COL_BASE``      RW      0           collocated field base, bits 10:0 ignored
0x10     ``CUR_BASE``      RW      0           current field base, bits 10:0 ignored
0x14     ``PIC_PARAMS``    RW      0           bits 7:0 ``TB_L0``, 15:8 ``TB_L1`` (signed), 16 ``LT_L0``, 17 ``LT_L1``, 18 ``NO_BACKWARD_PRED``, 19 ``COLLOCATED_FROM_L0``
0x18     ``MISS_COUNT``    R       0           lookups answered for a column older than the window, saturating at 2^32-1
0x1C     ``CLEAR``         W       0           bit 0 clears ``LOST_WB``, bit 1 clears ``AXI_ERR``, bit 2 clears ``MISS_COUNT``, bit 3 clears ``STALL_COUNT`` (release 1.1); reads as zero
0x20     ``ID``            R       0x544D5650  constant
0x24     ``STALL_COUNT``   R       0           ``clk_core`` cycles in which a lookup stalls at the window check (5.3), saturating at 2^32-1; release 1.1
=======  ================  ======  ==========  ==================================================

7.2 Register writes during a picture
------------------------------------

The core uses a copy of ``PIC_SIZE``, ``COL_BASE``, ``CUR_BASE`` and
``PIC_PARAMS`` that is loaded only at a picture start. A write to these
registers during a picture changes only the register file; the running
picture is unaffected, and the new value takes effect at the next picture
start. A write while ``BUSY`` is set is acknowledged only when ``BUSY`` clears.
A status event in the core (a miss, a stall cycle, a lost CTU, an error
response, or the end of a picture start) is seen in ``STATUS``,
``MISS_COUNT`` or ``STALL_COUNT`` within 50 ns. ``LOST_WB``, ``AXI_ERR``,
``MISS_COUNT`` and ``STALL_COUNT`` are kept in the register file, so a core
reset leaves them and a configuration reset clears them. A ``CLEAR`` write
takes precedence over a status event that reaches the register file in the
same cycle.

The core collects misses and stall cycles between two status transfers in
counts of its own, of at most 1,023 each, and a transfer adds them to the
counters. A transfer leaves at most every 30 ns, so in normal operation no
event is lost. While the configuration crossing is in reset no transfer
leaves, and the core keeps collecting: the first transfer after the
handshake adds at most 1,023 of each kind, counted from the last transfer
before the reset. A core reset clears the core's counts. The counters
saturate at 2^32-1 and then hold until cleared.

Where a read, a clear and an increment meet, the outcome is the following.
A read returns the counter as it stood before the cycle of its access, so
events that reach the register file in that cycle appear in the next read.
A ``CLEAR`` write clears the counters that its bits name, and the events
that reach the register file in the same cycle are lost for those
counters and added to the others. Bits 2 and 3 of one write clear both
counters in the same cycle.

7.3 Picture start
-----------------

Writing ``START`` sets ``BUSY``. The core then stops accepting lookups and
write-back beats, waits until every accepted lookup has left the banks and
every staged CTU has been written to memory and acknowledged, loads its copy
of the picture registers, invalidates the window, clears ``BUSY`` and sets
``READY``. Lookups and write-back are accepted again from the next cycle.
``BUSY`` clears together with the status that follows the start, so a
``STATUS`` read that shows ``BUSY`` clear also shows the new ``READY``.
``READY`` stays set while a later start is pending. After a core reset
nothing is accepted until the first picture start. The beats of a CTU that
has not been closed by its last beat before ``START`` is written are dropped,
and beats taken after the start belong to the new picture.

A picture start does not wait for a refill fetch in flight, and a fetch
that the window has asked for behind it does not hold the start either. The
fetch in flight finishes with the field base and row length of the picture
that was current when it began, so its reads stay in the old collocated
field, and no fetch of the new picture starts before its entries are
written. A fetch that the window asked for but the memory engine has not
begun when the start completes is not made, because the start invalidates
the window. At the ports, a start whose accepted lookups no longer wait for
a column therefore completes while the fabric holds ``axi_arready`` low. The
fetches of the old field that can follow the ``START`` write are those begun
before the start completed: the fetch in flight at that moment, and any fetch
begun while accepted lookups and write-back drained. Every fetch that begins
after ``BUSY`` reads clear reads the new picture's field.

The table below gives the outcome at the ports where a start meets a
queued fetch and other events.

===================================================  ==========================================================================
Case                                                 Outcome at the ports
===================================================  ==========================================================================
the engine can begin the queued fetch as the start   the engine begins no fetch from the cycle in which the start completes
completes                                            until the window is invalidated two cycles later, so the queued fetch is
                                                     either begun earlier and read in the old field, or not made
the fetch in flight returns its last beat as the     the queued fetch is not made, and the next read address is of the new
start completes                                      picture
core reset during a start with a fetch queued        the start is abandoned and ``BUSY`` clears, as for any core reset
                                                     (section 2.2); no read address of the queued fetch follows
fabric reset during such a start                     the start completes once the write-back is idle; if the fabric crossing is
                                                     back in use before that, the engine may begin the queued fetch, which then
                                                     reads the old field; a fetch still queued when the start completes is not
                                                     made
configuration reset during such a start              a start that completes drops the queued fetch; an abandoned start leaves it
                                                     queued for the running picture, which makes it as usual
a lookup of the new picture needs the column that    the column is fetched again from the new picture's field, and the lookup
the dropped fetch would have filled                  waits for it as for any column not yet valid
``STALL_COUNT`` across the start                     counted as in section 7.2: lookups accepted before the start count their
                                                     stall cycles while they drain, and a lookup of the new picture that waits
                                                     for a column counts as any other
===================================================  ==========================================================================

Releases 1.0 to 1.3 do not meet the first paragraph when the window has a
fetch waiting behind the one in flight. The start then waits until the
memory engine takes the waiting fetch, which it does only after the fetch in
flight has returned its last beat, and the waiting fetch then reads the old
field after the start. The start is late by up to one fetch of the fabric's
time, and it does not complete while the fabric holds the read addresses of
the fetch in flight. The testbench's ``queued_fetch`` test shows it. Release
1.4 meets the section.

8 Contention
============

The table below gives the outcome wherever two requests meet on one address
or resource.

=====================================================  ===============================================================================================================
Case                                                   Outcome
=====================================================  ===============================================================================================================
two lanes whose first positions are in one bank        round-robin among the lanes; the loser retries the next cycle
primary and secondary reads for one bank in one cycle  the primary is served and the secondary is dropped; its lookup takes a second pass if it needs C
secondary reads of several lanes for one bank          the lowest lane's is sent; the others are dropped as above
second pass and first pass of one lane                 the second pass is sent first
BR and C in one bank, same row parity                  both read in consecutive cycles; the bank takes no other lookup in the second
lookup read and refill write on one macro              the lookup reads; refill writes in a free cycle, or in a cycle the router leaves free after 8 cycles of waiting
packer write and drain read on one staging macro       the packer writes; the drain reads in a free cycle, or takes a cycle from the packer after 8 cycles of waiting
write-back into a staging half not yet drained         ``wb_ready`` stays low until the half is drained
two closed CTUs waiting to be written                  order free; each CTU is written in address order (6)
register write during a picture                        takes effect at the next picture start (7.2)
lookups offered across a picture start                 those taken before acceptance stops see the old picture, the rest the new one (7.3)
lookup to a column in the window but not yet valid     waits until the column is valid
lookup to a column older than the window and released  answered with no candidate and counted in ``MISS_COUNT``
``CLEAR`` write and a status event in one cycle        the clear wins for the counters and bits that it names (7.2)
register read and a status event in one cycle          the read returns the value before the event (7.2)
lookups of two CTU rows                                the row changes once the current row's lookups that were waiting have left their lanes (5.3)
responses of one lane                                  may return out of request order
refill read and write-back to the same memory address  order is free; the two fields must not overlap
=====================================================  ===============================================================================================================

9 Partition ports
=================

The bank partition ``tmvp_bank`` is instantiated four times (``u_bank0`` to
``u_bank3``). Every partition input and output is registered next to its pin
inside the partition. The input registers of ``lk_valid``, ``rf_valid``,
``st_valid`` and ``dr_req`` take ``rst_core_n`` at the pin, and the rest of
the partition takes it one cycle later, so a transfer in the first cycle
after the reset is kept. Bank ``b`` holds the 8x8 columns ``x8`` with
``x8 mod 4 = b``; within a CTU its column index is ``x8 >> 2 mod 4``.

An entry of slot ``s``, 8x8 row ``r`` and bank column ``k`` is in window
macro ``r mod 2`` at address ``s*32 + (r >> 1)*4 + k``. A staging entry of
half ``p`` is at address ``p*64 + r*4 + k``.

The table below lists the partition's ports.

=====================  =====  ======  ===============================================================
Port                   Dir    Width   Description
=====================  =====  ======  ===============================================================
``clk_core``           in     1       clock, gated at the top
``rst_core_n``         in     1       synchronous reset, from the top's core reset synchronizer
``scan_en``            in     1       scan shift enable
``scan_in``            in     1       scan chain input
``scan_out``           out    1       scan chain output
``lk_valid``           in     1       lookup read (primary or secondary)
``lk_ticket``          in     8       returned unchanged on ``rs_ticket``
``lk_a_slot``          in     3       first position: slot
``lk_a_row``           in     4       first position: 8x8 row in the CTU
``lk_a_col``           in     2       first position: bank column
``lk_a_center``        in     1       the first position is C (BR not used, or a secondary read)
``lk_b_valid``         in     1       C is also in this bank and is read if needed
``lk_b_slot``          in     3       C: slot
``lk_b_row``           in     4       C: 8x8 row
``lk_b_col``           in     2       C: bank column
``rs_valid``           out    1       result, exactly ``BANK_LATENCY`` cycles after ``lk_valid``
``rs_ticket``          out    8
``rs_l0_valid``        out    1       candidate for L0
``rs_l0_center``       out    1       the L0 result comes from C
``rs_l0_mvx``          out    18
``rs_l0_mvy``          out    18
``rs_l1_valid``        out    1
``rs_l1_center``       out    1
``rs_l1_mvx``          out    18
``rs_l1_mvy``          out    18
``rs_refill_wait``     out    1       a refill entry has waited 8 cycles for a free macro
``rf_valid``           in     1       refill write, one credit each
``rf_slot``            in     3
``rf_row``             in     4
``rf_col``             in     2
``rf_data``            in     64
``rf_credit``          out    1       one refill entry has been written to its macro
``st_valid``           in     1       staging write
``st_addr``            in     7
``st_data``            in     64
``dr_req``             in     1       drain read; never in the same cycle as ``st_valid``
``dr_addr``            in     7
``dr_valid``           out    1       drain data, exactly ``DRAIN_LATENCY`` cycles after ``dr_req``
``dr_data``            out    64
``pic_tb_l0``          in     8       per-picture constants, stable while lookups are in flight
``pic_tb_l1``          in     8
``pic_lt_l0``          in     1
``pic_lt_l1``          in     1
``pic_no_backward``    in     1
``pic_col_from_l0``    in     1
=====================  =====  ======  ===============================================================

The first position is read in the cycle after the input register. When
``lk_b_valid`` is set and the two rows differ in parity, C is read in the same
cycle from the other macro. When they share a macro, C is read in the
following cycle only if the first entry gives no candidate for some list; the
router keeps that cycle free. The result for each list comes from the first
entry when it gives a candidate, else from C when ``lk_b_valid`` is set.
``rs_lX_center`` is set when ``lk_a_center`` is set, or when the first entry
gives no candidate for that list and ``lk_b_valid`` is set, whether or not C
gives one. The ``pic_`` inputs are registered, so they must be stable from one
cycle before a lookup reaches the pins.

A bank may take a lookup in every cycle (``BANK_ISSUE_GAP`` is 1 with two
scalers and 2 with one). It holds up to ``REFILL_CREDITS`` refill entries,
writes whichever entry matches a macro that no lookup reads in that cycle, and
returns one ``rf_credit`` pulse for each entry written. A booked cycle in
which C turns out not to be needed is free for a refill write. The top starts with
``REFILL_CREDITS`` credits per bank. A slot becomes valid only when all four
banks have returned the credits of its last entries.
