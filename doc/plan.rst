..
   ----------------------------------------------------------------------------
   plan.rst : block plan, floorplan and clocking of the unit
   ----------------------------------------------------------------------------

=========================
Kirkham-TMVP block plan
=========================

The unit keeps the motion field of the collocated picture in a window of
eight CTU columns and answers up to four TMVP lookups a cycle, each with the
candidates of both target lists. It also packs the motion of the current
picture and writes it to memory, where it becomes the collocated field of a
later picture. Everything seen at the ports and registers is given in the
Kirkham-TMVP interface specification. This document gives the internal
structure, the physical plan and the decisions behind them.

1 Units
=======

The design has two levels. The partition ``tmvp_bank`` is hardened once and
placed four times (``u_bank0`` to ``u_bank3``). Bank ``b`` holds every 8x8
column ``x8`` with ``x8 mod 4 = b``. The table below lists the units.

===================  =========  ===========================================================
Unit                 Level      Function
===================  =========  ===========================================================
lookup router        top        four lanes, positions, window check, bank arbitration,
                                merge of primary and secondary results, response buffers
window               top        slot states, demand refill, row change, misses
write-back packer    top        rounding, packing, staging writes
memory engine        top        refill and drain, AXI4 master, fabric crossing
register file        top        register port, picture start, status
bank                 partition  window store, staging store, lookup read, list selection,
                                distance scaling
===================  =========  ===========================================================

``SCALERS_PER_BANK`` sets the number of scaling pipelines in a bank. With two,
a bank finishes a lookup every cycle and the unit four a cycle. With one, L1 is
scaled a cycle after L0, a bank takes a lookup every second cycle and the
latency grows by one cycle. The value is 2, fixed after the first synthesis
(section 14).

2 Lookup pipeline
=================

A lookup that meets no bank conflict passes the stages in the table below,
one cycle each, and each stage ends in the register that it names. A request
taken in cycle ``t`` is answered in cycle ``t + 14``, which meets the limit of
15 cycles. Stages 4 to 12 are the bank's ``BANK_LATENCY`` of 9 cycles in
``tmvp_pkg``. With one scaler it would be 10 cycles and the latency 15.

=====  =========  ==========================================================================
Stage  Level      Work and register
=====  =========  ==========================================================================
1      top        lane input register, or its skid entry
2      top        BR and C positions, use of BR, size and picture checks, window status
                  of both columns, into the second-stage register
3      top        round-robin arbitration per bank and choice of secondary reads, into the
                  issue register that drives ``lk_``
4      partition  input register
5      partition  SRAM read of the first position, and of C in the other macro
6      partition  decision from the raw flags of the first entry whether C is needed,
                  read register of the first entry, SRAM read of C in the same macro
7      partition  read register of C
8      partition  unpack, list selection and long-term check, into the selection register
9      partition  ``|tx|`` from the 256-entry table, choice of scaling, ``|tb|`` and the
                  decoded significand
10     partition  scale factor ``|tb| * |tx|`` (8 x 15 bits), rounding and clip to 13 bits
11     partition  products ``|f|`` times the significands of x and y (13 x 7 bits)
12     partition  shift by ``e - 1``, rounding, sign and clip to 18 bits, into the output
                  register that drives ``rs_``
13     top        merge of primary and secondary results by list, into the response
                  register
14     top        response buffer bypass or a finished buffer entry, into the lane output
                  register that drives ``lk_rsp_``
=====  =========  ==========================================================================

Every partition pin is registered next to the pin, so stages 3, 4, 12 and 13
are the registers on either side of the partition boundary and the paths
between levels run register to register. The derated SRAM access (about
240 ps) leaves time in stage 6 to decide from the raw flags of the first entry
whether C is needed. That figure rests on the typical-only SRAM model and is
an estimate. The lane's ``lk_req_ready`` is a register, so each lane has one
skid entry beside its input register for the request that arrives while the
second stage is held.

The first position is BR when BR is used and C otherwise. A C in the bank of
the first position travels with the primary read on ``lk_b_``. A C in another
bank is sent there as a secondary read in the same cycle when that bank has no
primary to serve, the lowest lane winning among several, and the router
merges both results at stage 13. A dropped secondary, when C is needed, sends
the lookup through the banks a second time as a C-only primary, ahead of the
next first pass of its lane. That case and a lost arbitration are bank
conflicts.

Each read carries an 8-bit ticket to the bank and back on ``rs_ticket``. It
holds the kind (final, split, secondary or second pass), the lane and the
lane's buffer entry. A split primary is one whose C was sent to another bank.
It is final when the first entry gives a candidate for both lists or when the
secondary came back in the same cycle, and otherwise it marks its entry for a
second pass.

The table below gives the figures that the testbench printed in its last
runs on the RTL (``+test=workload``, ``+test=mixed`` and ``+test=center``).

=====================================================  ==========
Figure                                                 Value
=====================================================  ==========
lookups per 1,000 cycles, four lanes, distinct banks   3,981
lookups per 1,000 cycles, mixed CU shapes              1,368
largest latency without bank conflict                  14 cycles
largest latency of center fallbacks, full load         14 cycles
largest latency of center fallbacks, light load        14 cycles
=====================================================  ==========

2.1 Response buffers
--------------------

The banks cannot stall, and a result comes back exactly ``BANK_LATENCY``
cycles after its issue whatever ``lk_rsp_ready`` does. The first plan had
only the lane output register, so a result that came back while
``lk_rsp_ready`` was low, or in the same cycle as the second pass of an
earlier lookup of the same lane, had no place and was lost (design review,
finding R14). Each lane therefore keeps a response buffer of 16 entries, a
change of the architecture that section 15 lists.

An entry is reserved when the request is taken and freed by the ``lk_rsp_``
handshake. A lane takes a request only while an entry is free, so it has at
most 16 lookups outstanding and every result has a place. The entry holds the
tag, the bank, slot, row and column of C for a second pass, and the two lists
of the result. A final result that finds an output register free bypasses the
buffer and is stored as well. A result that needs a second pass marks its
entry, whose C position is then sent from the buffer, and the second pass
fills only the lists that the first position left without a candidate.
Finished entries leave in turn through two output registers, so that
``lk_rsp_ready`` moves only the head and the full bits and reaches no load
enable. Sixteen entries keep one request a cycle going on every lane at the
14-cycle latency, as the workload run shows.

The buffers are the largest unit of the top. At the first synthesis they took
about 14,700 of the router's 23,670 cells (*First synthesis run*, section 2),
and their flags are among the registers that load in every cycle and get no
clock gate (section 8.1).

3 Entry format
==============

Each 8x8 block is one 64-bit entry with 30 bits per list. The packer rounds
each vector component to the standard's temporal storage format (a 6-bit
mantissa and a 4-bit exponent) in one ``tmvp_mv_round`` per component, 16 per
beat, and clips the POC distance to 8 bits. A list whose prediction flag is
clear, and an entry whose mask bit is clear, are stored as zeros. The bank
decodes the stored value to a 7-bit signed significand and an exponent; the
implied leading one of the standard is restored there. Bit positions and
formulas are given in the interface specification, section 4.

4 List selection and scaling
============================

Stage 8 applies the standard's derivation of collocated motion vectors to
each target list as the interface specification, section 5.2, gives it: no
candidate for an intra entry, the collocated list by the prediction flags and
the picture's ``NO_BACKWARD_PRED`` and ``COLLOCATED_FROM_L0``, and no candidate
on a long-term mismatch. Selection between BR and C happens before scaling, so
each list is scaled once. ``tx`` comes from a table of 256 entries indexed by
``td``. The scale factor ``(tb * tx + 32) >> 6`` is formed on magnitudes, and
a negative product is rounded with 31 in place of 32, which gives the same
result as the signed formula. The factor is clipped to 13 bits, and the
product of the significand and the factor is shifted by the exponent before
the rounding and clipping to 18 bits. A long-term target, ``td = tb`` or
``td = 0`` bypasses the scaling, and the unscaled vector is clipped to 18 bits
as well. The per-picture constants reach every bank on its ``pic_`` pins and
are stable while lookups are in flight.

5 Window and refill
===================

5.1 Rules
---------

The window follows the interface specification, section 5.3. Each slot is
invalid, fetching or valid and records its column. The engine takes one fetch
at a time on ``fetch_valid``/``fetch_ready``, reads the CTU column into the
read-return buffer with 8 AXI bursts, writes each entry to its bank on
``rf_`` within the bank's credits, and reports ``fetch_done`` or
``fetch_abandon``. The RTL fixes the following rules where the specification
leaves a choice.

- A slot is valid only from ``fetch_done``, which the engine gives when the
  credits of every entry it has sent are back. Entries still queued in a bank
  therefore never meet a lookup.
- A fetching slot is never given to another column. A fetch ends with
  ``fetch_done`` or ``fetch_abandon``, or unreported after a picture start.
- ``h`` is the highest column of a first position among the lookups of the
  current row in the lanes' second stage, taken as a maximum over two cycles.
  The lower bound ``h - 1`` follows a cycle later. A late ``h`` only delays a
  fetch ahead of need or a miss answer.
- The window fetches the oldest missing column of ``h - 1`` to
  ``min(h + 2, last column)`` and waits for its slot while that slot still
  holds a column in use. It does not skip ahead to a younger one. The choice
  is made a cycle ahead and dropped when any slot changes in that cycle, and
  only one fetch request is open at a time.
- A slot is in use for ``BANK_LATENCY + 1`` cycles after an issue register
  reads it, while a second pass needs it, and while a lookup of the current
  row in the lanes' second stage needs it.
- A miss is any needed column below ``h - 1`` that its slot no longer holds,
  valid or fetching. The test is repeated in every cycle in which a lookup
  waits, because a fabric reset can abandon the fetch of an old column after
  the lookup arrived.
- A lookup of another row opens it once no lookup of the current row that
  was waiting when that row was first asked for is left in a lane. Lookups
  of the current row that arrive while another row waits are held. Issue to
  the banks then stops until every lookup in the banks, every partial result
  and every second pass has finished, and the window changes row. The lane that opens the next row is taken
  round-robin, so that with three rows asked for at once none waits behind
  the other two indefinitely.
- A row change does not wait for the fetch in flight. A fetching slot stays
  busy as stale, takes no new column, and turns invalid instead of valid
  when its ``fetch_done`` or ``fetch_abandon`` arrives.
