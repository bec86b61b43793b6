..
   ----------------------------------------------------------------------------
   release-notes.rst : releases of Kirkham-TMVP and their runs
   ----------------------------------------------------------------------------

=============
Release notes
=============

Kirkham-TMVP is built as a top ``tmvp`` with four hardened ``tmvp_bank``
partitions and 14 SRAM macros, on ASAP7 with the approved cell list. Every
release keeps the layouts of the releases before it and adds configurations
of its own, and its release run rebuilds all of them from a clean checkout.
Each section below gives the release's commit and the record of its release
run, and every figure names the run that gave it. All timing and power
figures rest on the SRAMs' typical-only views derated by 10%, so they are
estimates.

The table below lists the releases.

=======  ========  =====================================  =============
Release  Commit    Configurations added                   Release run
=======  ========  =====================================  =============
1.0      b5a0068   ``tmvp_bank``, ``tmvp``                *Release 1.0*
1.1      a20aa7a   ``tmvp_eco1``                          *Release 1.1*
1.2      345bdb0   ``tmvp_bank_1100``, ``tmvp_1100``      *Release 1.2*
1.3      cb8e721   (none, testbench only)                 *Release 1.3*
1.4      68c7daa   ``tmvp_eco2``, ``tmvp_1100_eco2``      *Release 1.4*
1.5      f9dd5b4   the four ``*_spares`` levels           *Release 1.5*
=======  ========  =====================================  =============

1 Release 1.0
=============

Release 1.0 is the unit at 1.0 GHz at both levels: the partition
``tmvp_bank`` (run P) and the top ``tmvp`` (run T11) of *Closure at the
frozen outlines*, at commit b5a0068. The RTL was frozen for it, so that a
later RTL change needs a reason from a report, a review or a failing test.
The outlines follow from the utilization targets with the repair allowances
measured on routed layouts (block plan, sections 12.1 and 12.2), as the
table below gives them.

=========  ==========================  ==========================  ==========  ===========
Level      Core (um)                   Die (um)                    Target      Final
=========  ==========================  ==========================  ==========  ===========
partition  52.704 x 79.380             54.864 x 81.600             53%         52.8% (P)
top        190.728 x 206.400           195.048 x 210.720           52%         52.0% (T11)
=========  ==========================  ==========================  ==========  ===========

The release run (*Release 1.0*, section 2) was one ``make signoff`` from a
clean checkout, which ended with exit 0 after 5,010 s (83.5 minutes). It
rebuilt both layouts identical to runs P and T11, DEF for DEF, and its
``record`` check found every main figure within 2% of the committed record.
It gave these lines::

    SIGNOFF PASS tmvp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks: all passed
    signoff: every level and script passed

``signoff run --release`` then passed at both levels. The table below gives
the main figures of the release run's sign-off runs and own scripts
(*Release 1.0*, sections 3 and 4).

==================================  =====================  =====================
Figure                              Partition (P)          Top (T11)
==================================  =====================  =====================
die area (goal)                     4,476.9 um2 (4,500)    41,100.5 um2 (41,650)
utilization (own script)            52.78%                 52.03%
setup slack, func SS                +45.4 ps               +22.1 ps
hold slack, func FF                 +6.3 ps                +3.6 ps
flat setup / hold (own script)                             +24.4 ps / +3.7 ps
insertion delay / skew, hierarchy                          360 ps (215 + 140) / 38 ps
static IR drop                      0.40%                  1.32%
power, workload at TT               14.7 mW                82.7 mW
idle against full load                                     11.3% (3.63 of 32.14 mW)
SLVT share                          3.8%                   4.3%
flops behind clock gates            96.1%                  95.1%
hold buffers                        4.57%                  3.73%
placed / synthesized cells          7,066 / 5,823          53,797 / 36,383
DRC violations (judged rules)       0                      0
coverage, lines / branches          100% / 100%            99.7% / 98.9%
mutants, all / control              30 of 30 / 20 of 20    27 of 30 / 16 of 20
==================================  =====================  =====================

The bench of run T11 sustains 3,981 lookups per kcycle on distinct banks,
1,990.5 per scaler, with a latency of 14 cycles without conflict and 1,303
lookups per kcycle over mixed CU shapes. The unit places 82,061 cells in
all against the plan's 102,000, since the partitions hold about a third of
their planned 22,000 cells and the top's own logic 3.8 times its 14,000,
mostly the response buffers that the plan did not have (block plan,
section 14).

