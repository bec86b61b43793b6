..
   ----------------------------------------------------------------------------
   integration.rst : hand-off views and rules for instantiating the unit
   ----------------------------------------------------------------------------

==============================
Kirkham-TMVP integration notes
==============================

The unit ``tmvp`` is delivered hardened, with its four ``tmvp_bank``
partitions and 14 SRAM macros inside, on ASAP7 with the approved cell list
and a core clock of 1.0 GHz. It is placed as one block. Its ports, registers
and transfer rules are given in the Kirkham-TMVP interface specification,
and its structure in the Kirkham-TMVP block plan. The figures below are
those of the layouts closed at the frozen outlines, partition run P and top
run T11, and of their sign-off runs (*Closure at the frozen outlines*),
unless another run or record is named.

1 Views
=======

``make handoff`` gathers the views of each level under
``build/handoff/LEVEL``, where ``LEVEL`` is ``tmvp`` or ``tmvp_bank``. The
table below lists the files of the top. The partition's folder holds the
same set under its own name.

=========================  ==========================================================
File                       Content
=========================  ==========================================================
``tmvp.gds``               layout, with the partitions' layout merged in
``tmvp.lef``               abstract: size, signal and supply pins, obstructions
``tmvp_SS.lib``            timing view at SS (0.63 V, 100 C), functional mode
``tmvp_TT.lib``            timing view at TT (0.70 V, 25 C), functional mode
``tmvp_FF.lib``            timing view at FF (0.77 V, 0 C), functional mode
``tmvp.v``                 routed netlist, which instantiates ``tmvp_bank``
``tmvp_SS.spef``           parasitics of the top's own nets at SS, and likewise
                           ``_TT`` and ``_FF``
``tmvp_func.sdc``          constraints of the functional mode, resolved on the layout
``tmvp_shift.sdc``         constraints of scan shift, resolved on the layout
``tmvp_*_unresolved.sdc``  both modes' constraints as committed, for section 1.1
=========================  ==========================================================

The SRAM macros have no layout in the kit, so they stand in the GDS as empty
cells. How their layout is supplied for the chip is not specified here.

Each Liberty view was written in a session that held only its own corner,
from the functional constraints without their ``set_driving_cell`` lines and
from the flow's own extraction of the final layout.
With several corners loaded the fast view takes the slow clock-to-output
delay, and a clock port's driver would otherwise be counted into every arc.

The parasitics of each corner come from the sign-off run's own extraction.
The kit has one set of extraction rules, so the three files of a level hold
the same resistances and capacitances, and only the cells' views differ by
corner.
The top's SPEF holds the top's nets only. Flat timing reads ``tmvp.v`` with
``tmvp_bank.v``, the top's SPEF, and the partition's SPEF once for each copy
with ``read_spef -path u_bank0`` to ``u_bank3``.

The two SDC files are written by the timer on the final layout at SS. Every
input and output delay names its reference register with ``-reference_pin``,
the register nearest the mean arrival of its clock at SS (section 3), and the
same register serves the other corners. The files therefore read without the
sign-off installation. Before they are handed off, each is read again on the
routed netlist and the SS parasitics. It must give the same clocks,
constraints and reference registers as the committed file, and the worst setup
of the design and the worst setup and hold at the ports of each clock within
0.5 ps. All four files of runs P and T11 passed with no difference in slack
(*Hand-off views against flat timing*, section 7). The ``_unresolved`` files
are the committed ones, which source the installation's ``sdc.tcl`` for
``at_mean_arrival`` and cannot be read without it.

1.1 Views against flat timing
-----------------------------

``make handoff-compare`` places the top's LEF and Liberty in a one-instance
wrapper and times every port under the functional constraints, setup at SS
and hold at FF, each corner in a session of its own. It then times the flat
design of both netlists and their parasitics under the same constraints, and
compares the two port by port and clock by clock. Both are read from the
clock edge at the port, because the view holds no register whose arrival
the budgets could count from. It fails when a path within
one clock differs by more than 10 ps of setup or 5 ps of hold, and on any
missing file or port. ``make handoff-compare-selftest`` shows it failing on a
view with one output 50 ps late.