- A picture start does not wait for the fetch in flight either. The engine
  lets it finish without ``fetch_done`` or ``fetch_abandon`` and takes no new
  fetch until its entries are written and their credits are back.
- A lookup of another row keeps no slot and does not raise ``h``.
- ``fetch_abandon`` is given only for a fetch whose read data had not all
  arrived. The engine sends a column's entries to the banks only once the
  whole column is in its read-return buffer, so an abandoned fetch has sent
  none.

The window model (section 5.3) checks these rules as the RTL builds them.
Its first runs checked the rules as first written, in which the row changed
only with no lookup of the current row waiting and no fetch in flight
(findings W1 and W2 in section 5.6).

5.2 Bank port sharing
---------------------

The window store of a bank is two single-port 256x64 macros, even 8x8 rows in
macro 0 and odd rows in macro 1, so every column spans both macros. The table
below gives the port use of a lookup issued to the bank in cycle ``t``
(stage 3). Each cycle is named by the clock edge that starts the access.

==================================================  ====================
Access                                              Edge
==================================================  ====================
first position                                      end of ``t + 1``
C in the other macro                                end of ``t + 1``
C in the same macro (booked, read only if needed)   end of ``t + 2``
==================================================  ====================

The router issues nothing to a bank in the cycle after a same-macro pair, so
the booked edge has no other read. When the raw flags of the first entry show
that C is not needed, the bank leaves the booked edge to a refill write. The
bank model counts the booked edge as used in every case, which can only
lengthen the refill waits that it bounds.

A bank queues up to ``REFILL_CREDITS`` refill entries. At every edge it writes
the oldest queued entry whose macro no read uses at that edge and returns one
``rf_credit`` pulse for it. ``rs_refill_wait`` is raised while an entry has
waited 8 cycles or more. The router registers the flag, leaves the bank
without a lookup for one cycle and then ignores the flag for 4 cycles, which
covers the round trip to the bank and back. It never spends that free cycle
on a cycle that is already without a lookup, the gap after a same-macro pair
or the issue gap of a one-scaler bank, and frees the following cycle instead.
Without that rule a refill entry can starve (section 5.6, finding B1).

5.3 Window model
----------------

``model/murphi/window.m`` checks the protocol between lanes, window, engine
and bank queue at message level, with the rules of section 5.1 as the RTL
builds them. A lookup enters the model when it reaches the lanes' second
stage, where the window sees it, and leaves with its last bank read. The
model covers waiting, held and accepted lookups and their answers, slot
states (invalid, fetching, stale and valid) with their columns, the demand
refill with ``h``, release, the fetch request that waits while the engine is
busy, a row change with a fetch in flight, a row starting at any column, the
last column of the picture, a picture start with the fetch that finishes
unreported, a fabric reset that abandons a fetch, and the credit-based
completion with its queued entries. ``h`` is raised in a step of its own
after a lookup arrives, so a fetch choice or a miss test may still see the
old value, as with the lanes' two-cycle maximum. A lookup is answered only
after ``h`` has taken it in. A ``fetch_done`` or ``fetch_abandon`` that the
slot does not expect stops the run. The checks are the following.