The hand-off views, their comparison with flat timing and the reset proof
were run on the main build of the same layouts (*Hand-off views against
flat timing*), not in the release run. The protocol models were not run.
Seven of the top's 50 mutants survived, each with its reason in *Release
1.0*, section 6. One of them (25) is excluded by the interface
specification's minimum reset length, with a proof, and mutant 106 was
caught from release 1.1 on.

2 Release 1.1
=============

Release 1.1 is release 1.0 with the read-only register ``STALL_COUNT``
(0x24) added to the top by a functional ECO, ECO 1, which counts the core
cycles in which lookups wait for the window (interface specification,
sections 5.3 and 7). Its configurations are release 1.0's two and
``tmvp_eco1``, the ECO on release 1.0's routed top (run ECO-E of *ECO 1:
stall counter on the top*). The partitions keep release 1.0's layout and
views, and the released RTL, constraints, flow scripts and settings are
unchanged. The design is commit a20aa7a.

The work of the release is listed below.

- ``STALL_COUNT`` specified, reviewed (design review, findings E1 to E8),
  added by ECO on the released top, and signed off with its own
  configuration, whose frozen table keeps ports, pins, pin order, outline
  and placement and whose goals bound the ECO's size.
- The bench checks ``STALL_COUNT`` from the ports, and a proof shows its
  saturation (``make proofs``).
- The interface specification bounds the first read of a new CTU row
  against the old row's responses, and ``+test=window`` checks it, which
  catches top mutant 106.

A first release run from commit 9da7e56 failed only the ``record`` check of
``tmvp_eco1``, which had no recorded row (*Release 1.1*, section 1.1).
Commit a20aa7a adds that record. The release run (*Release 1.1*, section 2)
was one ``make signoff`` from a clean checkout, which ended with exit 0
after 9,250 s (154.2 minutes). It rebuilt release 1.0's layouts identical
to runs P and T11 and the ECO's identical to run ECO-E, and gave these
lines::

    SIGNOFF PASS tmvp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tmvp_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    checks: all passed
    checks-eco1: all passed
    signoff: every level and script passed

``signoff run --release`` passed at all three configurations. The table
below gives the ECO's top against release 1.0's from the release run
(*Release 1.1*, sections 3 and 4).

==================================  =====================  =====================
Figure                              Top (T11)              ECO's top (ECO-E)
==================================  =====================  =====================
setup slack, func SS                +22.1 ps               +20.5 ps
hold slack, func FF                 +3.6 ps                +3.6 ps
flat setup / hold (own script)      +24.4 ps / +3.7 ps     +21.8 ps / +3.7 ps
insertion delay / skew, hierarchy   360 ps / 38 ps         360 ps / 37 ps
static IR drop                      1.32%                  1.32%
power, workload at TT               82.7 mW                82.7 mW
idle against full load              11.3%                  11.4% (3.66 of 32.18 mW)
utilization (own script)            52.03%                 52.29%
placed / synthesized cells          53,797 / 36,383        54,120 / 36,619
cells added / removed (goal)        (none)                 425 (530) / 102 (145)
cells resized / moved (goal)        (none)                 0 (0) / 0 (0)
nets rerouted (goal)                (none)                 846 (1,030)
coverage, lines / branches          99.7% / 98.9%          99.7% / 98.7%
mutants, all / control              27 of 30 / 17 of 20    27 of 30 / 17 of 20
stall cycles, workload run          (no register)          1,074
==================================  =====================  =====================

The ECO's hand-off views follow flat timing within 5.5 ps of setup and
2.0 ps of hold, and both proofs pass, on the main build of the same layouts.
The protocol models were not run.

Six top mutants survive in both releases, for the reasons of *Release 1.0*,
section 6. Three hand mutants of the ECO's logic survive the bench, since
the ports cannot show them: an unregistered stall flag, held lookups
counted, and a counter without saturation, which the proof covers instead
(*ECO 1: stall counter on the top*, section 6). ``+test=registers`` failed
at seeds 2 and 5 on the released RTL as well as on the ECO's, because its
picture-start case relied on the seed's timing, and sign-off ran seed 1
(same record, section 7).

3 Release 1.2
=============

Release 1.2 is the 1.1 GHz grade of release 1.1. It has release 1.1's
function with ``clk_core`` at 0.909 ns, laid out anew at both levels
(``tmvp_bank_1100``, run P8, and ``tmvp_1100``, run T14) on release 1.1's
outlines, pins and pin order, so that it drops into the same chip floorplan
(block plan, section 17; *1.1 GHz grade*). The grade has a clock-path slew
limit of 70 ps and a closing stage that gives a clock gate whose enable
misses its clock one delay buffer later (``wb_valid`` to the packer's data
gate). Releases 1.0 and 1.1 are unchanged, and the flow scripts take the
grade's settings only where a grade sets them. The design is commit
345bdb0.

