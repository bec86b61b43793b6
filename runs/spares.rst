..
   ----------------------------------------------------------------------------
   spares.rst : spare-cell islands of release 1.5
   ----------------------------------------------------------------------------

===============================
Spare-cell islands, release 1.5
===============================

1 Plan and runs
===============

Release 1.5 adds islands of spare cells to the four shipping layouts
(block plan, section 19): nine islands in each partition (runs SP on P and
SP8 on P8) and 47 in each top (runs ST on ECO2-K and SG on G-D), 16 cells an
island. The islands were planned by ``scripts/spare_islands.py`` from each
start's DEF and placed, tied, routed and filled by ``flow/spares_place.tcl``
followed by the ECO route and final stages. The four configurations take
the same stages with their own planner settings (``Makefile``, *Spare-cell
islands of release 1.5*).

The stage was first tried on the partition while the plan section was
being written, and the first sign-off run of the partition started before
the section was committed. The counts and goals of the plan come from the
planner, which ran on the start layouts before the stage, and no sign-off
figure went into them. The plan was then read by a reviewer with no part in
it (design review, section 9); its twelve findings changed the plan's text
and the metal-only ECO procedure, and no layout.

2 Layout
========

The first run of the top stopped at an island beside the engine SRAMs'
channel::

    Error: spares_place.tcl, 234 spares: no free site for spare_i17_rdff1 within 6.0 um of (172.000, 59.000)

The planner then gained a room rule (within 3 um of a centre, the sites that
the start leaves free once fill is out must hold four islands' width), which
moved that island to (172, 50), and the stage may widen its search once to
12 um, which no island needed. Every later run placed all islands. The
table below gives each stage's results from its reports; violations
are the router's, and the rerouted nets the sign-off command's count.

=========================  =======  =====  =============  ========  ==========  =============
Run                        Islands  Cells  Widest spread  Tie nets  Violations  Nets rerouted
=========================  =======  =====  =============  ========  ==========  =============
SP (``tmvp_bank_spares``)  9        144    1.80 um        18        0           36 (goal 135)
SP8                        9        144    1.66 um        18        0           39 (goal 135)
ST (``tmvp_spares``)       47       752    2.42 um        94        0           198 (goal 705)
SG                         47       752    2.35 um        94        0           179 (goal 705)
=========================  =======  =====  =============  ========  ==========  =============

Each stage runs in well under a minute in a partition and about half a
minute at a top. No start cell moved (the stage fails if one does). Rebuilt
from the same inputs, all four DEFs came out identical.

3 Clock, reset and enable pins
==============================

The plan's form was kept: the clocks of the spare flops and clock gates are
tied low, the reset flop's set and reset high, every other input low
(block plan, section 19.4). Every check of the sign-off command passed in
this form at all four levels, among them ``clocks`` and ``constrained``
(no unclocked register is reported), ``structure``, ``equiv`` and ``rtl``
(the spares drive nothing), and ``frozen`` with ``netlist`` and
``clock_tree`` kept and the spares excepted by the pattern ``spare_i*``.

4 Sign-off
==========

Each configuration was judged whole on the main build with ``--record``,
which wrote its rows of ``runs/signoff.csv``::

    SIGNOFF PASS tmvp_bank_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tmvp_bank_1100_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tmvp_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS tmvp_1100_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

The first run of ``tmvp_bank_spares``, before it was recorded, failed only
``record`` (no row yet). The table below sets the sign-off figures beside
those of each start's run on the same build.

=====================  ==============  ==============  ==============  ==============
Figure                 P / SP          P8 / SP8        ECO2-K / ST     G-D / SG
=====================  ==============  ==============  ==============  ==============
setup, ps              45.4 / 45.6     22.1 / 22.1     19.6 / 18.2     16.6 / 15.6
hold, ps               6.3 / 6.3       7.1 / 7.1       3.7 / 3.7       5.5 / 5.5
cell area, um2         1,104.0 /       1,117.1 /       9,158.0 /       8,985.3 /
                       1,123.5         1,136.6         9,260.1         9,087.4
power, mW              14.7319 /       16.0185 /       82.6922 /       90.4732 /
                       14.7323         16.0189         82.6946         90.4755
IR drop, %             0.402 / 0.402   0.436 / 0.436   1.323 / 1.323   1.438 / 1.438
wire on M1, um         0 / 0           0 / 0           0 / 0           0 / 0
cells added            144 (goal 144)  144 (goal 144)  752 (goal 752)  752 (goal 752)
removed, resized,      0, 0, 0         0, 0, 0         0, 0, 0         0, 0, 0
moved
=====================  ==============  ==============  ==============  ==============

The tops lost 1.4 and 1.0 ps of setup: the router took up and routed again
start nets beside the islands' ties (198 and 179 nets in all, one leaf net
of the clock tree among them at each top). The spares add 0.4 uW to a
partition's power and 2.4 uW to a top's, their leakage alone, since no
spare input toggles.

5 Own scripts, before and after
===============================