The top's Liberty views are written from the sign-off run's parasitics, the
same that the hand-off carries. On the hand-off of runs P and T11 every port
within one clock followed flat timing within 5.5 ps of setup and 1.9 ps of
hold, the largest gaps at ``scan_out[1]`` and ``scan_out[2]``, whose chains
run through a partition's view (*Hand-off views against flat timing*,
section 4). Views written from the flow's own extraction, on which the core
clock arrives about 5 ps earlier, had read hold at the write-back inputs up
to 7.3 ps better than flat timing.

Paths between clocks are reported, not judged. The only such paths at a port
are those of ``scan_en`` into the ``clk_fab`` and ``clk_cfg`` domains, which
are crossings bounded to 1,000 ps without the capture clock's latency. A
Liberty arc, taken from the clock pin, cannot represent that bound, and the
view reads them 107.6 ps (``clk_fab``) and 56.3 ps (``clk_cfg``) more
optimistic than flat timing. The margin of ``scan_en`` in functional mode
must therefore be taken from flat timing.

1.2 Release 1.1
---------------

Release 1.1 changes the top by a functional ECO that adds the read-only
register ``STALL_COUNT`` at 0x24 (interface specification, sections 5.3 and
7). Its views are in ``build/handoff/tmvp_eco1``, named ``tmvp_eco1.*`` in
place of ``tmvp.*``. The macro, module and library cell in them are still
named ``tmvp``. The ECO keeps the ports, pins, pin order, outline and the
place of every released cell, and release 1.1's LEF is identical to release
1.0's. The partitions and their views are release 1.0's. ``make
handoff-compare HANDOFF_COMPARE_TOP=tmvp_eco1`` compares release 1.1's top
views with flat timing. On the main build of the ECO's layout (ECO-E of
*ECO 1: stall counter on the top*) every port within one clock followed flat
timing within 5.5 ps of setup and 2.0 ps of hold, the largest gaps again at
``scan_out[2]``.

The table below gives the register that release 1.1 adds.

=======  ================  ======  ======  =============================================================
Offset   Name              Access  Reset   Description
=======  ================  ======  ======  =============================================================
0x24     ``STALL_COUNT``   R       0       ``clk_core`` cycles in which a lookup waits for the window,
                                           saturating; ``CLEAR`` bit 3 clears it
=======  ================  ======  ======  =============================================================

1.3 Release 1.2: 1.1 GHz grade
------------------------------

The grade runs release 1.1's function with ``clk_core`` at 1.1 GHz
(0.909 ns) for cores that need the faster clock. ``clk_fab``, ``clk_cfg``
and scan shift keep their clocks, and the ports, registers, pins, pin order
and outline are release 1.1's, so the grade drops into the same place of the
chip floorplan. Its views are in ``build/handoff/tmvp_1100`` and
``build/handoff/tmvp_bank_1100``, named after the grade, with the macro,
module and library cells still named ``tmvp`` and ``tmvp_bank``. Its
constraints by mode are ``constraints/tmvp_1100_func.sdc`` and
``constraints/tmvp_1100_shift.sdc``.

The table below gives what changes for the team that instantiates the grade.

=================================  ==========================  ==========================
Item                               Release 1.1                 1.1 GHz grade
=================================  ==========================  ==========================
``clk_core`` period                1.000 ns                    0.909 ns
port budgets                       section 3                   the same in ns: ``lk_`` in
                                                               0.40, out 0.45, ``wb_``
                                                               0.50, ``axi_`` 0.60,
                                                               ``cfg_`` 2.0
test and reset ports, func mode    30% of the clock            30% of the clock, 273 ps on
                                                               ``clk_core``
crossing bounds                    1,000 ps                    909 ps
clock-path slew                    no limit in the SDC         70 ps at every corner
core insertion delay, SS           360 ps                      371 ps
skew through the hierarchy         37 ps                       58 ps
top power, workload, TT            82.7 mW, partitions in      90.5 mW, partitions in,
                                                               16.0 mW each
