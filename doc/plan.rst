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
latency grows by one cycle. The value is fixed after the first synthesis, as
the one whose cell count comes nearest the planned size (section 14).

2 Lookup pipeline
=================

A lookup that meets no bank conflict passes the stages in the table below,
one cycle each. A request taken in cycle ``t`` is answered in cycle
``t + 14`` with two scalers and ``t + 15`` with one, which meets the limit of
15 cycles. The bank stages are ``BANK_LATENCY`` in ``tmvp_pkg``.

=====  =========  ==================================================================
Stage  Level      Work
=====  =========  ==================================================================
1      top        lane input register
2      top        BR and C positions, use of BR, bank, slot and window check
3      top        bank arbitration into the issue register (drives ``lk_``)
4      partition  input register
5      partition  SRAM read of the first position (and of C in the other macro)
6      partition  read register, SRAM read of C in the same macro when needed
7      partition  read register of C
8      partition  unpack, list selection, long-term check
9      partition  reciprocal of ``td`` from a 256-entry table
10     partition  distance scale factor ``tb * tx``
11     partition  significand times scale factor
12     partition  exponent shift, rounding and clipping into the output register
13     top        response register, merge of primary and secondary by list
14     top        lane output register
=====  =========  ==================================================================

Every partition pin is registered next to the pin, so stages 3, 4, 12 and 13
are the registers on either side of the partition boundary and the paths
between levels run register to register. The derated SRAM access (about
240 ps) leaves time in stage 6 to decide from the raw flags of the first entry
whether C is needed. The tx table, the 8 x 15-bit product ``tb * tx``, the
7 x 13-bit product and the shifter each have a stage of their own.

The first position is BR when BR is used and C otherwise. A C in the bank of
the first position travels with the primary read on ``lk_b_``. A C in another
bank is sent there as a secondary read in the same cycle when that bank has no
primary to serve, and the router merges both results at stage 13. A dropped
secondary, when C is needed, sends the lookup through the banks a second time
as a C-only primary. That case and a lost arbitration are bank conflicts.

Each lane keeps a response buffer of 16 entries. A request is taken only when
an entry can be reserved for it, so a result that the banks return at their
fixed latency always has a place, whatever ``lk_rsp_ready`` does.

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
``td``, the scale factor is clipped to 13 bits, and the product of the
significand and the factor is shifted by the exponent before the rounding and
clipping to 18 bits. A long-term target, ``td = tb`` or ``td = 0`` bypasses the
scaling. The per-picture constants reach every bank on its ``pic_`` pins and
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
``fetch_abandon``. The window model (section 5.3) fixed the following rules
where the specification leaves a choice.

- A slot is valid only from ``fetch_done``, which the engine gives when the
  credits of every entry it has sent are back. Entries still queued in a bank
  therefore never meet a lookup.
- A fetching slot is never given to another column. A fetch ends only with
  ``fetch_done`` or ``fetch_abandon``.
- The window fetches the oldest missing column of ``h - 1`` to
  ``min(h + 2, last column)`` and waits for its slot when that slot still holds
  a column in use; it does not skip ahead to a younger one.
- The miss test is repeated in every cycle in which a lookup waits, because a
  fabric reset can abandon the fetch of an old column after the lookup
  arrived.
- A row change waits for the fetch in flight as well as for the accepted
  lookups. Otherwise the ``fetch_done`` or ``fetch_abandon`` of the old row
  arrives for a slot that the change has invalidated.
- A picture start does not wait for the fetch in flight. The engine lets it
  finish without ``fetch_done`` or ``fetch_abandon`` and takes no new fetch
  until its entries are written and their credits are back.
- When the first lookup of another row arrives, lookups of the current row
  already waiting at their lanes are still accepted. Lookups that reach the
  window check later are held. A held lookup does not raise ``h`` and does not
  keep a slot from being released. With two rows a lookup sees at most two
  row changes while it waits.