The release run (*Release 1.2*, section 2) was one ``make signoff`` from a
clean checkout over the five configurations, with the releases' chain and
the grade's side by side. It rebuilt every layout identical to runs P, T11,
ECO-E, P8 and T14 and gave these lines::

    SIGNOFF PASS tmvp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tmvp_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tmvp_bank_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp_1100: 31 passed; not applicable: antenna, rebuilt, faults
    checks: all passed
    checks-eco1: all passed
    checks-1100 failed: checks-utilization-tmvp_1100

``make signoff`` ended ``signoff failed`` after 5,307 s (88.5 minutes) on
the grade top's utilization alone, 51.10% against its band of 51.5 to
52.5%, which ``signoff/pending`` lists. ``signoff run --release`` then
passed at all five configurations. The grade's figures are those of the
main build, since the layouts are identical (*Release 1.2*, section 3), and
the table below gives the main ones.

==================================  =====================  =====================
Figure                              ``tmvp_bank_1100``     ``tmvp_1100``
==================================  =====================  =====================
setup, func SS / hold, func FF      +22.1 ps / +7.1 ps     +15.5 ps / +5.3 ps
flat setup / hold, both modes                              +9.5 ps / +5.0 ps
insertion delay / skew, flat                               371 ps (199 + 145) / 58 ps
clock-path slew, worst, SS                                 64.2 ps (limit 70)
static IR drop                      0.44%                  1.44%
SLVT share                          5.7%                   7.4%
hold buffers                        4.76%                  2.92%
flops behind gates                  96.1%                  95.0%
idle against full load                                     11.8%
utilization                         53.41%                 51.10% (open)
==================================  =====================  =====================

The sign-off runs of the main build gave 3,994 lookups per kcycle with a
latency of 14 cycles, 16.0 mW and 90.5 mW of workload power at TT, and
7,173 and 51,756 placed cells, 80,448 in all (*1.1 GHz grade*, section 5).
The grade top's LEF and Liberty follow flat timing within 3.1 ps of setup
and 1.0 ps of hold (same record, section 6.1), on the main build. The
proofs and the protocol models were not run for this release, since no RTL
changed.

The grade top's utilization stayed open. Its top holds 209 um2 less cell
area than release 1.1's, mostly hold buffers, and reaching the band takes
cells that serve no function (*1.1 GHz grade*, section 7). The grade top's
LEF keeps release 1.1's pins and outline but not its obstructions within
half a micron of the edge, since those follow the grade's own wiring.

4 Release 1.3
=============

Release 1.3 is releases 1.0 to 1.2 with a testbench that passes on any
seed, on unchanged layouts, at commit cb8e721. No RTL, constraint, setting,
flow script or layout configuration changed. The work of the release is
listed below (*Seed regression*).

- The cause of the ``registers`` failure at seeds 2 and 5, and both
  picture-start cases forced from the ports by holding read addresses at a
  burst drawn from 1 to 7.
- Every directed case of every test claimed and counted, release 1.1's
  ``STALL_COUNT`` cases included, 110 cases in all, so that a run that
  misses one fails.
- The idle window opens after 600 quiet fabric cycles, so the idle power is
  measured with no traffic at all.
- ``make regress`` and its selftest, and the nine surviving mutants over the
  regression seeds, none of which a seed kills.
- A review of the bench changes (design review, findings T1 to T8), each
  fixed or kept with its reason.
- ``+test=registers`` at seeds 2 and 5 in every configuration's bench, and
  seeds 2 to 6 of every test in CI.

The new test ``queued_fetch`` showed a fault of the released RTL. A picture
start waits for the window's refill fetch that is queued behind the fetch
in flight, against the interface specification, section 7.3, and never
completes while the fabric holds the read addresses. The seed regression
ran 4,000 runs over 100, 200 and 100 seeds of release 1.0, release 1.1 and
the grade, and every run passed but those of ``queued_fetch``::

    REGRESS OPEN: 400 of 4000 runs failed, all under listed tests (regress_queued_fetch)

The release run (*Release 1.3*, section 2) was one ``make signoff`` from a
clean checkout, after a first attempt at commit 8882a84 stopped when both
chains stamped the cell list through one scratch file. It rebuilt the five
layouts identical to runs P, T11, ECO-E, P8 and T14 and gave these lines::

    SIGNOFF PASS tmvp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tmvp_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tmvp_bank_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp_1100: 31 passed; not applicable: antenna, rebuilt, faults
    checks: all passed
    checks-eco1: all passed
    checks-1100 failed: checks-utilization-tmvp_1100