static IR drop, top / partition    1.32% / 0.40%               1.44% / 0.44%
=================================  ==========================  ==========================

The top's LEF keeps release 1.1's pins and outline. Its obstructions within
half a micron of the edge follow the grade's own wiring, so the file is not
identical to release 1.1's. ``make handoff-compare HANDOFF_COMPARE_TOP=tmvp_1100
HANDOFF_COMPARE_PARTITION=tmvp_bank_1100`` compares the grade top's views
with flat timing: every port within one clock followed it within 3.1 ps of
setup and 1.0 ps of hold (*1.1 GHz grade*, section 6.1).

1.4 Release 1.3
---------------

Release 1.3 changes the testbench alone. The RTL, constraints, layouts and
views of releases 1.0, 1.1 and 1.2 are unchanged, and ``make`` rebuilds them
identical. The seed regression of release 1.3 found that a picture start
waits for the window's queued refill fetch, against the interface
specification, section 7.3: when the window has asked for a fetch behind the
one in flight, ``BUSY`` clears only after the fetch in flight has returned its
last read beat, and the waiting fetch then reads the old picture's field.
With releases 1.0 to 1.3, the chip's driver must wait for ``BUSY`` to clear
after ``START``, as section 7.3 already requires, and allow for up to one
fetch of 128 read beats at the fabric's read rate in that wait. A fabric that
holds ``axi_arready`` low until the start completes would deadlock the unit.

1.5 Release 1.4
---------------

Release 1.4 corrects the picture start by a functional ECO on release 1.1's
top (``tmvp_eco2``) and on the 1.1 GHz grade's top (``tmvp_1100_eco2``): a
refill fetch that the window has queued behind the fetch in flight no longer
holds the start and is not made (interface specification, section 7.3;
block plan, section 18). The registers, ports, pins, pin order, outline and
the place of every released cell are kept, and both tops' LEFs are
identical to those of release 1.1 and the grade. The partitions and their
views are those of release 1.0 and the grade. Release 1.4's views are in
``build/handoff/tmvp_eco2`` and ``build/handoff/tmvp_1100_eco2``, named
after the configuration, with the macro, module and library cell still
named ``tmvp``. ``make handoff-compare`` found every port within one clock
following flat timing within 5.5 ps of setup and 2.0 ps of hold at
``tmvp_eco2`` and within 3.1 ps and 1.0 ps at ``tmvp_1100_eco2`` (*ECO 2:
picture start without the queued fetch*, section 8).

Releases 1.0 to 1.3 (``tmvp``, ``tmvp_eco1``, ``tmvp_1100``) keep the
deviation of section 1.4, and a chip that uses them must follow that
section. Release 1.4 meets section 7.3. With it, once no accepted lookup
waits for a column, a start completes whatever the fabric does with
``axi_arready``, and every refill fetch that begins after ``BUSY`` reads
clear reads the new picture's field.

1.6 Release 1.5: spare-cell islands
------------------------------------

Release 1.5 is the production base for metal-only ECOs: each shipping level
holds islands of spare cells (block plan, section 19), and release 1.5's
views replace release 1.4's and the partitions' views of releases 1.0 and
1.2. The function, ports, pins, pin order, outline, registers and every
released cell's place are those of release 1.4. The table below lists the
hand-off folders and their spares.

===========================================  =======  =====  ===========================
Folder under ``build/handoff``               Islands  Cells  Replaces
===========================================  =======  =====  ===========================
``tmvp_bank_spares`` (1.0 GHz partition)     9        144    ``tmvp_bank``
``tmvp_bank_1100_spares`` (grade partition)  9        144    ``tmvp_bank_1100``
``tmvp_spares`` (1.0 GHz top)                47       752    ``tmvp_eco2``
``tmvp_1100_spares`` (grade top)             47       752    ``tmvp_1100_eco2``
===========================================  =======  =====  ===========================