- ``fetch_abandon`` is given only for a fetch whose read data had not all
  arrived. Entries already sent to a bank are still written and credited, and
  the next ``fetch_done`` waits for their credits too.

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
the booked edge has no other read. A booked edge counts as used by the refill
even when C turns out not to be needed, because the decision comes too late in
the cycle for the write enable.

A bank queues up to ``REFILL_CREDITS`` refill entries. At every edge it writes
the oldest queued entry whose macro no read uses at that edge and returns one
``rf_credit`` pulse for it. ``rs_refill_wait`` is raised while an entry has
waited 8 cycles or more. On seeing it the router leaves the bank without a
lookup for one cycle and then ignores the flag for 4 cycles, which covers the
round trip to the bank and back. When the router's issue register holds a
same-macro pair at that moment, the following cycle is the booked gap and
frees no macro, so the router leaves the next cycle free as well. Without that
rule a refill entry can starve (section 5.6, finding B1).

5.3 Window model
----------------

``model/murphi/window.m`` checks the protocol between lanes, window, engine
and bank queue at message level. It covers lookups (waiting, accepted,
answered), slot states with their columns, the demand refill with ``h``,
release, row change, a row starting at any column, the last column of the
picture, picture start, a fabric reset that abandons a fetch, and the
credit-based completion with its queued entries. A ``fetch_done`` or
``fetch_abandon`` that the slot does not expect stops the run. The checks are
the following.

- Ownership: no slot is given to another column while an accepted or
  waiting lookup needs its column, an accepted lookup finds every column it
  needs valid in its slot, and no fetch displaces a column of the window.
- Data: a lookup reads only entries written for its own column, row and
  picture, and never an entry that was not written.
- Order: no slot is valid while one of its entries is queued, every fetch
  belongs to the current row and picture, and a waiting lookup sees at most
  two row changes.
- Deadlock: from every reachable state each lane can still be answered (a
  liveness property), and no state is without a move.

The model is cut to the smallest sizes at which requests collide. It runs
twice: with two lanes and every event, and with three lanes, which a held
lookup needs in order to block a slot (finding W3), cut down to one entry per
column and without fabric resets and picture starts. The table below gives
the sizes and what the cut leaves out.

==========================  ==========  ===========  =============================================
Parameter                   Design      Model        What the cut leaves out
==========================  ==========  ===========  =============================================
lanes                       4           2 and 3      a fourth lookup waiting at the same time
slots                       8           4            none for the rules; columns ``c`` and
                                                     ``c + 4`` share a slot, so reuse still collides
columns in a row            up to 60    5            none; the window wraps and meets the last column
CTU rows                    up to 34    2            a third row held behind a row change
entries per column          256         2 and 1      none; only the last entry decides completion
refill credits per bank     4           1            queue order, which the bank model covers
row and picture in data     all         one bit      data from two rows or pictures back
==========================  ==========  ===========  =============================================

Each rule of the model is one atomic step, so two events in one clock cycle
are checked in either order but not together. The RTL must update the window
as one of these orders does. Bank arbitration, second passes, response
buffers, ``MISS_COUNT`` and lookups outside the picture change no window
state and are not modelled.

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
one more register on that path the longest wait grows by one cycle (16 with
2 credits) and every other check still holds.

5.5 Model runs
--------------

``make model`` generates each verifier with the Murphi compiler (Rumur
2025.02.02), compiles it with ``-O2 -mcx16`` and runs it on two threads from
the repository root. It fails when a verifier reports an error, when the
three-lane edits do not apply, or when a run passes five minutes. The table
below gives the last runs.

=========  ==========  ============  ========
Run        States      Rules fired   Time
=========  ==========  ============  ========
window     4,459,632   15,788,260    142 s
window3    3,381,106   11,088,468    147 s
bank       80,325      1,195,265     8 s
=========  ==========  ============  ========

5.6 Findings
------------