- Ownership: no slot is given to another column while an accepted or active
  waiting lookup needs its column, every fetching or stale slot has exactly
  one fetch (the open request or the engine's), an accepted lookup finds
  every column it needs valid in its slot, and no fetch displaces a column of
  the window.
- Data: a lookup reads only entries written for its own column and row in
  the current picture, and never an entry that was not written.
- Order: no slot is valid while one of its entries is queued, a fetching
  slot that is not stale belongs to the current row, no lookup becomes
  active while another row waits unless it was active when that row was
  first asked for, and a waiting lookup sees at most two row changes.
- Deadlock: from every reachable state a state with every lane idle can be
  reached (a liveness property), and no state is without a move.

The liveness property shows that no lookup can be left without an answer for
good, but not that it is answered under every schedule. Starvation is
covered by the order check on active lookups. While another row waits, only
lookups that were already active are served, so the row changes once they
have left.

The model is cut to the smallest sizes at which requests collide. It runs
twice: with two lanes and every event, and with three lanes, which a held
lookup needs in order to block a slot (finding W3). The three-lane run has
one entry per column and no fabric resets or picture starts, and it raises
``h`` together with the lookup. The table below gives the sizes and what the
cut leaves out.

==========================  ==========  ===========  =============================================
Parameter                   Design      Model        What the cut leaves out
==========================  ==========  ===========  =============================================
lanes                       4           2 and 3      a fourth lookup waiting at the same time
slots                       8           4            none for the rules; columns ``c`` and
                                                     ``c + 4`` share a slot, so reuse still collides
columns in a row            up to 60    5            none; the window wraps and meets the last column
CTU rows                    up to 34    2            a third row, and with it the round-robin
                                                     choice of the lane that opens the next row
entries per column          256         2 and 1      none; only the last entry decides completion
refill credits per bank     4           1            queue order, which the bank model covers
delay of ``h``              2 cycles    one step     in the three-lane run, fetch choices and miss
                                        and none     tests made before ``h`` moves
==========================  ==========  ===========  =============================================

Entries carry their row and whether a picture start left their fetch
running, so data of any earlier row or picture is told apart. Each rule of
the model is one atomic step, so two events in one clock cycle are checked in
either order but not together. The RTL must update the window as one of
these orders does. A fabric reset and its release are one step, because the
engine only stalls while the fabric is down. In the runs without fabric
resets the engine takes an open request in the step that frees it, since the
step between commutes with every other rule. With fabric resets the take is
a step of its own, late by any time, because a reset that begins while the
engine is free keeps it from taking the request. Any waiting lane of the other row may open it, which
covers the round-robin choice. The engine sends each entry as it is read, so
a fabric reset may abandon a fetch with some entries queued. The RTL reads
the whole column before it sends an entry, which is one of the orders
covered. Bank arbitration, the use timer and second passes are folded into
the accepted state, which keeps the lookup's columns in use until its last
read. Response buffers, ``MISS_COUNT`` and lookups outside the picture
change no window state and are not modelled.

The picture start of section 18 is modelled with the refill request that the
window queues behind the fetch in flight. The fabric may hold a fetch's read
addresses for any time, and the start completes and invalidates the window
in two separate steps. The model checks that a pending start with every lane
idle can always complete, that a request the engine has not taken when the
start completes is dropped and never made, and that no fetch taken after the
start has completed issues read addresses. ``make model`` also runs the
start condition of releases 1.0 to 1.3 (``model-window-released``, two lines
changed and no fabric resets), which must fail the first of these checks
and passes only on that error. The model works in steps rather than cycles,
so it leaves out the exact timing and the four idle cycles that the control
unit counts, and also the write-back path and packer, the bursts within a
fetch, core and configuration resets, and the counters, ``STALL_COUNT``
among them.

5.4 Bank model
--------------

``model/murphi/bank.m`` runs the ports of the bank's window store cycle by
cycle. Each rule firing is one clock edge. The model holds the router's issue register with
both of its rules (the gap after a same-macro pair and the refill free cycle
with its ignore window), the bank input register, the booked edge, the refill
queue with the age of each entry, the ``rs_refill_wait`` and ``rf_credit``
registers, the engine's credits, and the macro tables. Primary and secondary
reads are both plain ``lk_valid`` reads at the bank, so the router may offer
any first position and C in every cycle. The checks are the following.

- A macro port serves at most one access an edge, so a refill write never
  displaces a read, and no lookup is issued into a booked edge.
- Every read returns the entry of the refill that made its slot valid.
- No refill entry waits more than 15 cycles in the queue.
- Credits are conserved, and no entry arrives without a credit.

The table below gives the sizes.

==========================  ======  =======  ============================================
Parameter                   Design  Model    What the cut leaves out
==========================  ======  =======  ============================================
slots                       8       2        none; one is refilled while the other is read
8x8 rows and bank columns   16, 4   parity   none; only the macro decides the port
refill credits              4       2        the wait bound at 4 credits, run separately
scalers per bank            2       2        an issue gap of 2, which only adds free cycles
refills in the data         all     one bit  data from two refills back
==========================  ======  =======  ============================================

The stages after the read register of C use no macro and only add a
constant delay, so they are left out. The staging macro, whose port serves
packer writes and drain reads under the same 8-cycle rule with
``staging_block``, is not modelled.

The longest wait of a refill entry is 15 cycles with 2 credits and 23 cycles
with the design's 4 credits. The second figure comes from a separate run of
the same model with 4 credits and 4 entries a refill (1,577,089 states in
about 220 s), which is too slow for the routine run. The model lets the
router act on ``rs_refill_wait`` in the cycle in which the flag is high. With
one more register on that path, as the RTL has it, the longest wait grows by
one cycle (16 with 2 credits) and every other check still holds.

5.5 Model runs
--------------

``make model`` generates each verifier with the Murphi compiler (Rumur
2025.02.02), compiles it with ``-O2 -mcx16`` and runs it on two threads from
the repository root. It fails when a verifier reports an error, when the
three-lane edits do not apply, or when a run passes five minutes. The table
below gives the last runs, which found no error.

=========  ==========  ============  ========
Run        States      Rules fired   Time
=========  ==========  ============  ========
window     4,471,432   17,752,024    185 s
window3    2,034,214   6,290,214     105 s
bank       80,325      1,195,265     8 s
=========  ==========  ============  ========

About half of each window run is the liveness pass that follows the search.
The times were taken on a shared machine with a load average of about 10.

5.6 Findings
------------

Run against the rules as first read, the models found the four faults in the
table below. Each is fixed by a rule of section 5.1 or 5.2, and each is a case
for the testbench. The window model now checks the fixes as the RTL builds
them and finds no further fault.

.. list-table::
   :header-rows: 1
   :widths: 6 10 52 32

   * - ID
     - Run
     - Failing sequence
     - Fix
   * - W1
     - window
     - Two row-0 lookups of columns 0 and 1 start the row and are answered,
       and the window starts the fetch of column 2. A row-1 lookup then
       changes the row while that fetch is in flight. The ``fetch_abandon``
       of a fabric reset, or the ``fetch_done``, arrives for a slot that the
       row change has invalidated, and a slot of the new row can turn valid
       with entries of the old one.
     - A fetching slot stays stale and takes no new column until its
       ``fetch_done`` or ``fetch_abandon``, which turns it invalid. A picture
       start frees the slot at once, and the engine lets the fetch finish
       unreported and takes no new fetch before its entries are written.
   * - W2
     - window
     - A row-0 lookup waits for its columns when a row-1 lookup arrives. With
       every old-row lookup blocked and none in the banks, the row changes at
       once. The row-0 lookup changes it back before the row-1 lookup is
       served, and so on. The row-0 lookup saw three row changes, and each
       discarded the window.
     - Lookups already active when another row is asked for are served
       first. Later lookups of the current row are held until the row
       changes.
   * - W3
     - window3
     - Lane 1 starts row 0 with a lookup of columns 0 and 1. Lane 2 then
       needs columns 3 and 4, so ``h`` becomes 4 and the lane 1 lookup is
       answered as a miss for column 1. Lane 0 asks for row 1. Lane 1 sends
       another row-0 lookup at column 0, which is held behind the change but
       keeps column 0 in slot 0. Column 4 needs slot 0, so lane 2 waits for
       column 4, the row change waits for lane 2, and lane 1 waits for the
       row change. With 8
       slots the same happens with columns 0 and 8.
     - A held lookup keeps no slot and does not raise ``h``.
   * - B1
     - bank
     - A refill entry for macro 0 waits while lookups read macro 0 in every
       cycle. Just before the router sees ``rs_refill_wait`` it issues a
       lookup whose BR and C share macro 0, so its free cycle falls on the
       booked edge. The router then ignores the flag for 4 cycles, and the
       pattern repeats. The entry was still waiting after 60 cycles.
     - The free cycle never falls on the gap after a same-macro pair.

Every check was also seen to fail on a seeded fault, as the table below
gives. The window runs were made on copies of the window model as it now
stands, and the bank runs on copies of the bank model. None of them is part
of ``make model``.

============================================================  =======  ==========================================================
Seeded fault                                                  Run      Check that failed
============================================================  =======  ==========================================================
fetching slot turned invalid at a row change                  window   every fetching slot has exactly one fetch
stale slot given to another column                            window   fetch displaces a window column
picture start leaves the fetch in flight reported             window   every fetching slot has exactly one fetch
picture start with a fetch request open                       window   every fetching slot has exactly one fetch
``fetch_done`` when the last entry is sent                    window   no slot valid while its entries are queued
only accepted lookups keep a slot                             window   slot released while a lookup needs its column
an abandoned fetch leaves its slot fetching                   window   every fetching slot has exactly one fetch
row change while an active lookup waits                       window   a waiting lookup sees a bounded number of row changes
current-row lookup not held while another row waits           window   no lookup joins the current row while another row waits
held lookup keeps its slot                                    window3  deadlock, no rule enabled
no miss answer while a lookup waits                           window   liveness, lookup never answered
window not clipped at the last column                         window   fetch outside the picture (range error)
slot turns valid when its last entry is sent                  bank     read of an entry never written
booked edge not counted as used by the refill                 bank     two accesses to one macro port in one cycle
no gap after a same-macro pair                                bank     lookup issued into a booked cycle
============================================================  =======  ==========================================================

5.7 Refill timing
-----------------

The engine takes one fetch at a time, and the phases of a fetch do not
overlap. It sends the 8 read bursts, writes the 128 beats into the
read-return buffer at one entry a cycle (256 cycles), sends the 256 entries to
the banks at one entry a cycle within the credits of each bank (256 cycles),
and gives ``fetch_done`` when the last credits are back. The table below
gives the time from the accepted fetch to ``fetch_done``, measured in a
simulation of the engine alone.

======================================================  =============
AXI slave                                               Cycles
======================================================  =============
ready in every cycle, short read latency (best case)    528
typical                                                 580
ready in 30% of cycles, read latency of 200 cycles      about 1,100
======================================================  =============

At 8K120 a core takes a CTU every 8,192 cycles (16,384 luma samples at two a
cycle), and a CTU row needs one new collocated column for each CTU, so even
the slow case leaves the refill well ahead of need.

The crossing FIFOs between ``clk_core`` and ``clk_fab`` have the depths in the
table below.

=========================  ===========================================
FIFO                       Depth x width
=========================  ===========================================
read commands              2 x 24 (address bits 31:8)
write commands             2 x 24
write data                 4 x 128
read data                  4 x 129 (data and the error flag)
write responses            2 x 1 (the error flag)
=========================  ===========================================

6 Write-back, staging and drain
===============================

The packer takes one beat a cycle. It registers the beat, rounds the
components in two stages, and writes entry ``k`` to the staging macro of bank
``k`` at ``half*64 + row*4 + strip`` from its staging-write register. The same
address and write enable go to all four banks. One spare entry in the packer
absorbs the cycle that ``staging_block`` takes. Two CTUs are staged at a
time, one in each half of the 128x64 staging macro. The first CTU after a
reset or a picture start uses half 0, and the half changes after each last
beat. A picture start returns both halves to the packer, so the beats of a
CTU that its last beat has not closed are dropped and never written.

When the last beat of a CTU is written, the engine drains the half. It reads
one bank a cycle in raster order (the result is ``DRAIN_LATENCY`` cycles
after the read), fills the 256x64 write-out buffer, frees the half once the
reads are done, and writes the CTU as 8 bursts of 16 beats in address order.
When both halves wait, the older CTU is drained first, although the interface
leaves that order free. A drain read never shares a cycle with a packer
write. The packer has the port first, and a drain read that has waited
8 cycles raises ``staging_block``, which holds the packer for one cycle. The
layout of the collocated field in memory is given in the interface
specification, section 6.

The table below gives the drain times, measured in the same simulation.
Both are small beside the 8,192 cycles of a CTU at 8K120.

==============================================  ============
Interval                                        Cycles
==============================================  ============
last beat of a CTU to its half freed            258
last beat of a CTU to its last write response   528 to 988
==============================================  ============

A fabric reset loses the CTU that has sent any command or beat toward the
fabric and not yet received all its write responses, and sets ``LOST_WB``. A
CTU still staged, or still being drained into the write-out buffer, waits
until the crossing is back in use and is then written.

7 Memories
==========

All 14 macros are clocked by ``clk_core`` and are reached only through the
wrappers ``tmvp_sram_256x64`` and ``tmvp_sram_128x64``. The table below lists
them with the two sides that share each single port. The side named first has
priority.

===========================  ===================  =========  =====  ==================================
Use                          Macro                Level      Count  Port used by
===========================  ===================  =========  =====  ==================================
window store, even rows      ``fakeram_256x64``   partition  4      lookup reads, refill writes
window store, odd rows       ``fakeram_256x64``   partition  4      lookup reads, refill writes
write staging, two halves    ``fakeram7_128x64``  partition  4      packer writes, drain reads
read-return buffer           ``fakeram_256x64``   top        1      AXI read data, refill to banks
write-out buffer             ``fakeram_256x64``   top        1      drain from banks, AXI write data
===========================  ===================  =========  =====  ==================================

On both bank ports the lower-priority side asks for a cycle once it has
waited 8 cycles, and the unit that drives the other side leaves one free, so
nothing already issued is displaced. The macros have a typical timing view
only (read data 218 ps after the clock, 50 ps setup), so timing is signed off
with a 10% derate on them and every figure that rests on them is an
estimate. The kit's
Verilog of ``fakeram7_128x64`` is an empty stub, so the project supplies the
simulation model of both macros.

8 Clocking
==========

8.1 Root and fine gates
-----------------------

Each partition's ``clk_core`` is gated at the top by its own root gate
(``tmvp_root_gate``). The router, the engine and the packer each ask for the
clock of a bank one cycle ahead: a request bit high in cycle ``c`` keeps the
bank's clock running in cycle ``c + 1``. The root gate ORs the requests with
the core reset, stretched by 8 cycles after its release, and registers the
result beside the gate. The enable is computed a cycle early because the gate
sits near the clock root while the requesting registers are clocked at the
leaves, so the path to the gate loses the depth of the partition's tree. The
requests cover every lookup, refill, staging or drain access in flight and one
cycle after the last ``rs_`` or ``dr_`` valid, so that the valid bits clear.

Synthesis inserts fine gates for register groups that share an enable. Fine
gates open during reset, so that the reset reaches every register. At least
92% of the flops at each level sit behind a gate. In shift mode ``scan_en``
drives the test enable of every gate and holds it open.

Three groups of fine gates sit behind a coarse gate of their own, which opens
only in a cycle that writes the group: the entries of each response buffer
(1,272 fine gates of the top's 2,082), the packer's data registers and the
words of each FIFO between ``clk_core`` and ``clk_fab``. Without them every
fine gate's clock pin toggled while the unit was idle, and idle power was
22.4% of full load against the limit of 15%
(*RTL freeze: outlines, routes, sign-off*, section 4). Layout ties the coarse
gates' test enables to ``scan_en``, as it does for the fine gates.

At the first synthesis 96.1% of the partition's flops and 89.1% of the top's
own sat behind a gate (*First synthesis run*, section 3). After the
router's loads were put behind their valid bits, the top's share was 95.1%
(the gating script on the synthesized netlist of the CI run).

8.2 Insertion delay and skew
----------------------------

The insertion delay of ``clk_core`` is limited to 595 ps through the
hierarchy. It is split as 300 ps from the ``clk_core`` port to the partition
clock pins, the root gates included, and 295 ps from the partition pin to its
registers and macros. The top's own registers and SRAMs are balanced to the
partitions' registers, and the skew across the hierarchy is at most 100 ps.
Both are measured on the flat design by the project's own script.

The table below gives the measured figures at the slow corner on the final
layouts of both levels, read flat across the hierarchy by the clock tree
script (*RTL freeze: outlines, routes, sign-off*, section 4).

=================================  =====================  ==============
Point                              Figure                 Budget
=================================  =====================  ==============
``clk_core`` to partition pins     227 ps                 300 ps
partition pin to its registers     134 ps                 295 ps
core insertion delay, flat         364 ps                 595 ps
skew over 16,600 clock pins        38 ps                  100 ps
=================================  =====================  ==============

9 Crossings
===========

The crossings are listed in the interface specification, section 2.3. Data
between ``clk_core`` and ``clk_fab`` passes through asynchronous FIFOs
(``tmvp_async_fifo``) with Gray-coded pointers. Picture start and the picture
registers pass from ``clk_cfg`` to ``clk_core``, and status and ``CLEAR`` the
other way, through toggle handshakes in ``tmvp_cfg_cross`` with the data held
by the sender. Every synchronizer is a ``tmvp_sync2``.

Each crossing is reset as a whole. A side that enters reset tells the other
through a synchronizer. Both sides then hold their pointers, toggles and data
until both report that they have stopped, and only then clear them. Neither
side uses the crossing again until both report that they are out of reset.
Each side gives its logic an ``up`` level for that purpose. In a crossing
between ``clk_core`` and ``clk_fab`` the fabric side's level rises once the
core side has lowered its request, a few cycles before the core side's own,
and ``tmvp_axi_master`` raises ``axi_rready`` and ``axi_bready`` from it. No
response can come before the core side issues an address, as long as the AXI
slave is reset with ``rst_fab_n`` (interface specification, section 3.5).

10 Resets
=========

Each reset passes through ``tmvp_reset_sync``, which takes both its assertion
and its release through two flops of its own clock. Every register therefore
sees a synchronous reset, and an assertion close to a clock edge cannot
reach part of a pointer or a group of flops in one cycle and the rest in the
next. The clock must run while its reset is low. The banks take
``rst_core_n`` from the top's core synchronizer. Only control state and valid
bits are reset.

The table below gives what each reset alone clears inside the unit. The
externally visible behaviour and the minimum lengths, which include the
synchronizers and the handshake round trip of every crossing the domain
shares, are given in the interface specification, section 2.2.

=============  ====================================================================================
Reset          Clears
=============  ====================================================================================
core           lanes, response buffers, window, packer, engine, bank pipelines and refill queues,
               the core's copy of the picture registers; the core waits for the next picture start
fabric         AXI channel registers and the fabric side of the FIFOs; the engine abandons a fetch
               whose read data is still to come, loses a CTU that has sent anything toward the
               fabric without all its write responses back and sets ``LOST_WB`` (section 6)
configuration  register file and the configuration side of ``tmvp_cfg_cross``; the running
               picture keeps its values
=============  ====================================================================================

After a core reset the fabric side finishes any burst it has started from its
own beat count. Write beats then carry no strobes, and read data and write
responses are absorbed without setting ``AXI_ERR``. When a core reset and a
fabric reset overlap, which of them reaches the core first decides whether a
CTU with write commands or beats out sets ``LOST_WB``, because the core reset
clears the write-back engine and the core's pending status.

11 Scan
=======

The unit has 8 scan chains (``scan_in[7:0]``, ``scan_out[7:0]``). Chain ``b``
of 0 to 3 runs through partition ``u_bank<b>``. The top's own flops form two
``clk_core`` chains, one ``clk_fab`` chain and one ``clk_cfg`` chain, so no
chain crosses a clock domain and none needs a lockup latch. Synchronizer flops
stay off the chains. Flops are swapped to ``SDFH`` scan cells after the
floorplan and stitched by location after the first global placement. The
kit's ``SDFHx1`` has only an inverted output, so a chain may invert between
cells. In shift mode every clock port runs at 100 MHz and ``scan_en`` opens
every clock gate.

In functional mode ``scan_en`` is timed as a test input against ``clk_core``
at 30% of its period, rather than held by case analysis, because the chains
also serve transition-delay test by launch-off-shift. There the last shift
edge launches the transition and ``scan_en`` falls before the capture edge
one core period later, so it must reach every scan flop and clock gate within
that period at 1.0 GHz. Its paths into the fabric and configuration domains are
crossings, which keep the bound of 1,000 ps from the launch, and the launch
includes the core clock's insertion delay of about 330 ps. One buffer tree
from a port on the south edge took 420 ps to the far fabric loads and missed
by 88 ps (*tmvp: middle channel, clock tree, route*, section 5, run R8). The
port now stands on the east edge beside the fabric domain, and each clock
domain has a tree of its own, as have the instantiated root and coarse gates,
which take their clock up to 180 ps before the flops
(*RTL freeze: outlines, routes, sign-off*, section 2).

12 Floorplan
============

12.1 Partition
--------------

The partition's outline follows from its synthesized cell area, the
utilization target of 53% and the height-to-width ratio of 1.5. With ``A``
the planned cell area and ``K`` the SRAM footprints grown by their 2.16 um
halos, the exact core width is ``W = sqrt((A / 0.53 + K) / 1.5)`` and the
height ``H = 1.5 W``. The core is then set to the grid point of 8 sites in
width and 2 rows in height, near that outline, whose utilization
``A / (W H - K)`` lies nearest the target while the height-to-width ratio
stays within 1.5 +/- 0.02. ``A`` is the scan netlist's area times the repair
allowance, the growth from the scan netlist to the final layout. The first
floorplan took 1.06 and the final partition of that outline held 1.16
(*tmvp_bank: clock tree, routing, GDS and views*, section 3, run I). The
partition at RTL freeze held 1.12 (*RTL freeze: outlines, routes, sign-off*,
section 2, run K), and the outline is derived with that figure, as the table
below gives (*Closure at the frozen outlines*, section 2).

==================================  ====================
Quantity                            Value
==================================  ====================
synthesized cell area               891.9 um2
growth from the scan swap           98.3 um2
allowance for repair and tree       1.12
planned cell area ``A``             1,109.0 um2
SRAM keep-out ``K``                 2,084.4 um2
core ``W x H``                      52.704 x 79.380 um
height over width                   1.506
planned utilization                 52.8%
die                                 54.864 x 81.600 um
==================================  ====================

Both sides rounded up, as at RTL freeze, cost about 1.4 points of
utilization, and the 1.12 allowance holds only because hold repair pads no
end that already meets its margin (*Closure at the frozen outlines*,
section 2). The die's height is a whole number of 0.192 um periods, the
common period of the M4 and M6 tracks, so that the tracks of copies flipped
in y fall on the top's own tracks (*tmvp_bank: clock tree, routing, GDS and
views*, section 2, run I).

The three SRAMs stacked make a column of 105.6 um, 107.8 um with the halo,
which does not fit the derived height of 79.4 um. A single column would need
a core of 72 x 108 um and leave the partition at about 17% utilization, so
the SRAMs are divided between both long edges, tallest first
(*tmvp_bank: first floorplan and placement*, section 2). This is a change of
the architecture (section 15). The arrangement is as follows.

- The west edge holds the first window macro at the inner (south) end and the
  staging macro above it, 63.6 um in all, with pins facing east.
- The east edge holds the second window macro at the inner end, 42.0 um, with
  pins facing west.

Both window macros sit beside the lookup pins, and the staging macro is
nearest the staging and drain pins. The logic fills the 13.6 um between the
columns over the window macros and the full width above them. The SRAMs of a
column stand 0.48 um (ten M4 tracks) apart, so that the router can enter the
pin at the end of one macro clear of its neighbour's obstruction
(*tmvp_bank: clock tree, routing, GDS and views*, section 2, run E). Each SRAM
has a hard blockage over its halo and a 2.16 um soft blockage along its pin
edge, which global placement keeps clear for the hold buffers at the SRAM
inputs.

The ``lk_`` and ``rs_`` pins (115) are spread over the whole inner (south)
short edge on M5. The ``rf_``, ``st_``, ``dr_`` and ``pic_`` pins (240), the
clock, the reset and the scan pins are on the outer (north) short edge, at
least four M5 tracks (192 nm) apart. At two tracks apart the top's wires had
no room beside the partition's own wires at the edge, and two spacing faults
at one pin of both south copies stayed after detailed routing
(*RTL freeze: outlines, routes, sign-off*, section 3). No pin stands on a long
edge, because there the mirrored copies at the top face each other across the
1.08 um vertical channel, and copies flipped in y put such pins 24 nm off the
M4 tracks (*tmvp_bank: clock tree, routing, GDS and views*, section 2, run H).
Signals use M1 to M6, and the power pins are M6 straps.

The table below gives the final partition (run P of *Closure at the frozen
outlines*, sections 2 and 4, and its sign-off run) against its targets.
Timing at paths that touch the SRAMs, and every figure of the partition's
views for the top, rest on the SRAMs' typical-only model and are estimates.

===================================  ==================  ==============
Figure                               Result              Target
===================================  ==================  ==============
standard cells                       7,066               none
utilization, final                   52.8%               53%
die area (sign-off)                  4,476.9 um2         <= 4,500 um2
setup slack at SS (sign-off)         +45.4 ps            >= 0
hold slack at FF (sign-off)          +6.3 ps             >= 0
insertion delay at SS (sign-off)     129.0 ps            295 ps share
skew at SS (sign-off)                17.9 ps             100 ps
hold buffers                         4.57% of area       < 10%
SLVT cells                           3.8%                <= 28%
static IR drop                       0.40%               1.0% share
===================================  ==================  ==============

12.2 Top
--------

The top places the four partitions in a 2 x 2 array, mirrored so that every
lookup edge faces the horizontal middle channel and every outer edge the
north or south strip. The partitions block M1 to M6, and the top routes over
them on M7, which runs north to south. East to west wiring therefore has
three bands: the north strip, the middle channel and the south strip. The
lookups use the middle channel. Refill, drain and staging wiring of the north
banks uses the north strip and of the south banks the south strip. The
partition columns nearly abut, with a vertical channel of 1.08 um that holds
no row and puts the pins of mirrored copies on the same tracks as the others.
The units and ports are placed by edge, as the table below gives.

======  ====================================================================
Edge    Contents
======  ====================================================================
west    lookup ports, lane registers and router
north   write-back ports and packer
east    AXI ports, ``scan_en``, fabric domain, memory engine and its two macros
south   register port and scan chain ports, configuration domain in the south-east
        corner, ``clk_core`` and ``rst_core_n`` where the vertical channel
        meets the edge
======  ====================================================================

Channels between partitions are at most 12 um wide. M8 and M9 carry power
only.

Each band is sized from the wires that cross its busiest cut. A micron of
band height gives 30.9 signal tracks: M2 at 0.036 um pitch with a quarter
left by cell pins and rails, M4 at 0.048 um with 70% and M6 at 0.064 um with
60% beside the straps. The 460 lookup and response wires of the four banks
would need 14.9 um, so the middle channel stops at the 12 um limit (44 rows,
11.88 um, 367 tracks), and the other 93 wires reach the inner pins over the
partitions on M7 from the strips. Each strip carries the 240 refill, staging,
drain and picture wires of one bank and those 93 wires, at 70% of its tracks
because the router's own logic spills into the strips, which gives
``(240 + 93) / (30.9 x 0.7) = 15.4`` um, rounded to 58 rows of 15.66 um
(*tmvp: top outline and track counts*, section 2.1).

With ``A`` the planned cell area of the top, ``u = 0.52``, ``K`` the
partitions and SRAMs grown by their halos (0.54 and 2.16 um), the middle
channel and the channel beside the engine SRAMs, neither of which holds rows,
``H`` the sum of the band and partition heights and ``C`` the width of the
two partition columns with the vertical channel, the west and east strips
share the width ``S = (A / u + K) / H - C`` by the logic placed in each, the
router on the west, and the memory engine, the fabric side and the two engine
SRAMs on the east. The channel beside the SRAMs is as wide as the east strip
less the SRAMs with their halo and the partitions' halo, so ``K`` and ``S``
are solved together in a few passes. The repair allowance is the one measured
on the routed top on the final partition, whose cell area was 1.25 times its
scan netlist's (*Closure at the frozen outlines*, section 3, run T10). The
table below gives the outline.

==================================  ====================
Quantity                            Value
==================================  ====================
synthesized cell area               6,337.6 um2
growth from the scan swap           882.8 um2
allowance for repair and tree       1.25
planned cell area ``A``             9,025.5 um2
keep-out ``K``, SRAM channel too    21,969.7 um2
channel beside the SRAMs            462.1 um2
height ``H``                        206.40 um
columns ``C``                       110.81 um
west strip                          55.30 um
east strip                          24.62 um
core                                190.728 x 206.400 um
height over width                   1.082
planned utilization                 51.9%
die                                 195.048 x 210.720 um
==================================  ====================

A utilization of 52% and a near-square outline hold together here, because
the top's own logic is large beside the partitions. The ratio of 1.08 is set
by the channel limit, which moves lookup wires into the north and south
strips and makes them taller.

The track count on the globally placed top (``make tmvp-track-count``,
*tmvp: top outline and track counts*, section 3) leaves three crossings over
their tracks: the middle channel at the west column (133%), where every lookup
wire passes, and the vertical channel in the south strip (115%) and in the
middle channel (114%). North-south wires use at most 36% of M3, M5 and M7. The
router's return stage was first placed in the middle channel beside the bank
pins and took the tracks that the lookups need. The channel's rows are
therefore cut back to the strips, so that it holds no cells, which took the
trial global route from 3,145 tracks of overflow to 47
(*tmvp: middle channel, clock tree, route*, section 2, run K).

The channel between the east partition column and the engine SRAMs is
about 6 um wide and holds no rows. The core straps that fall in it lie inside
the partitions' or the SRAMs' halo, so the rails of its rows drew their
supply from far away, and the static drop there reached 2.0% against 1.5%
(*RTL freeze: outlines, routes, sign-off*, section 3, run T7).

The core's M6 straps are kept off the partitions and their halo while
the grid is built. The partition's view leaves its edge band and its empty
areas open, and core straps that ran into those openings put V6 vias beside
the partition grid's own, which broke the cut spacing rule
(*RTL freeze: outlines, routes, sign-off*, section 3).

12.3 Utilization
----------------

Utilization is the standard-cell area, without fill, taps and decap, divided
by the placeable area of the level. The placeable area is the core less the
footprints of SRAMs and partitions with their halos. The channels between
strips count as placeable, and the top's middle channel, which holds no rows,
does not. The targets are 53% in the partition and 52% at the top, measured
by the project's own script on the final layout, which holds each level
within half a point of its target. The final layouts give 52.8% in the
partition and 52.0% at the top (runs P and T11 of *Closure at the frozen
outlines*, sections 2 and 3). The top's keep-out counts the narrow channel
beside the engine SRAMs, which holds no rows (section 12.2).

12.4 Power grid and IR drop
---------------------------

The static IR drop limit of 2.5% per rail is split between the levels because
their drops add: 1.0% inside the partition and 1.5% at the top. The partition
grid ends in M6 straps, which the top reaches from M7. For the IR analysis each
256x64 macro draws 1.5 mW and each 128x64 macro 1.0 mW. The final partition
drops 0.40% and the final top 1.32% on VDD, with its supplies fed at the M9
straps (sign-off runs of *Closure at the frozen outlines*, section 4).

13 Cell list
============

A build-time script copies the kit's Liberty files into the build folder
without any logic cell below x1 drive in any threshold flavour (fillers and
taps stay) and without any SLVT flop, latch or clock gate, and prints the
counts that it removed. Synthesis, repair, clock tree synthesis, hold fixing
and ECOs at both levels read only these copies. SLVT cells are at most 28% of
the cells at each level, and hold buffers less than 10% of the cell area.
Each flavour loses 61 cells below x1 at each corner, and SLVT loses its 33
flops, latches and clock gates (*First synthesis run*, section 1).

14 Size
=======

The plan is 22,000 cells per partition and 14,000 cells of the top's own,
102,000 in all. The table below compares it with the first synthesis
(*First synthesis run*, section 2) and the routed layouts (runs P and T11 of
*Closure at the frozen outlines*, section 4). Macros are not counted.

=================================  ============  ============  ============
Figure                             tmvp_bank     tmvp (own)    four banks and top
=================================  ============  ============  ============
plan                               22,000        14,000        102,000
first synthesis                    5,823         34,723        58,015
routed layouts (P, T11)            7,066         53,797        82,061
=================================  ============  ============  ============

At synthesis the partition is about a quarter of its plan and the top's own
cells are 2.5 times theirs. Routed, with scan, the tree, repair and hold
buffers, the partition holds a third of its plan and the top 3.8 times, 80%
of the planned total. Most of the top's growth is the response buffers of section 2.1, about
14,700 cells, which the plan did not have. ``SCALERS_PER_BANK`` was to be the
value whose cell count comes nearest the plan. It stays at 2, because one
scaler would save only about 1,300 cells a bank, taking the partition further
from its planned size, and would halve the lookup rate
(*First synthesis run*, section 6).

15 Changes of the architecture
==============================

The table below lists the changes of the architecture since its first plan,
with the failing case that each answers. The design review keeps the first
two as findings C1 and C2, the third is the fix of its finding R1, and the
last is a change of the top floorplan.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Change
     - Failing case
     - Section
   * - Fixed bank latency with a response buffer of 16 entries per lane,
       reserved when a request is taken
     - A result that came back while ``lk_rsp_ready`` was low, or in the same
       cycle as the second pass of an earlier lookup of the lane, had no place
       and was lost, because the banks cannot stall (finding R14).
     - 2.1
   * - Partition SRAMs in two columns, one on each long edge
     - The derived partition core is 78.8 um high, and the single column of
       the plan is 105.6 um tall. Keeping the column needs a core of
       72 x 108 um at about 17% utilization against 53%.
     - 12.1
   * - Bank pipeline of 9 stages and a lookup latency of 14 cycles, against 8
       and 13 in the plan
     - A center fallback within the same pass needs the booked read of C and
       its read register (finding R1).
     - 2
   * - Middle channel of the top kept free of cells
     - The router's return stage was placed in the channel and took its
       tracks, and the trial global route overflowed by 3,145 tracks.
     - 12.2

16 Release 1.1: stall counter
=============================

Release 1.1 adds the read-only register ``STALL_COUNT`` (interface
specification, sections 5.3 and 7) to the released top by a functional ECO.
The partitions, their layout and their views stay those of release 1.0, and
the released RTL, constraints, flow scripts and settings are unchanged, so
that ``make`` still rebuilds release 1.0. The RTL and bench changes are
patches in ``eco/``, which make applies to copies in the build folder.

16.1 Logic
----------

The stall condition is formed in the router from the lanes' second-stage
registers, which the lanes already keep: a lane stalls when its second stage
holds a lookup that is not outside the picture, has no window hit and is not
a miss. The OR of the four lanes is registered in the router, one cycle
ahead of the event that reaches the control unit. The path through the
crossing then matches the misses':

=================  ==================  ===========================================  ==============
Unit               Clock               Registers added or changed                   Flops
=================  ==================  ===========================================  ==============
router             ``clk_core``        ``stall_any``, OR of the four lanes          1
control            ``clk_core``        ``status_stall_delta``, stall cycles since   10
                                       the last status transfer, saturating at
                                       1,023
crossing           ``clk_core``        ``snapshot_stall_delta``, held with the      10
                                       other snapshot fields
register file      ``clk_cfg``         ``stall_count``, saturating sum, cleared     32
                                       by ``CLEAR`` bit 3
register file      ``clk_cfg``         ``cfg_rdata``, read multiplexer with         (32 changed)
                                       address 0x24
=================  ==================  ===========================================  ==============

The snapshot fields are a qualified crossing, already listed in the top's
sign-off configuration by the pattern ``u_cfg_cross.snapshot_*``, so the new
field needs no entry of its own. Its data is held by the core from the
transfer until the configuration side echoes the toggle, as for the miss
count. The event bound of 50 ns still holds. An event passes the stall
register and the core's count (2 ``clk_core`` cycles), waits for the echo
of the transfer before (one round trip of 3 ``clk_cfg`` and 3 ``clk_core``
cycles, at most 18 ns) and is loaded 3 ``clk_cfg`` cycles after its own
transfer, which makes at most 35 ns, or 46 ns if every synchronizer misses
an edge. The same round trip bounds the time between transfers, so the core
collects at most 24 events of a kind between two transfers against its
limit of 1,023.

About 53 flops and 300 to 400 logic cells are added. The estimate is
replaced by the synthesized size of the patched RTL in section 16.3 before
the first ECO run.

16.2 ECO steps
--------------

The ECO is one flow stage on the release's final top database, as make
rebuilds it:

1. The patched RTL is synthesized with the release settings.
2. The registers whose fan-in differs between the release's netlist and the
   patched one, and the new registers, are found by comparing each
   register's input cone structurally. Register names are kept by
   synthesis, so both netlists and the database name them alike.
3. The cones of those registers are copied into the database with new gate
   and net names, their leaves joined to the database's nets of the same
   registers, ports and macro pins, and the old cones' gates that no longer
   drive anything are removed.
4. Fill is removed, every start cell is locked, and the new cells are
   placed at the centre of their connections and legalized, so that only new
   cells move.
5. New flops join the existing tree of their domain. A flop that no gate
   drives takes the leaf net of a near ungated flop, and a gate copied from
   the patched netlist takes the clock of a near released gate, at the same
   depth of the tree, in the x2 size that the release's tree step gave most
   of its gates. No released clock or scan-enable net takes more than two
   added loads, so that the arrivals at its released sinks barely move. No
   clock tree is built again.
6. New flops are swapped to scan flops and stitched into the nearest chain
   of their clock domain, between two flops of that chain.
7. Timing is repaired on the new logic alone, then the changed nets are
   routed by an incremental global route and a detailed route of the
   touched nets, and fill, GDS and the views follow.

16.3 Frozen figures
-------------------

The sign-off configuration of the ECO (``signoff/tmvp_eco1.toml``) compares
the final layout with the release's. Ports, pins, pin order, outline and
placement stay. The only exceptions are the gates of the released read
multiplexer that the copied one leaves without loads, which the stage
removes and lists by name. Fill is not compared.

Synthesis of the patched RTL with the release settings gives 36,625 cells
against 36,389, and 12,237 registers against 12,184. The comparison of the
two netlists (``scripts/eco_cones.py``) finds the figures below
(*ECO 1: stall counter on the top*, section 2).

==================================================  ========
Figure of the synthesized patch                     Count
==================================================  ========
registers added                                     53
registers whose input changes (``cfg_rdata``)       32
clock gates added, copies of the patched netlist's  9
logic cells in the copied cones                     361
nets inside the copied cones                        421
released nets read at the edge of the cones         223
logic cells of the released cones of ``cfg_rdata``  116
==================================================  ========

The goals of the ECO follow from these counts. Repair may add buffers on the
new nets, for which a quarter is allowed on top of the copied cells.

=================  ======  ===================================================================
Figure             Bound   Derivation
=================  ======  ===================================================================
cells added        530     1.25 x (361 + 53 + 9)
cells removed      145     1.25 x 116, since only gates of the released cones can lose their loads
cells resized      0       start cells are held during repair
cells moved        0       start cells are locked during legalization and repair
nets rerouted      1,030   1.25 x 822: the nets inside and at the edge of the cones (421 + 223),
                           the clock nets of 9 gates and 11 ungated flops (29), the scan-enable
                           leaves (at most 62) and chain links (55) of the added flops and gates,
                           and the 32 released inputs of ``cfg_rdata``
=================  ======  ===================================================================

17 1.1 GHz grade
================

The grade runs release 1.1 with ``clk_core`` at 1.1 GHz (0.909 ns) for cores
that need the faster clock. Its function, ports, registers and throughput in
cycles are release 1.1's: release 1.0's RTL with the stall counter's patch,
on release 1.1's bench at ``+period_ns=0.909``. ``clk_fab``, ``clk_cfg`` and
scan shift keep their clocks. Both levels are laid out anew as
``tmvp_bank_1100`` and ``tmvp_1100`` on the release's outlines, pins and pin
order, so that the grade drops into the same chip floorplan. The release's
floorplan, grid and scan scripts place the macros where they were, and take
the outline and the signal pins from the release's final layouts
(``kept_core``, ``kept_strips`` and ``kept_pins`` in the grade's settings).

17.1 Release 1.1 at the grade's period
--------------------------------------

Before any change, release 1.1's routed layouts (partition P, top ECO-E)
were timed at 0.909 ns with the grade's constraints and the flow's
parasitics, the partition alone and the top flat with all four partitions
(``scripts/endpoint_classes.tcl``). The table below gives each class of
failing endpoint with its count and worst slack at the slow corner. Hold at
the fast corner and shift mode failed nowhere, and no lane crossing between
the levels, root-gate enable or crossing between clocks other than through
``scan_en`` failed.

=====================================  ===========  =========  ===========  ==========
Class                                  Partition    worst ps   Flat top     worst ps
=====================================  ===========  =========  ===========  ==========
``scan_en`` to scan and gate enables   0                       1,336        -38.1
core reset synchronizer fan-out        0                       18           -59.5
top ports (``wb_``, ``lk_``)           0                       64           -43.7
engine address arithmetic, other       0                       23           -54.2
scalers                                26           -49.6      104          -49.6
SRAM read data to the booked address   14           -30.3      56           -30.3
all                                    40           -49.6      1,601        -59.5
=====================================  ===========  =========  ===========  ==========

17.2 Cycle budget
-----------------

The table below gives the budget of a register-to-register path in one core
cycle at the slow corner. The late derate of 5% on cells and wires comes out
of the logic's share, and the SRAMs' 10% out of their access time.

=================================  ===========  ===========
Item                               1.0 GHz      1.1 GHz
=================================  ===========  ===========
period                             1,000 ps     909 ps
setup uncertainty                  30 ps        30 ps
flop clock to output               about 45 ps  about 45 ps
flop setup                         about 30 ps  about 30 ps
logic and wire, derated            895 ps       804 ps
SRAM read, derated (stage 5)       240 ps       240 ps
=================================  ===========  ===========

The scalers and the booked center read lose 91 ps of logic time each. Both
are met at the grade by synthesis at 0.909 ns, with SLVT taken by repair
where a path needs it.

17.3 Partition edge
-------------------

Every partition port is registered beside its pin, so a path between the
levels is register to register at the top. The partition's constraints give
the top the same share of the cycle as in the release, 60%: 545 ps of
external delay on every partition input and output in functional mode,
which leaves the partition 364 ps for pin, buffer and flop, uncertainty
included. None of those paths came within 100 ps of failing at the grade's
period on the release's layout, and flat timing across both levels confirms
the split on each grade layout.

17.4 Crossings and ``scan_en``
------------------------------

Every crossing keeps its bound of one core period, now 909 ps, with
``-ignore_clock_latency`` and no hold check. ``scan_en`` is timed at speed
in functional mode for launch-off-shift test (section 11) with 30% of the
period as its input delay, 273 ps, counted from the mean register arrival of
``clk_core``. Into the scan flops and gates of ``clk_fab`` and ``clk_cfg``
it is a crossing, so their clock latency earns nothing. On the grade's first
top the launch stood at 639 ps (273 ps and a mean arrival of 366 ps) and a
far ``clk_fab`` enable needed 60 ps of setup at its slew of 30 ps, which
left 210 ps from the pin, while the tree took 356 ps. The release's tree
for each domain hung on the pin's own net together with the four
partitions' pins, so that repair put the whole die's buffering between the
pin and every domain. The grade gives each domain's tree, and the partition
pins, a root buffer of their own beside the pin, builds the trees of SLVT
buffers, and builds the clock tree of SLVT buffers, which takes about 30 ps
off the mean arrival that the launch counts from. The tree to the far
enables then took 236 ps.

The tree builder moves some clock gates after the scan enable tree has been
built, by up to 150 um at the top, and their test enables then run back
across the die from the buffer they were given (``scan_en`` to a packer gate
through 30 repeaters, -13.4 ps). A stage after the clock tree gives each
gate that stands more than 20 um from its tree buffer the nearest leaf
buffer of its domain.

The root gates of the partitions take their enables one cycle ahead from a
register beside the gate (section 8.1). At 1.0 GHz that path kept about
300 ps, so it keeps about 210 ps at the grade.

17.5 Threshold flavours, hold and area
--------------------------------------

Synthesis maps the top to LVT and RVT, and repair may use SLVT. The
partition is synthesized with SLVT as well, since at 0.909 ns LVT and RVT
alone add 13 um2 of logic to its 892 um2, more than the kept outline leaves
(see the end of this section), while with SLVT they add 3 um2. SLVT is held
far below its limit of 28%, under 12% at each level, because each SLVT cell
leaks several times as much as its RVT twin and idle power is bounded at
15% of full load.

The grade's closing stage on the routed database mends the last setup misses
by threshold swaps first, since a cell and its other flavours share one
footprint, so that neither area nor wiring changes. A clock gate whose
enable still misses takes its clock one delay buffer later: its enable comes
from a port or a far register while its clock arrives a tree's depth before
the registers behind it, which absorb the delay. Repair on extracted wires
then takes up the rest, hold at both corners included, and gives spare setup
slack back as area.

Faster cells on short paths cost hold. Hold is repaired at both corners with
a margin of 8 ps at each level, as in the release, against the 4 to 6 ps
by which flat timing reads hold inside a partition worse than the partition
alone. Hold buffers were 4.6% of the partition's cell area and 3.7% of the
top's in release 1.1, against the limit of 10%.

The outlines are kept, so utilization follows from the cell area alone:
52.5 to 53.5% in the partition and 51.5 to 52.5% at the top, within the half
point of the own check. Release 1.1 stood at 52.8% and 52.3%, which leaves
the grade about 1.3% of the partition's cell area and 0.4% of the top's
above, and 0.6% and 1.5% below. Vt swaps cost none of it, and sizing and
buffering must be given back where slack allows.

17.6 Clock tree
---------------

The grade's constraints hold every pin of the clock paths to 70 ps at every
corner (``set_max_transition -clock_path``), and the tree builder aims its
leaves at that limit. The sign-off bar is 60 ps at the clock pins of the
registers at the typical corner. On the release's final trees the slow
corner's slews were 1.20 to 1.26 times the typical ones (partition 69.0 ps
against 54.9 ps, flat top 81.0 ps against 67.7 ps), so 70 ps at the slow
corner keeps the typical one under 70 / 1.197 = 58.5 ps where that ratio
holds. On the grade's top the worst pin read 64.2 ps at the slow corner and
61.2 ps at the typical one, at the input of a tree buffer where the ratio is
only 1.05, while the registers' clock pins stayed within sign-off's bar.
The clock-slew script reads every pin of the trees on the final layouts in
both modes at each corner, and ``make signoff`` fails where one is over.
The insertion delay limit of 595 ps and the skew limit of 100 ps are the
release's, and so is their split of 300 ps to the partition pins and 295 ps
inside.

17.7 IR drop and idle power
---------------------------

Dynamic power scales with the clock. The locked limits scale the SRAMs'
power for IR by 1.1 (1.65 mW for each 256x64, 1.1 mW for each 128x64), and
the logic draws about 1.1 times the release's current, so the drops of
release 1.1, 0.40% in the partition and 1.32% at the top, grow to about
0.44% and 1.45% against their shares of 1.0% and 1.5%. The top's margin is
small and is judged by the sign-off run on the grade's layout.

Idle power, with the clocks running and no traffic, is mostly the clock
tree up to the gates and leakage. The tree's part scales with the clock like
the full load, and leakage does not, so the idle share changes little from
release 1.1's 11.4% unless SLVT raises the leakage.

17.8 Implementation and results
-------------------------------

Both levels are laid out by the release's stages under their own settings
(``flow/settings/tmvp_bank_1100.tcl`` and ``flow/settings/tmvp_1100.tcl``),
with two stages of the grade's own: after the clock tree, clock gates that
the tree builder moved far take a near leaf of the scan enable tree
(``flow/scan_reattach.tcl``), and before fill a closing stage takes the last
misses on the routed database (``flow/closure.tcl``). Each class of section
17.1 was closed at its cause, as the table below summarizes (*1.1 GHz
grade*, sections 3 and 4).

=====================================  ==================================================
Class                                  Measure
=====================================  ==================================================
scalers, booked SRAM read              synthesis at 0.909 ns; repair with SLVT
core reset fan-out, engine arithmetic  synthesis at 0.909 ns; repair with SLVT
top ports                              port registers held by the release's floorplan
``scan_en`` into ``clk_fab``           a root per domain beside the pin, SLVT trees, SLVT
                                       clock buffers, moved gates reattached
clock gates with late enables          one delay buffer ahead of the gate, in the closing
                                       stage
=====================================  ==================================================

The table below gives the grade's main figures from the sign-off runs of
both levels and the project's own scripts on the same layouts.

==================================  =====================  =====================
Figure                              Partition              Top
==================================  =====================  =====================
setup, SS / hold, FF (sign-off)     +22.1 ps / +7.1 ps     +15.5 ps / +5.3 ps
flat setup / hold, both modes                              +9.5 ps / +5.0 ps
core insertion delay / skew, flat                          371 ps / 58 ps
SLVT share                          5.7%                   7.4%
hold buffers, share of cell area    4.76%                  2.92%
static IR drop                      0.44%                  1.44%
utilization                         53.41%                 51.10%
idle power, share of full load                             10.3%
==================================  =====================  =====================

The idle share is that of the release 1.3 run, whose idle window opens on a
quiet fabric; release 1.2's window gave 11.8% (*Release 1.3*, section 3).

The top's utilization stands under its band, since the grade's top holds
209 um2 less cell area than release 1.1's on the same outline. It is listed
as open with its cause (*1.1 GHz grade*, section 6).

18 Release 1.4: picture start without the queued fetch
=======================================================

Release 1.4 corrects the picture start of releases 1.0 to 1.3, which waits
for a refill fetch that the window has queued behind the fetch in flight
(interface specification, section 7.3). The correction is a functional ECO
on release 1.1's routed top and on the 1.1 GHz grade's routed top. The
partitions, their layouts and views, the released RTL and release 1.1's
patches stay as they are. The RTL change is ``eco/start_idle_rtl.patch``,
applied after ``eco/stall_count_rtl.patch``.

18.1 Logic
----------

The router's idle flag, one of the three that the start waits for, no
longer includes the window's refill request. The control unit's idle count
reaching 3 is passed to the router as ``start_closing``. While it is high,
the engine does not see the request and the window does not see the
engine's ready, so no request is taken in the cycle in which the start can
complete or in the cycle after it. The window clears its request in the
picture start cycle, in which the engine takes none either. The table below
follows a start that meets a fetch in flight and one queued behind it.

=====  ===================================  =====================================================
Cycle  Control unit                         Window and memory engine
=====  ===================================  =====================================================
c0     every idle flag holds, count 0       the engine may take the queued request when the fetch
                                            in flight ends; it is then in flight itself
c1-c2  count 1 and 2                        as in c0
c3     count 3, the start completes         ``start_closing``: the request is held from the engine
c4     picture registers loaded, count 3    ``start_closing``: the request is held from the engine
c5     ``picture_start``                    the window is invalidated and the request cleared; the
                                            engine takes no fetch in this cycle
c6     acceptance enabled, ready outputs    new requests read the new picture's field once the
       rise in c7                           orphaned fetch's entries are written
=====  ===================================  =====================================================

The table below settles each place where the change meets other logic, with
the outcome at the ports.

=================================================  ====================================================================
Case                                               Outcome
=================================================  ====================================================================
the engine could take the request as the start     it cannot: ``start_closing`` holds the request in c3 and c4, and
completes                                          the engine is not ready in c5; a request taken in c0 to c2 is the
                                                   fetch in flight and reads the old field
the fetch in flight ends in c3 or c4               the engine returns to idle and takes nothing; the request is
                                                   cleared in c5
core reset during a start with a request queued    every core register clears, the request and the start with them;
                                                   nothing is accepted until the next start (interface specification, section 2.2)
fabric reset during a start with a request queued  the engine is down and takes nothing; the start completes once
                                                   write-back is idle; if the crossing is back before that, the engine
                                                   may take the request, which is then in flight and reads the old
                                                   field; a request still queued at c3 is dropped
configuration reset during such a start            a start that completes drops the request; an abandoned start held
                                                   the request from the engine for at most two cycles, and it is
                                                   then taken as usual for the running picture
a new lookup needs the column of the dropped       the window was invalidated, so the column is fetched for the new
fetch                                              picture from its field
``STALL_COUNT`` across the start                   its definition is unchanged: lookups accepted before the start
                                                   count their stall cycles while they drain, and the lanes are
                                                   empty from c0; a lookup of the new picture that waits for a column
                                                   counts as before
=================================================  ====================================================================

The start no longer waits for a queued fetch, so once no accepted lookup
waits for a column, a start completes in a bounded time after the last
write-back beat, whatever ``axi_arready`` does.

18.2 ECO steps
--------------

The ECO runs the stages of ECO 1 (section 16.2) with the start database and
patch chosen for each top: ``build/tmvp_eco1/final.odb`` for ``tmvp_eco2``
and ``build/tmvp_1100/final.odb`` for ``tmvp_1100_eco2``. The steps that
differ are these:

1. No register is added. The changed registers and clock gates are those
   whose input reads other registers, ports or macro pins than in the start
   top's synthesized netlist. A solver then proves each of them against the
   start layout's own netlist, and a candidate whose input is proved equal
   is left alone (synthesis reads a few registers that do not matter).
2. A net of the patched cones whose function the start layout already
   drives within 100 um of the register that the cone feeds is read there
   and not copied. Random vectors pick the candidates and a solver proves
   each pair. A far net is copied instead, since one of them (a buffered
   copy of ``lk_a_slot`` beside a partition) put 300 ps of wire into the
   grade's new logic.
3. An input that equals its released logic with one more term is mended
   there by one gate (an AND or OR, with an inverter where needed), which
   keeps the released paths.
4. Placement estimates read the routed top about 60 ps late everywhere, so
   repair on them buffered paths that met timing once routed. The new logic
   is repaired once on the global route instead, under the same holds on
   the start cells.
5. No flop is added, so no chain changes and no scan coverage is lost.

18.3 Frozen figures
-------------------

Synthesis of the patched RTL gives 36,623 cells at 1.0 GHz against release
1.1's 36,625, and 36,728 at the grade against 36,922. The comparison with
the start layouts (``scripts/eco_cones.py``) finds the figures below.

======================================  ==============  ==================
Figure of the synthesized patch         ``tmvp_eco2``   ``tmvp_1100_eco2``
======================================  ==============  ==================
registers changed                       20              20
clock gates changed                     27              27
logic cells copied                      143             507
mending gates                           38              0
nets inside the copied cones            143             507
nets read at the edge of the cones      224             463
of them reused from the start layout    117             173
logic cells of the released cones       1,272           1,292
======================================  ==============  ==================

The goals follow from these counts. The copied logic lies on the start's
paths to 15 clock gates, whose enables need 132 ps of setup, and on the
refill handshake, and it reads released nets in the middle of their logic,
so repair may add up to half the patch's cells, against a quarter in ECO 1.

=================  ===========  ===========  ======================================================
Figure             ``eco2``     ``1100``     Derivation
=================  ===========  ===========  ======================================================
cells added        272          761          1.5 x (copied + mending gates)
cells removed      1,590        1,615        1.25 x the released cones' cells
cells resized      0            0            start cells are held during repair
cells moved        0            0            start cells are locked during legalization and repair
nets rerouted      814          1,906        1.5 x (nets inside and at the edge, 47 rewired inputs,
                                             the mending gates' nets and one net per repair cell)
=================  ===========  ===========  ======================================================

19 Release 1.5: spare-cell islands
==================================

Release 1.5 puts islands of spare cells into the four shipping layouts, so
that a later fix can be made in metal alone: the 1.0 GHz partition (run P),
the grade's partition (run P8), release 1.4's top (run ECO2-K) and its
grade's top (run G-D). Each top holds four copies of its grade's spares
partition. Every released cell keeps its master, place and connections;
the function is release 1.4's (the RTL with both ECO patches at the top, the
RTL alone in the partition). The four configurations are
``tmvp_bank_spares``, ``tmvp_bank_1100_spares``, ``tmvp_spares`` and
``tmvp_1100_spares``.

19.1 Island mix
---------------

One island is the same at every level: 14 spare cells and two ties, every
master on the approved list, RVT, x1 or more, with no SLVT flop, latch or
clock gate. The mix follows the fixes that a metal ECO makes in this design,
whose logic is conditions on valid, ready and count bits, enables of
registers and clock gates, registers with a synchronous reset in front, and,
at the top, wires across the channels.

===================  =====  ==========================================================================
Cell                 Count  Fix it serves, and why this cell
===================  =====  ==========================================================================
``INVx1``            2      a term inverted, or the polarity of a new term; the smallest gate, and
                            with a NAND or NOR it makes AND and OR
``NAND2x1``          2      a term added to a condition (AND with an inverter after it or before
                            the next gate)
``NOR2x1``           2      a term added to an OR condition, or an active-low term
``AOI21x1``          1      a term added to a two-level condition in one cell, as the design's
                            ready and enable logic is written (AND into OR)
``OAI21x1``          1      the dual of AOI21, for conditions in product-of-sums form
``XOR2x1``           1      a term inverted under a condition, a bit compared, a parity or count bit
``AO22x1``           1      a two-way select: an enable gated onto a register's hold value (next =
                            en ? d : q), or a bit taken from one of two sources; the kit has no MUX