``make signoff`` ended ``signoff failed`` after 6,880 s (114.7 minutes) on
the grade top's listed utilization alone, and ``signoff run --release``
passed at all five configurations. The twelve bench rows passed at every
level, and release 1.0's top caught 17 of its 20 control mutants against 16
in release 1.2. Only the idle figures moved, as the table below gives them
(*Release 1.3*, section 3).

==============================  ==========================  ==========================
Top                             Release 1.2                 Release 1.3
==============================  ==========================  ==========================
release 1.0 (``tmvp``)          11.3% (3.63 of 32.14 mW)    9.9% (3.181 of 32.139 mW)
release 1.1 (``tmvp_eco1``)     11.4% (3.66 of 32.18 mW)    10.0% (3.217 of 32.175 mW)
1.1 GHz grade (``tmvp_1100``)   11.8% (4.27 of 36.20 mW)    10.3% (3.736 of 36.204 mW)
==============================  ==========================  ==========================

The hand-off views were not rerun, since the layouts are those of release
1.2, and the proofs and the protocol models were not rerun, since no RTL
changed.

The start deviation stayed open in ``signoff/pending`` and needs an ECO, so
release 1.3 is not free of open items. Two seed-dependent holes are
reported and not claimed: the single interior 128x64 center case reaches
one of its two kinds a seed, and ``registers`` reports the lookups of a
full column in flight at its second ``START`` (*Seed regression*,
section 4). The grade top's utilization stayed open as in release 1.2.

5 Release 1.4
=============

Release 1.4 corrects the picture start by a functional ECO, ECO 2, on the
two shipping tops. A refill fetch that the window has queued behind the
fetch in flight no longer holds the start and is not made (interface
specification, section 7.3; block plan, section 18). ``tmvp_eco2`` is
release 1.1's routed top with ECO 2 at 1.0 GHz (run ECO2-K), and
``tmvp_1100_eco2`` the grade's at 0.909 ns (run G-D), both of *ECO 2:
picture start without the queued fetch*. The partitions, ports, pins,
outline and the place of every released cell are kept. Releases 1.0 to 1.3
(``tmvp``, ``tmvp_eco1``, ``tmvp_1100``) keep the start deviation. The
design is commit 68c7daa.

The work of the release is listed below.

- ECO 2 on both tops with the ECO stages of ECO 1, the changed cones proved
  against the start layouts by a solver and repaired on the global route,
  within the frozen goals of block plan section 18.3.
- A review before the patch (design review, findings E2-1 to E2-6), whose
  serious finding got ``+test=closing_fetch``.
- The window's protocol model with the queued fetch, which fails with the
  released start as it must and passes with the corrected one (7.3 M
  states, ``make model``).
- The sweep's resets in every cycle of a start and of a status transfer,
  and three hand mutants of the fix, each killed.
- Own scripts, hand-off views and their comparison with flat timing on both
  new tops.

The release run (*Release 1.4*, sections 1 and 2) was one ``make signoff``
from a clean checkout over all seven configurations. It rebuilt every
earlier layout identical to runs P, T11, ECO-E, P8 and T14 and the new tops
identical to runs ECO2-K and G-D, and gave these lines::

    SIGNOFF PASS tmvp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp_bank_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tmvp_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tmvp_1100: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tmvp_1100_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tmvp_eco2: 31 passed; not applicable: antenna, rebuilt, faults  (run again alone)
    checks: all passed
    checks-eco1: all passed
    checks-eco2: all passed  (run again after the run above)
    checks-1100 failed: checks-utilization-tmvp_1100
    checks-1100-eco2 failed: checks-utilization-tmvp_1100_eco2

The release runs of the two ECO tops had been started beside ``make
signoff``, and when memory ran out the kernel stopped the sign-off
command's run of ``tmvp_eco2`` 346 s into its part. That part was run again
alone in the same tree, followed by ``make checks-eco2``, so that
configuration was not judged in the one piece of ``make signoff``. ``make
signoff`` ended ``signoff failed`` after 8,557 s (142.6 minutes) on the two
grade tops' listed utilizations. ``signoff run --release`` passed at
``tmvp_bank``, ``tmvp_bank_1100``, ``tmvp_eco2`` and ``tmvp_1100_eco2``.

The new tops' figures are those of the main build, since the layouts are
identical (*Release 1.4*, section 3). The table below gives them beside
those of the tops they replace (*ECO 2: picture start without the queued
fetch*, section 6).