Run against the rules as first read, the models found the four faults in the
table below. Each is fixed by a rule of section 5.1 or 5.2, and each is a case
for the testbench.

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
     - A row change waits for the fetch in flight. A picture start lets it
       finish unreported.
   * - W2
     - window
     - A row-0 lookup waits for its columns when a row-1 lookup arrives. With
       every old-row lookup blocked and none in the banks, the row changes at
       once. The row-0 lookup changes it back before the row-1 lookup is
       served, and so on. The row-0 lookup saw three row changes, and each
       discarded the window.
     - Lookups already waiting when another row is asked for are served
       first.
   * - W3
     - window3
     - Lane 1 starts row 0 with a lookup of columns 0 and 1. Lane 2 then
       needs columns 3 and 4, so ``h`` becomes 4 and the lane 1 lookup is
       answered as a miss for column 1. Lane 0 asks for row 1. Lane 1 sends
       another row-0 lookup at column 0, which is held behind the change but
       keeps column 0 in slot 0. Column 4 needs slot 0, so lane 2 waits for column 4, the row
       change waits for lane 2, and lane 1 waits for the row change. With 8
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
gives. These runs were made on copies of the models and are not part of
``make model``.

=====================================================  =======  =============================================
Seeded fault                                           Run      Check that failed
=====================================================  =======  =============================================
``fetch_done`` when the last entry is sent             window   no slot valid while its entries are queued
only accepted lookups keep a slot                      window   slot released while a lookup needs its column
an abandoned fetch leaves its slot fetching            window   liveness, lookup never answered
no miss answer while a lookup waits                    window   liveness, lookup never answered
window not clipped at the last column                  window   fetch outside the picture (range error)
slot turns valid when its last entry is sent           bank     read of an entry never written
booked edge not counted as used by the refill          bank     two accesses to one macro port in one cycle
no gap after a same-macro pair                         bank     lookup issued into a booked cycle
=====================================================  =======  =============================================

6 Write-back, staging and drain
===============================

The packer registers a beat, rounds and packs its four entries and writes
entry ``k`` to the staging macro of bank ``k`` at ``half*64 + row*4 + strip``.
The same address and write enable go to all four banks. Two CTUs are staged
at a time, one in each half of the 128x64 staging macro. The first CTU after a
reset or a picture start uses half 0, and the half changes after each last
beat.

When the last beat of a CTU is written, the engine drains the half. It reads
the 64 entries of every bank (the result is ``DRAIN_LATENCY`` cycles after the
read), fills the 256x64 write-out buffer in raster order, frees the half once
the reads are done, and writes the CTU as 8 bursts of 16 beats in address
order. A drain read never shares a cycle with a packer write. The packer has
the port first, and a drain read that has waited 8 cycles raises
``staging_block``, which holds the packer for one cycle. The layout of the
collocated field in memory is given in the interface specification,
section 6.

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
nothing already issued is displaced. The macros have a typical timing view only (read data
218 ps after the clock, 50 ps setup), so timing is signed off with a 10%
derate on them and every figure that rests on them is an estimate. The kit's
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

8.2 Insertion delay and skew
----------------------------

The insertion delay of ``clk_core`` is limited to 595 ps through the
hierarchy. It is split as 300 ps from the ``clk_core`` port to the partition
clock pins, the root gates included, and 295 ps from the partition pin to its
registers and macros. The top's own registers and SRAMs are balanced to the
partitions' registers, and the skew across the hierarchy is at most 100 ps.
Both are measured on the flat design by the project's own script.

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
Each side gives its logic an ``up`` level for that purpose.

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
fabric         AXI channel registers and the fabric side of the FIFOs; the engine abandons the
               fetch and the drain in flight and sets ``LOST_WB`` for a CTU not fully accepted
configuration  register file and the configuration side of ``tmvp_cfg_cross``; the running
               picture keeps its values
=============  ====================================================================================