``BUFx4``            1      a long wire buffered, at the top across a channel; the island's
                            strongest driver, for a load that one x2 stage would drive slowly
``SDFHx1``           1      a bit held or delayed by a cycle; the design's own register type, with
                            scan, so a new register can later be stitched into a chain in metal
``DFFASRHQNx1``      1      a bit held or delayed by a cycle with a reset pin (the only approved
                            flop with one), for a new bit whose reset can't spend two of the
                            island's gates; it has no scan, and its asynchronous reset must be
                            driven from a reset synchronizer's output
``ICGx1``            1      a clock gate for a new register group, the design's gate type; x1 is
                            the smallest, and an ECO's group is a few flops
``TIEHIx1``          1      ties the island's active-low pins; a constant changed to 1
``TIELOx1``          1      ties every other spare input; a constant changed to 0
===================  =====  ==========================================================================

The island's cells add up to 8.046 um of row, 2.172 um2 (16 cells). A
synchronous reset in the design's style is a flop with an AND in front
(``SDFHx1`` with a ``NAND2x1`` and an ``INVx1``), which clears while the
reset is asserted since the clocks run in reset; that is the first choice
of an ECO. The reset flop serves where the island's gates are needed for
the function.

19.2 Number of islands and their grid
-------------------------------------

The plan sets two bounds on each level: the spares hold about 1 to 2% of
the level's standard-cell area, and every register of the level lies
within 15 um of an island's centre in a partition and within 25 um at a
top. The islands are planned from each start's routed DEF by
``scripts/spare_islands.py``, whose output is generated in the build and
not edited:

1. Candidate centres lie on a 1 um grid over the rows, outside the keep-outs
   of section 19.3, and where the sites that the start's cells (fill aside)
   and blockages leave free within 3 um hold four islands' width, so that an
   island packs close around its centre.
2. The grid starts at the columns and rows that cut the die into cells no
   larger than squares whose half diagonal is the planned reach, 14 um in
   a partition and 24 um at a top (the bounds less 1 um for an island's
   spread about its centre). Each grid cell that holds a register gets an
   island at its centre, or at the allowed candidate in the cell nearest
   its centre. While the islands hold less than 1% of the level's cell
   area, the grid gains a column or a row, whichever pitch is larger.
3. A register left farther than the planned reach from every island gets
   one more island by greedy cover (none was needed).

Figures from the planner's reports on the start layouts
(``build/LEVEL/spare_islands.txt``):

=========================  ========  =========  ======================  =======  =====  =================
Level (start run)          Cells     Registers  Grid (cells, um)        Islands  Share  Farthest register
=========================  ========  =========  ======================  =======  =====  =================
partition, 1.0 GHz (P)     1,104.0   1,348      3 x 5, 18.29 x 16.32    9        1.77%  11.94 um
partition, grade (P8)      1,117.1   1,348      3 x 5, 18.29 x 16.32    9        1.75%  11.68 um
top, 1.0 GHz (ECO2-K)      9,158.0   12,237     9 x 9, 21.67 x 23.41    47       1.11%  15.98 um
top, grade (G-D)           8,985.3   12,237     9 x 9, 21.67 x 23.41    47       1.14%  16.14 um
=========================  ========  =========  ======================  =======  =====  =================