``make checks-spares`` passed every script. ``make checks-1100-spares``
failed only the grade top's utilization, 51.42% against the band of 51.5 to
52.5%, the same figure as its start's, which ``signoff/pending`` lists as
``utilization_tmvp_1100_spares``. The tables below are the output of ``make
checks-before-after-LEVEL``, each start's figures from its own scripts' run
on the same build. At the tops they read as follows.

================================  ==========  ===========  ==========
Check                             tmvp_eco2   tmvp_spares  Change
================================  ==========  ===========  ==========
flops behind a clock gate         95.0 %      95.0 %       0
spare flops left out              0           94           +94
hold buffer area                  3.70 %      3.66 %       -0.04 %
scan flops on chains              17555       17555        0
utilization, spares left out      52.41 %     52.41 %      0
spare area                        0.0 um2     102.1 um2    +102.1 um2
spares of the placeable area      0.00 %      0.58 %       +0.58 %
spares of the standard-cell area  0.00 %      1.10 %       +1.10 %
worst setup, flat                 20.0 ps     21.1 ps      +1.1 ps
worst hold, flat                  3.7 ps      3.7 ps       0
insertion delay                   360.2 ps    360.2 ps     0
skew                              37.2 ps     37.2 ps      0
idle power                        3.2187 mW   3.2189 mW    +0.0003 mW
full-load power                   32.1817 mW  32.1844 mW   +0.0027 mW
farthest register from an island  -           16.06 um     new
================================  ==========  ===========  ==========

================================  ==============  ================  ==========
Check                             tmvp_1100_eco2  tmvp_1100_spares  Change
================================  ==============  ================  ==========
flops behind a clock gate         95.0 %          95.0 %            0
hold buffer area                  2.90 %          2.87 %            -0.03 %
utilization, spares left out      51.42 % (FAIL)  51.42 % (FAIL)    0
spare area                        0.0 um2         102.1 um2         +102.1 um2
spares of the standard-cell area  0.00 %          1.12 %            +1.12 %
worst setup, flat                 11.1 ps         9.2 ps            -2.0 ps
worst hold, flat                  5.5 ps          5.5 ps            0
insertion delay                   370.8 ps        370.8 ps          0
skew                              57.7 ps         57.7 ps           0
worst clock pin slew              64.2 ps         64.2 ps           0
idle power                        3.7400 mW       3.7402 mW         +0.0002 mW
full-load power                   36.2234 mW      36.2260 mW        +0.0025 mW
farthest register from an island  -               16.12 um          new
================================  ==============  ================  ==========

In the partitions every figure is unchanged but the spares' own (19.6 um2,
0.93% of the placeable area) and the hold-buffer share (4.57 to 4.50% and
4.76 to 4.68%, since the spares enlarge the standard-cell area it is taken
of). The farthest register lies 11.98 um from an island in ``tmvp_bank_spares``
and 11.82 um in ``tmvp_bank_1100_spares``, against 15 um. Approved cells,
SLVT share, scan shift through every chain, the four-state reset check in
RTL and netlist, and the grade partition's clock slew (worst 50.0 ps) pass
at every level. The 18 spare flops of a partition and the 94 of a top are left
out of the gating count, and the spare scan flops are on no chain, as
planned (nine in a partition; 83 in the flat top, its own 47 and nine in
each partition copy).

The reach script was seen to refuse a partition DEF without islands, one
with an island removed, one with an island short of its two flops, a
register without a place, a missing DEF and a reach of 10 um (``make
checks-spares-selftest``); ``make spares-lef-compare-selftest`` and ``make
layouts-compare-selftest`` refused their faulty inputs.

6 Views
=======

Each spares level's LEF keeps its start's size, pins, pin shapes and pin
order (``make spares-lef-compare``). In the partitions the obstructions
differ only on the SLVT implant layers (five shapes added and four removed
in ``tmvp_bank_spares``, two and one in the grade's), where RVT spare cells
stand beside SLVT cells; the tops' LEFs compare equal in pins and size.
``make handoff`` wrote the four levels' views with each level's places file
of spare cells, and the resolved constraints of each passed their re-read.
``make handoff-compare`` on the spares tops' hand-off found every port
within one clock following flat timing within 5.6 ps of setup and 2.0 ps of
hold at ``tmvp_spares`` and within 3.1 ps and 1.0 ps at
``tmvp_1100_spares``, against bounds of 10 and 5 ps.

7 Not run or open
=================

- No trial metal-only ECO was run on the islands, so the procedure of the
  block plan, section 19.5, and its comparison of the supply nets are
  unproven (design review, S-1 and S-2).
- Islands of the tops stand where the start's global routing was crowded
  (design review, S-3); an ECO there may have to use a farther island.
- The reset flop of the island has no scan and an asynchronous reset that
  the design's reset scheme does not use (design review, S-8).
- The proofs and the protocol models were not run again, since the RTL did
  not change.
- The grade top's utilization stays open (``utilization_tmvp_1100_spares``).
