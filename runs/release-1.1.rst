..
   ----------------------------------------------------------------------------
   release-1.1.rst : release run of both levels and the ECO from a clean checkout
   ----------------------------------------------------------------------------

===========
Release 1.1
===========

1 Run
=====

Release 1.1 is the design of commit a20aa7a: release 1.0's partition and
top, and the top changed by ECO 1 (run ECO-E of *ECO 1: stall counter on the
top*). It was cloned into an empty folder with ``build/`` as a new, empty
link, and ``make signoff`` ran in one piece with the Makefile's thread
counts (layout at 4, the sign-off command at ``-j 8``, the own scripts at 2).
It synthesized both levels and the patched top, took the partition to GDS
and its views, ran the sign-off command on the partition, took the top to
GDS, ran the sign-off command on the top, ran the ECO's stages on the
rebuilt top and the sign-off command on ``tmvp_eco1``, and then ran ``make
checks`` and ``make checks-eco1``. Then ``signoff run --release`` judged each
level and configuration again against the release bars, each into a folder
of its own, the partition and the top beside the ECO's sign-off and the own
scripts.

Later commits change documents and records only. No RTL, patch,
constraint, flow script or setting that builds a layout changed after
9da7e56, and a20aa7a adds only the sign-off record of ``tmvp_eco1``.

1.1 First candidate
-------------------

A first release run from commit 9da7e56 passed the partition and the top
and failed only the record check of the ECO's top::

    SIGNOFF PASS tmvp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tmvp_eco1: run once with --record, and commit it
    SIGNOFF FAIL tmvp_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The record of the main build's ``--record`` run had been left out, because
there the partition's GDS had been written again after its own sign-off run,
so ``levels`` failed and the top's power counted the partitions by their
views alone (23.8 mW against 82.7 mW). Commit a20aa7a takes the 28 main
figures from the candidate's own run of ``tmvp_eco1``, where the partition's
run judged the same GDS, and the release run below starts from it.

2 Result
========

The table below gives the time of each part of ``make signoff``, which
started at 00:34.

===============================================  ===========  ==========
Part                                             Finished     Minutes
===============================================  ===========  ==========
approved cell list, partition synthesis to GDS   00:35:32     1.3
partition sign-off run                           00:46:13     10.7
top synthesis to GDS                             00:51:03     4.8
top sign-off run                                 01:34:05     43.0
patched top synthesis and ECO stages to GDS      01:36:03     2.0
ECO sign-off run                                 02:19:15     43.2
project's own scripts, both tops                 03:08:15     48.9
===============================================  ===========  ==========

The verdict lines were these::

    SIGNOFF PASS tmvp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tmvp_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    checks: all passed
    checks-eco1: all passed
    signoff: every level and script passed

``make signoff`` ended with exit 0 after 9,250 s (154.2 minutes), and no
step failed. The partition's and top's sign-off runs and the own scripts
took longer than in release 1.0 because the runs with the release bars of
the first candidate and of this run went beside them.

The runs with the release bars (``--release``, each with its own ``--out``)
ran beside the later parts and gave these::

    SIGNOFF PASS tmvp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (19 minutes)
    SIGNOFF PASS tmvp: 30 passed; not applicable: frozen, antenna, rebuilt, faults  (52 minutes)
    SIGNOFF PASS tmvp_eco1: 31 passed; not applicable: antenna, rebuilt, faults  (50 minutes)

Both release 1.0 layouts were rebuilt identical to runs P and T11, and the
ECO's layout identical to run ECO-E of the main build (the same DEF, byte for
byte). The ECO's record rows of commit a20aa7a are identical to those that
a ``--record`` run of the ECO's top on the first candidate wrote, and the
``record`` check found all 28 figures within 2%.

3 Main figures
==============

The table below gives the main figures of the release run at the top,
before and after the ECO. The partition's figures are those of release 1.0
(*Release 1.0*, section 3).

==================================  =====================  =====================
Figure                              Top (T11)              ECO's top (ECO-E)
==================================  =====================  =====================
setup slack, func SS                +22.1 ps               +20.5 ps
hold slack, func FF                 +3.6 ps                +3.6 ps
clock insertion, own registers      321.3 ps               321.4 ps
skew at own registers               28.9 ps                28.9 ps
static IR drop                      1.32% (VDD)            1.32% (VDD)
power, workload at TT               82.7 mW                82.7 mW
placed cells                        53,797                 54,120
synthesized cells                   36,383                 36,619
cells added / removed (goal)        (none)                 425 (530) / 102 (145)
cells resized / moved (goal)        (none)                 0 (0) / 0 (0)
nets rerouted (goal)                (none)                 846 (1,030)
coverage, lines / branches          99.7% / 98.9%          99.7% / 98.7%
mutants, all / control              27 of 30 / 17 of 20    27 of 30 / 17 of 20
stall cycles, workload run          (no register)          1,074
==================================  =====================  =====================

The top's mutant count rose from 16 to 17 of 20 since release 1.0's own
run, because the bench now catches mutant 106. The worst paths of both tops
are the same released ones::

    setup/func/SS  scan_en to u_engine/u_refill/clockgate$_17/SE
    hold/func/FF   axi_rdata[126] to u_engine/u_read_data/storage[1][126]$_DFFE_PP_/D

4 Own scripts
=============

The project's own scripts gave the results in the table below. The release
1.0 levels gave the same figures as in *Release 1.0*, section 4.

==========================================  ==================================================
Script on the ECO's top                     Result
==========================================  ==================================================
approved cells                              0 non-approved of 54,120 cells
SLVT share                                  4.3%
flops behind clock gates                    95.0% of 12,237
hold buffers                                3.71% of cell area
scan chains, traced and shifted             8 chains of 17,555 flops
four-state reset, patched RTL and netlist   no control output unknown after reset
flat timing, func and shift, SS and FF      worst setup +21.8 ps (func SS), hold +3.7 ps (FF)
insertion delay and skew, hierarchy         360 ps (215 to the partition pins, 140 inside), 37 ps
clock-path slew                             no limit set in any constraint file
idle against full-load power                3.66 of 32.18 mW standard cells, 11.4%
utilization                                 52.29% (target 52%)
==========================================  ==================================================

5 Not run
=========

The hand-off (``make handoff``), its comparison with flat timing and the
proofs (``make proofs``) are not part of ``make signoff`` and were run on
the main build of the same layouts: the ECO's views follow flat timing
within 5.5 ps of setup and 2.0 ps of hold, and both proofs pass. The
protocol models were not run.