Cells are the level's standard-cell area in um2 without taps and fill, and
registers its flops (the partitions' flops are not the top's). In a
partition the reach decides: the starting grid of 3 x 5 (half diagonal
12.2 um) already holds the share, the six of its fifteen cells that lie
over the SRAMs get no island, and nine islands are 1.8% of the cell area.
Non-square cells would reach with fewer (3 x 4 gives seven islands, 1.4%,
farthest register 13.3 um); the square start was kept for the margin it
leaves. At a top the share decides: the starting grid of 6 x 7 gives too
few islands outside the partitions, so the grid is refined to 9 x 9, of
which 47 cells hold top registers. The grades share the partition places;
at the top 43 of the 47 places are the same and four (``spare_i17``,
``i18``, ``i24``, ``i31``) moved by the room rule, since the grades' cells
differ.

19.3 Keep-outs and free sites
-----------------------------

An island's centre keeps 3 um from the die edge in a partition and 5 um at
a top (the pin areas and the top's wires into them), 2 um from every
placement blockage (the SRAMs' halos, the pin-access strips along their pin
edges, the top's partition footprints and kept channels), and 4.32 um from
an SRAM in a partition (its halo and its pin-access strip) or 3 um from a
partition or SRAM at a top (the channels' pin access). The layout stage then
puts each island's cells, largest first, on free sites found by query: the
rows' spans that no start cell or blockage takes, once fill is removed,
within 6 um of the centre (12 um where a cell finds none), each cell at
the free place on the site grid nearest the centre. The stage reports each
island's spread, the distance of its farthest cell from the planned centre
(up to 1.8 um in a partition and 2.4 um at a top on the built layouts), and
the reach is measured on the final layout from the centre of each island's
cells. No start cell is moved; the stage fails if one is.

Some islands of the tops lie where global routing was crowded at the start:
``spare_i22`` to ``i24`` in the middle channel beside the west partition
column, ``i04`` to ``i07`` in the south strip and ``i12``, ``i17`` and
``i31`` at the ends of the engine SRAMs' pin strip. Their ties routed
clean, but an ECO wire there can find few free tracks, so an ECO near them
takes the next island where it must.

19.4 Ties, clocks, resets and enables
-------------------------------------

Each island holds one ``TIEHIx1`` and one ``TIELOx1``, each driving one net
of the island (``spare_iNN_hi``, ``spare_iNN_lo``). Every spare input takes
the low tie, but the reset flop's active-low ``SETN`` and ``RESETN``, which
take the high one:

- Gates: all inputs low. Outputs are left open.
- ``SDFHx1``: ``D``, ``SI``, ``SE`` and ``CLK`` low. The flop is on no scan
  chain; its ``QN`` is open.
- ``DFFASRHQNx1``: ``D`` and ``CLK`` low, ``SETN`` and ``RESETN`` high.
- ``ICGx1``: ``ENA``, ``SE`` and ``CLK`` low; ``GCLK`` open and low. The
  gate drives nothing, so its test enable needs no ``scan_en``; an ECO that
  uses it joins ``SE`` to the nearest ``scan_en`` buffer, as every clock
  gate of the design takes it, so that the gate is open in shift mode.

The clocks of spare flops and clock gates are tied low rather than joined to
the tree: the released tree then keeps its cells, sinks and pin loads, so
the ``[frozen]`` check can keep ``clock_tree`` and ``netlist`` whole (the
router took up and routed again one leaf net of the tree at each top, which
that check does not compare, and timing reads it); no spare toggles, so the spares add leakage only; and a
metal ECO joins a spare's clock to the leaf net of its choice, which it
would otherwise first have to cut. Resets are tied inactive for the same
reason: the level's resets are synchronous logic, and the net that a new
register needs is chosen by the ECO. The sign-off command's checks are to
pass in this form; if one fails on it, the record says which and which form
was taken.

Spare cells and tie nets are named ``spare_iNN_*`` and marked don't-touch in
the database, so that no later repair resizes, buffers, reuses or removes
them; a later flow reads the mark from the database, or the name pattern.

19.5 Metal-only ECO
-------------------

A metal-only ECO on release 1.5 changes only the signal wires and their vias
from V1 up to the level's top signal layer (M6 in a partition, M7 at a top),
with the V1 landings on the cells' M1 pins. It keeps:

- The base layers: wells, active, gate, gate cut, the local interconnect and
  V0, the implants, and every cell's place, fill and taps included.
- The cells' M1 pins; no ECO wire is drawn on M1.
- The power grid: rails, straps and their vias, unchanged shape for shape.
- Ports, pins, pin order and outline, and at a partition its LEF's pins.

Its sign-off configuration starts from release 1.5's routed DEF with
``[frozen] keep = ["ports", "pins", "pin_order", "outline", "placement",
"base_layers"]``, with ``clock_tree`` kept too where no spare register takes
a clock. It lists no layer under ``layers``: the sign-off command files each
via under the layers that it joins, so every new V1 landing would fail an
M1 freeze. No new M1 wire is held instead by a goal of at most the start's
M1 wire length (``wire_length_M1_um``), and the power grid by the ECO
stage's own comparison of the supply nets' shapes with the start's. The
spares that the ECO uses change no place or base layer, so ``except`` lists
only cells that the frozen check reports. The ECO stage, in order:

1. Patch the RTL in ``eco/``, synthesize, and find the changed cones as the
   earlier ECOs do (``scripts/eco_cones.py``).
2. Map each cone onto spare cells of the islands nearest the cone's pins,
   with the island's cell types only; a cone that the types don't cover is
   a base-layer ECO instead.
3. On the routed database, with fill and every cell in place: cut the
   chosen spares' pins from their ties and join them to the design's nets;
   cut the released pins that the cones replace.
4. Global route incrementally, destroy the touched nets' wires, and route
   them with M1 barred to new wires.
5. Timing and electrical repair only with more spares (buffers, inverters);
   no new or resized cell.
6. Compare the supply nets' shapes with the start's, then GDS, views and
   the sign-off run with the frozen check of placement and base layers.

None of this procedure has been run on release 1.5: no trial ECO was made,
and the comparison of the supply nets is to be written with the first
one.

19.6 Utilization, goals and checks
----------------------------------

The utilization band keeps applying to the function's cells as before: the
spares and their ties are left out of the figure that the band judges, and
their area is reported beside it as its own share. They never count
towards closing a listed utilization row.

Goals of each configuration, from this plan: cells added equal to the
islands times 16; cells removed, resized and moved 0; nets rerouted at most
the islands times 15, for the two tie nets of each island and up to 13
nets of the start around it that the router may take up and route again
(an island's low tie reaches 32 pins and its high tie 2, over two or three
rows, and the start's nets there run on the same lower layers).

=========================  ======  ===========  =============
Configuration              Start   Cells added  Nets rerouted
=========================  ======  ===========  =============
``tmvp_bank_spares``       P       144          135
``tmvp_bank_1100_spares``  P8      144          135
``tmvp_spares``            ECO2-K  752          705
``tmvp_1100_spares``       G-D     752          705
=========================  ======  ===========  =============

The own scripts run on each configuration beside its start: flat timing,
insertion delay and skew, clock slew at the grade, gating, SLVT share,
approved cells, hold buffers, idle and full-load power with the spares'
leakage, utilization with the spares left out and the spares' share of the
placeable area, whose sum is the utilization with the spares and ties
counted, scan shift through every chain (the spares outside them), the
four-state reset check, and the reach of section 19.2 measured on the final
layout (15 um and 25 um). The figures that count registers or flops (gating,
scan) count the function's registers; spare flops, which take no clock, are
listed apart.
