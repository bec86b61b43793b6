..
   ----------------------------------------------------------------------------
   release-1.5.rst : release run of the spare-cell islands
   ----------------------------------------------------------------------------

===========
Release 1.5
===========

1 Run
=====

Release 1.5 adds islands of spare cells to the four shipping layouts
(*Spare-cell islands, release 1.5*): ``tmvp_bank_spares``,
``tmvp_bank_1100_spares``, ``tmvp_spares`` and ``tmvp_1100_spares``, at
commit f9dd5b4. The commit was cloned into an empty folder with ``build/``
as a new, empty link, and ``make signoff`` ran in one piece with the
Makefile's thread counts and nothing else on the machine. It built every
layout, compared each DEF with ``runs/layouts.sha256``, judged both spares
partitions side by side, and then ran each grade's chain of its top's
sign-off and own scripts side by side. ``signoff run --release`` then judged
the four configurations in the same tree, each into a folder of its own,
all four side by side.

2 Result
========

Every layout came out identical, DEF for DEF, to its recorded run::

    PASS layouts-compare: P build/tmvp_bank/final.def identical
    PASS layouts-compare: T11 build/tmvp/final.def identical
    PASS layouts-compare: ECO-E build/tmvp_eco1/final.def identical
    PASS layouts-compare: P8 build/tmvp_bank_1100/final.def identical
    PASS layouts-compare: T14 build/tmvp_1100/final.def identical
    PASS layouts-compare: ECO2-K build/tmvp_eco2/final.def identical
    PASS layouts-compare: G-D build/tmvp_1100_eco2/final.def identical
    PASS layouts-compare: SP build/tmvp_bank_spares/final.def identical
    PASS layouts-compare: SP8 build/tmvp_bank_1100_spares/final.def identical
    PASS layouts-compare: ST build/tmvp_spares/final.def identical
    PASS layouts-compare: SG build/tmvp_1100_spares/final.def identical

The table below gives the time of each part.

==========================================  =======
Part                                        Seconds
==========================================  =======
every layout, to GDS and views              629
both spares partitions, side by side        590
``signoff-tmvp_spares``                     2,452
``signoff-tmvp_1100_spares``                2,461
``checks-spares``                           726
``checks-1100-spares``                      722
both tops' chains, side by side             3,183
``make signoff`` in all                     4,402
==========================================  =======

The verdict lines were these::

    SIGNOFF PASS tmvp_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp_bank_1100_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp_spares: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tmvp_1100_spares: 31 passed; not applicable: antenna, rebuilt, faults
    checks-spares: all passed
    checks-1100-spares failed: checks-utilization-tmvp_1100_spares

The one failing script is the grade top's utilization, 51.42% against the
band of 51.5 to 52.5%, which ``signoff/pending`` lists, so ``make signoff``
ended ``signoff failed`` after 4,402 s (73.4 minutes), as in releases 1.2 to
1.4. Every ``record`` check passed, so each configuration's main figures lie
within 2% of those recorded on the main build.

The runs with the release bars gave these::

    SIGNOFF PASS tmvp_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults  (684 s)
    SIGNOFF PASS tmvp_bank_1100_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults  (749 s)
    SIGNOFF PASS tmvp_spares: 31 passed; not applicable: antenna, rebuilt, faults  (2,589 s)
    SIGNOFF PASS tmvp_1100_spares: 31 passed; not applicable: antenna, rebuilt, faults  (2,525 s)

3 Figures
=========

The layouts are identical to the main build's, so the figures are those of
*Spare-cell islands, release 1.5*, sections 4 and 5, and the README's table.
The earlier configurations were not judged in this run (``make
signoff-all`` judges every configuration); their layouts are identical to
those of release 1.4's run.

4 Not run
=========

The hand-off (``make handoff``), the comparison of the tops' views with
flat timing and the before-and-after tables are not part of ``make
signoff``; they ran on the main build's identical layouts (*Spare-cell
islands, release 1.5*, sections 5 and 6). The proofs, the protocol models
and the seed regression were not run again, since the RTL did not change;
CI's seeds 2 to 6 ran in a dry run of ``.ci/run`` on a clean clone of
commit 79f4732 with an empty home folder, which passed in 1,059 s; the
release commit differs from it only in the before-and-after tables' reader,
which CI does not run.