=====================================  ==============  ==============  ==============  ==================
Figure                                 ``tmvp_eco1``   ``tmvp_eco2``   ``tmvp_1100``   ``tmvp_1100_eco2``
=====================================  ==============  ==============  ==============  ==================
core period                            1.000 ns        1.000 ns        0.909 ns        0.909 ns
setup, SS / hold, FF (sign-off)        +20.5 / +3.6    +19.6 / +3.7    +15.5 / +5.3    +16.6 / +5.5
flat setup / hold, both modes          +21.8 / +3.7    +20.0 / +3.7    +9.5 / +5.0     +11.1 / +5.5
ECO cells added / removed              425 / 102       266 / 33        (none)          702 / 44
ECO nets rerouted                      846             709             (none)          1,358
placed cells, top                      54,120          54,353          51,756          52,414
idle power, share of full load         10.0%           10.0%           10.3%           10.3%
utilization, top                       52.3%           52.4%           **51.1%**       **51.4%**
mutants, all / control                 27/30, 17/20    27/30, 17/20    27/30, 17/20    27/30, 17/20
start with a queued fetch              waits           meets 7.3       waits           meets 7.3
=====================================  ==============  ==============  ==============  ==================

The whole seed regression of the eleven tests ended with every run of
release 1.4 (2,200) and of its grade (1,100) passing, the failures being
``queued_fetch`` and ``closing_fetch`` on every seed of the older functions
(same record, section 7)::

    REGRESS OPEN: 800 of 7700 runs failed, all under listed tests (regress_closing_fetch, regress_queued_fetch)

The hand-off views of both new tops follow flat timing within 5.5 ps and
2.0 ps at ``tmvp_eco2`` and 3.1 ps and 1.0 ps at ``tmvp_1100_eco2``, on the
main build (same record, section 8). The proofs were not rerun, since ECO 2
touches no proven logic.

Each grade top's utilization stayed open, 51.10% and 51.42% against the
band of 51.5 to 52.5%. ``queued_fetch`` and ``closing_fetch`` fail on every
seed of releases 1.0 to 1.3 and run for them in the seed regression and
CI's seed run, not in their sign-off. The goals of ECO 2 were set after its
trial runs. A configuration reset and a fabric reset in each of the start's
cycles c0 to c5 with a fetch queued were not swept, and some checks
of ``closing_fetch`` were never seen to fail on a faulty design (same
record, section 9).

6 Release 1.5
=============

Release 1.5 puts islands of spare cells into the four shipping layouts, so
that a later fix can be made in metal alone (block plan, section 19). The
configurations are ``tmvp_bank_spares`` and ``tmvp_bank_1100_spares`` on the
partitions of runs P and P8, and ``tmvp_spares`` and ``tmvp_1100_spares`` on
release 1.4's tops of runs ECO2-K and G-D, each top holding its grade's
spares partition. Every released cell keeps its master, place and
connections, and the function is release 1.4's. Release 1.5 is the
production base for metal-only ECOs, at commit f9dd5b4.

Nine islands stand in each partition and 47 in each top, 16 cells each
(1.74% and 1.10% of the standard-cell area), with every register within
11.98 um of an island in a partition and 16.12 um at a top. Cells added
were 144 and 752, none removed, resized or moved, and the nets rerouted 36,
39, 198 and 179 (*Spare-cell islands, release 1.5*, sections 2 and 4).

The release run (*Release 1.5*, section 2) was one ``make signoff`` from a
clean checkout with nothing else on the machine, which took 4,402 s (73.4
minutes). It rebuilt every layout identical to runs P, T11, ECO-E, P8, T14,
ECO2-K and G-D and the new ones to SP, SP8, ST and SG, and gave these lines::

    SIGNOFF PASS tmvp_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp_bank_1100_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp_spares: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tmvp_1100_spares: 31 passed; not applicable: antenna, rebuilt, faults
    checks-spares: all passed
    checks-1100-spares failed: checks-utilization-tmvp_1100_spares

The failing script is the grade top's listed utilization, so ``make
signoff`` ended ``signoff failed``. ``signoff run --release`` then gave SIGNOFF PASS at all four
configurations (30, 30, 31 and 31 checks passed).

Open: the grade top's utilization (``utilization_tmvp_1100_spares``); no
trial metal-only ECO was run, so the procedure of the block plan, section
19.5, and its comparison of the supply nets are unproven; some islands of
the tops stand where the start's routing was crowded, and the island's reset
flop has no scan (design review, section 9).