After a core reset the fabric side finishes any burst it has started from its
own beat count. Write beats then carry no strobes, and read data and write
responses are absorbed.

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

12 Floorplan
============

12.1 What the plan fixes
------------------------

The partition's width and height are in the ratio 1:1.5. Its three macros
stand in one column along a long edge, with their pins facing the logic. The
column is 105.6 um tall (two 256x64 macros of 16.72 x 42.0 um and one 128x64
of 16.72 x 21.6 um). The ``lk_`` and ``rs_`` pins sit on the short edge that
faces the top's middle channel, and the ``rf_``, ``st_``, ``dr_`` and ``pic_``
pins on the other short edge. Signals use M1 to M6, and the power pins are M6
straps.

The top places the four partitions in a 2 x 2 array, mirrored so that every
lookup edge faces the horizontal middle channel and every macro column faces
the die's west or east edge. The partitions block M1 to M6, and the top routes
over them on M7, which runs north to south. East to west wiring therefore has
three bands: the north strip, the middle channel and the south strip. The
lookups use the middle channel. Refill, drain and staging wiring of the north
banks uses the north strip and of the south banks the south strip. The units
and ports are placed by edge, as the table below gives.

======  ====================================================================
Edge    Contents
======  ====================================================================
west    lookup ports, lane registers and router
north   write-back ports and packer
east    AXI ports, fabric domain, memory engine and its two macros
south   register port and scan ports, configuration domain in the south-east
        corner, ``clk_core`` where the vertical channel meets the edge
======  ====================================================================

Channels between partitions are at most 12 um wide. M8 and M9 carry power
only.

12.2 Derivation of the sizes
----------------------------

The outlines are derived from the first synthesis areas and are recorded with
the run that fixes them. The partition's placeable area is its standard-cell
area divided by 0.53. Its outline adds the macro footprints with their halos
and takes the 1:1.5 ratio. When the macro column with its halos does not fit
the height that results, the macros are arranged as the height allows and the
record gives the reason.

The top's outline follows from the 2 x 2 array of partitions, the channel
widths and the strips. Each channel and strip is sized from the track count
at its cut line: the wires that must cross it, divided by the tracks that the
free layers offer per micron. The strips then receive the top's own cells at
52% utilization. The top's own logic is small beside the channels and the
engine's macros, so its utilization is the figure most at risk. The channel
widths are chosen with it in view, and the top logic is gathered where the
data flow allows. A 2 x 2 array of 1:1.5 partitions with narrow channels
cannot be square, so the top is made as near square as the channel limit and
its utilization allow, and the record gives the ratio that results.

12.3 Utilization
----------------

Utilization is the standard-cell area, without fill, taps and decap, divided
by the placeable area of the level. The placeable area is the core area less
the footprints of SRAMs and partitions with their halos; channels count as
placeable. The targets are 53% in the partition and 52% at the top, measured
by the project's own script on the placed design.

12.4 Power grid and IR drop
---------------------------

The static IR drop limit of 2.5% per rail is split between the levels because
their drops add: 1.0% inside the partition and 1.5% at the top. The partition
grid ends in M6 straps, which the top reaches from M7. For the IR analysis each
256x64 macro draws 1.5 mW and each 128x64 macro 1.0 mW.

13 Cell list
============

A build-time script copies the kit's Liberty files into the build folder
without any logic cell below x1 drive in any threshold flavour (fillers and
taps stay) and without any SLVT flop, latch or clock gate, and prints the
counts that it removed. Synthesis, repair, clock tree synthesis, hold fixing
and ECOs at both levels read only these copies. SLVT cells are at most 28% of
the cells at each level, and hold buffers less than 10% of the cell area.

14 Size
=======

The plan is 22,000 cells per partition and 14,000 cells of the top's own,
102,000 in all. ``SCALERS_PER_BANK`` is chosen after the first synthesis of
the partition as the value whose cell count comes nearest the plan, and the
lookup rate and latency follow from it (section 2).