Each island holds two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, one each of
``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``AO22x1``, ``BUFx4``, ``SDFHx1``,
``DFFASRHQNx1`` and ``ICGx1``, and a ``TIEHIx1`` and a ``TIELOx1`` that tie
its inputs (clocks low, the reset flop's set and reset high). The file
``LEVEL_spares.txt`` in each folder lists every spare cell with its island,
master, place and orientation. Spare cells and their tie nets are named
``spare_iNN_*``, are marked don't-touch in the routed database, and must be
kept by any later flow. Each spares level's LEF keeps its start's size,
pins, pin shapes and pin order (``make spares-lef-compare``); the
partitions' obstructions differ only on the SLVT implant layers, where spare
cells of regular threshold voltage stand beside SLVT cells. The macro,
module and library cell names are unchanged (``tmvp_bank``, ``tmvp``), and
the tops' LEFs equal release 1.4's in size, pins and pin order. ``make
handoff-compare`` found every port within one clock following flat timing
within 5.6 ps of setup and 2.0 ps of hold at ``tmvp_spares`` and within
3.1 ps and 1.0 ps at ``tmvp_1100_spares`` (*Spare-cell islands, release
1.5*, section 6).

2 Outline and pins
==================

The top's die is 195.048 x 210.72 um, with a core of 190.728 x 206.4 um
(run T11, *Closure at the frozen outlines*, sections 3 and 4). The LEF
obstructs M1 to M7 over the whole block, with the shapes of a 0.5 um band
along the edge as drawn, and on M8 and M9 the top's supply straps. Whether chip wires may pass
over the block between those straps is not specified. Signal pins are on M4
and M6 on the west and east edges and on M5 and M7 on the north and south
edges, at least two tracks apart. The table below gives the pin sides.

======  ========================================================================
Edge    Pins
======  ========================================================================
west    lookup requests and responses (``lk_*``)
north   write-back (``wb_*``)
east    AXI master (``axi_*``), ``clk_fab``, ``rst_fab_n``, ``scan_en``
south   register port (``cfg_*``), ``scan_in``, ``scan_out``, ``scan_mode``,
        ``clk_core``, ``rst_core_n``, ``clk_cfg``, ``rst_cfg_n``
======  ========================================================================

On the south edge ``clk_core`` and ``rst_core_n`` stand where the vertical
channel between the partition columns meets the edge, the scan pins to the
west of them and the register port to the east.

3 Port budgets
==============

Each budget is the external share of the clock period, given as input and
output delay in the SDC. Once the tree is built it counts from the clock
arrival of the register nearest the mean arrival of all registers of that
clock, so a neighbour whose port registers are clocked at that arrival meets
exactly these budgets. Every minimum delay is 0. The budgets assume a
``BUFx2_ASAP7_75t_R`` driving each input, a ``BUFx4_ASAP7_75t_R`` driving each
clock and 5 fF on each output. The table below gives the maximum delays.

======================================  ===========  ========  =========  =========
Ports                                   Clock        Period    Func in    Func out
======================================  ===========  ========  =========  =========
lookup requests and responses (lk)      clk_core     1000 ps   400 ps     450 ps
write-back (wb)                         clk_core     1000 ps   500 ps     500 ps
AXI master (axi)                        clk_fab      1250 ps   600 ps     600 ps
register port (cfg)                     clk_cfg      5000 ps   2000 ps    2000 ps
rst_core_n, scan_en, scan_mode,         clk_core     1000 ps   300 ps     300 ps
scan_in[5:0], scan_out[5:0]
rst_fab_n, scan_in[6], scan_out[6]      clk_fab      1250 ps   375 ps     375 ps
rst_cfg_n, scan_in[7], scan_out[7]      clk_cfg      5000 ps   1500 ps    1500 ps
======================================  ===========  ========  =========  =========

In scan shift every clock runs at 10,000 ps, ``scan_en`` is held at 1 by case
analysis, and every port takes 3,000 ps in and out against the clock of its
domain. Both modes carry a clock uncertainty of 30 ps for setup and 8 ps for
hold, and derates of 5% early and late (10% on the SRAMs).

4 Clocks
========

The three clocks are asynchronous to each other. The table below lists them.

============  ==========  ===========  ===============================================
Port          Frequency   Shift mode   Logic
============  ==========  ===========  ===============================================
``clk_core``  1000 MHz    100 MHz      lookups, write-back, memory engine, all SRAMs
``clk_fab``   800 MHz     100 MHz      AXI channel registers, fabric side of crossings
``clk_cfg``   200 MHz     100 MHz      register port and register file
============  ==========  ===========  ===============================================

The specification limits the insertion delay of ``clk_core`` to 595 ps
through the hierarchy, so that neighbours can balance against it, and the
skew to 100 ps. The block plan splits it into 300 ps up to the partition
clock pins and 295 ps inside the partitions (Kirkham-TMVP block plan,
section 8.2). The table below gives the latest arrival at any register or
SRAM clock pin of the flat design and the skew across all of them.

==============================  ================  ================  ================
Figure                          SS                FF                Limit
==============================  ================  ================  ================
insertion delay, flat           360 ps            234 ps            595 ps
``clk_core`` to partition pins  215 ps            137 ps            300 ps
partition pin to its registers  140 ps            87 ps             295 ps
skew over 16,600 clock pins     38 ps             30 ps             100 ps
==============================  ================  ================  ================

The SS figures are those of the clock tree script on the sign-off netlists
and parasitics of runs P and T11 (*Closure at the frozen outlines*,
section 4). That record holds no FF figures. Those above were read by the
same script at FF on the netlists and parasitics handed off from runs P and
T11 (*Hand-off views against flat timing*, section 8). Read in the same way,
the registers of ``clk_fab`` were clocked between 150 and 163 ps at SS and
between 86 and 99 ps at FF, and those of ``clk_cfg`` between 89 and 94 ps at
SS and between 53 and 56 ps at FF. No limit is specified for these two
clocks.

5 Resets
========

Each reset is active low and is taken through a two-flop synchronizer of its
own clock, in both directions, before any logic uses it. It may therefore be
asserted and released at any time, but its clock must run while it is low. A
change at the port reaches the logic at the third or fourth rising edge of
the clock. At power-up the three resets must be low together, each for at
least its minimum length in the table below. The lengths include the
synchronizers and the reset handshake of every crossing that the domain
shares (Kirkham-TMVP interface specification, sections 2.2 and 2.3).

==============  ==============  ================================
Port            Clock           Minimum low time
==============  ==============  ================================
``rst_core_n``  ``clk_core``    64 ``clk_core`` cycles (64 ns)
``rst_fab_n``   ``clk_fab``     64 ``clk_fab`` cycles (80 ns)
``rst_cfg_n``   ``clk_cfg``     16 ``clk_cfg`` cycles (80 ns)
==============  ==============  ================================

No order of release is specified. The crossings between ``clk_core`` and
``clk_fab`` are in use again 7 to 13 ``clk_core`` cycles after the later of
the two releases. No port takes a transfer while the logic behind it is in
reset, and the register port acknowledges nothing during a core reset either.

Each domain may also be reset alone. The table below summarizes the outcome,
which the interface specification, section 2.2, gives in full.

=============  ===========================================================================
Reset alone    Outcome
=============  ===========================================================================
core           lookups in flight, response buffers, window, write-back staging and the
               memory engine are cleared; the register file keeps its values and
               ``STATUS.READY`` reads 0; nothing is accepted until the next picture start;
               the fabric side finishes any AXI burst it has started, with write beats
               without strobes, and absorbs read data and write responses, which set
               no ``AXI_ERR``
fabric         the refill in flight is abandoned if read data is still due, and fetched
               again later; a write-back CTU with any command or beat sent and not all
               responses back is lost and sets ``LOST_WB`` (free when a core reset
               overlaps); lookups to valid columns go on
configuration  the register file returns to its reset values; the running picture goes
               on; a pending picture start either completes or is abandoned, never loaded
               in part, and ``BUSY`` reads 0 afterwards
=============  ===========================================================================

6 Picture start
===============

After a core reset no lookup or write-back beat is accepted until a picture
has been started. A picture is started through the register port as follows
(Kirkham-TMVP interface specification, sections 7.1 to 7.3).

1. Write ``PIC_SIZE``, ``COL_BASE``, ``CUR_BASE`` and ``PIC_PARAMS``. Writes to
   these registers during a picture change only the register file.
2. Write 1 to ``CTRL.START``. ``STATUS.BUSY`` is set, and the unit stops
   accepting lookups and write-back beats.
3. The unit waits until every accepted lookup has left the banks and every
   staged CTU has been written to memory and acknowledged, then loads its copy
   of the picture registers and invalidates the window.
4. ``BUSY`` clears and ``STATUS.READY`` is set in the same status update.
   Lookups and write-back are accepted from the next cycle.

A register write while ``BUSY`` is set is acknowledged only once ``BUSY``
clears. A refill fetch that is in flight at the start finishes in the old
collocated field, and no fetch of the new picture starts before its entries
are written. In release 1.4 a fetch that the window has queued behind the
one in flight does not hold the start and is not made. Releases 1.0 to 1.3
wait for it (section 1.5). Every write-back beat of a CTU inside the picture
must be sent, because entries that no beat wrote hold unspecified values in
memory, and the CTU must be closed by its last beat before ``START`` is
written, because the beats of a CTU still open at the start are dropped.

7 AXI master
============

The unit is an AXI4 master on ``clk_fab`` with 32-bit addresses and 128-bit
data. The table below gives what it issues.

============================  ==================================================================
Property                      Value
============================  ==================================================================
IDs                           0 on every read and write (``axi_arid``, ``axi_awid``);
                              ``axi_rid`` and ``axi_bid`` are ignored, so responses must
                              return in order
burst type                    INCR (``axi_arburst``, ``axi_awburst`` = 1)
burst length                  16 beats (``axi_arlen``, ``axi_awlen`` = 15)
beat size                     16 bytes (``axi_arsize``, ``axi_awsize`` = 4)
address                       aligned to the 256-byte burst
write strobes                 all ones, except beats sent after a core reset (section 5)
bursts of a transfer          8 reads for each refill of a CTU column, 8 writes for each
                              write-back CTU, in address order
bursts in flight              at most 15 reads and 15 writes at the port
write data                    follows its address; at most two bursts and one beat
                              (33 beats) of data are owed to accepted addresses
error responses               any response but OKAY sets ``STATUS.AXI_ERR``; read data
                              is stored as received; responses absorbed after a core
                              reset set nothing (section 5)
reset                         ``rst_fab_n``, with which the slave must be reset;
                              ``axi_rready`` and ``axi_bready`` may be high as soon as
                              the fabric side is out of reset, so no response to an
                              address issued before a fabric reset may arrive after it
============================  ==================================================================

The figures of bursts in flight and of write data owed are those of the AXI
channel registers in the RTL (``tmvp_axi_master``). A write address is issued
while up to 16 beats of the bursts before it are still to be loaded into the W
channel register, which can also hold a beat that the slave has not taken. The
memory engine takes one refill at a time, and a write-back CTU may start
before the write responses of the one before have returned. The interconnect
supplies cache and protection attributes, which the unit does not drive.

8 Scan
======

The unit has 8 scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, which
follow the clock domains, so that none needs a lockup latch. Shift runs every
clock at 100 MHz with ``scan_en`` high, which opens every clock gate.
``scan_mode`` is not read by the unit. Synchronizer flops stay off the chains.
The table below gives the chains of the netlists of runs P and T11.

=======  =========================  ============  ======
Chain    Cells                      Clock         Flops
=======  =========================  ============  ======
0 to 3   partition ``u_bank0`` to   ``clk_core``  1,348
         ``u_bank3``, one each
4        top core logic             ``clk_core``  5,578
5        top core logic             ``clk_core``  5,578
6        fabric domain              ``clk_fab``   788
7        configuration domain       ``clk_cfg``   166
=======  =========================  ============  ======

The 17,502 flops in all and the 1,348 of a partition chain are those of the
scan chain script on the sign-off netlists of runs P and T11 (*Closure at the
frozen outlines*, section 4). The lengths of chains 4 to 7 were traced by the
same script on the netlists handed off from those runs (*Hand-off views
against flat timing*, section 8). The kit's ``SDFHx1`` has an inverted output
only, so a chain may invert between cells. Every chain of those netlists
carries an even number of inversions, and ``scan_out`` shows the data shifted
in unchanged.

9 Power
=======

The supply nets are ``VDD`` and ``VSS``. Their pins are the top's M9 straps,
1.6 um wide at a pitch of 21.6 um, running the height of the die, with each
``VSS`` strap 3.2 um west of its ``VDD`` strap. The top's grid holds the
straps in the table below, and its rails are on M1 and M2 at a pitch of
0.54 um. The partitions' supply pins are M6 straps, which the top joins from
M7.

=====  ========  =========  ========
Layer  Width     Spacing    Pitch
=====  ========  =========  ========
M5     0.12 um   0.072 um   5.4 um
M6     0.288 um  0.096 um   5.4 um
M7     0.544 um  0.544 um   10.8 um
M8     1.6 um    1.6 um     21.6 um
M9     1.6 um    1.6 um     21.6 um
=====  ========  =========  ========

M8 runs east to west and M9 north to south. How the chip's grid reaches the
M9 straps is not specified here.

The specification's static IR-drop limit of 2.5% per rail is split between
the levels, because their drops add: 1.0% inside the partition and 1.5% at
the top. The partition drops 0.40% (sign-off run of P) and the top 1.32% on
``VDD`` (sign-off run of T11, *Closure at the frozen outlines*, section 4),
with the supply fed at the M9 straps. The drop of the chip's own grid up to
those straps is not part of this budget.

The analysis assumes 1.5 mW for each ``fakeram_256x64`` (eight in the
partitions, two in the top) and 1.0 mW for each ``fakeram7_128x64`` (four in
the partitions), as the sign-off limits of both levels set it. Sign-off gives
82.7 mW for the top under the workload at the typical corner, with each
partition counted at its own run's 14.7 mW (sign-off runs of T11 and P). The
standard cells draw 3.18 mW idle with clocks running and no traffic against
32.14 mW under full load (power script on the layouts of runs P and T11 in
the release 1.3 run, *Release 1.3*, section 3).

10 Cell list
============

Every cell in the netlists comes from the approved list, and any ECO or
repair must keep to it. ``make cells`` writes the list as pruned copies of the
kit's Liberty files in ``build/cells``, with the counts that it removed, and
synthesis, repair, clock tree synthesis and hold fixing read only those. The
table below gives what is removed at each of the three corners.

==============================  ======================  ==========
Removed                         Vt                      Cells
==============================  ======================  ==========
logic cells below x1 drive      LVT, RVT and SLVT       61 each
flops                           SLVT                    17
latches                         SLVT                    6
clock gates                     SLVT                    10
==============================  ======================  ==========

Fillers and taps stay. The flow also leaves ``DFFHQx4`` unused, because it has
no scan twin. SLVT cells must stay at most 28% of the cells of each level and
hold buffers under 10% of its cell area. The final netlists hold no cell off
the list, 3.8% SLVT in the partition and 4.3% in the top, and 4.57% and 3.73%
of hold buffers (*Closure at the frozen outlines*, section 4).

11 Estimates
============

The SRAM macros have a typical timing view only (read data 218 ps after the
clock, 50 ps setup), which the constraints derate by 10%. The following
figures rest on it and are estimates:

- setup and hold of every path that starts or ends at an SRAM, at every
  corner, and the comparison of section 1.1 wherever such a path is the
  worst;
- the partition's Liberty views, whose arcs include those paths, and so the
  top's arcs that pass through a partition;
- the SRAM power assumed for the IR drop and the power figures of section 9.
