..
   ----------------------------------------------------------------------------
   release-1.3.rst : release run of the reviewed testbench
   ----------------------------------------------------------------------------

===========
Release 1.3
===========

1 Run
=====

Release 1.3 is releases 1.0, 1.1 and 1.2 with the testbench of *Seed
regression*, at commit cb8e721. No RTL, constraint, setting, flow script or
layout configuration changed since release 1.2. The design descriptions run
``+test=registers`` at seeds 2 and 5 beside their ten rows, the sign-off
record holds the bench's new idle window, and the stamps of the build were
made safe for the two chains of ``make signoff`` (below). The commit was
cloned into an empty folder with ``build/`` as a new, empty link, and ``make
signoff`` ran in one piece with the Makefile's thread counts. It first built
every layout in one make, then ran two chains side by side: the sign-off
command on ``tmvp_bank``, ``tmvp`` and ``tmvp_eco1`` followed by ``make
checks`` and ``make checks-eco1``, and the sign-off command on
``tmvp_bank_1100`` and ``tmvp_1100`` followed by ``make checks-1100``.
``signoff run --release`` judged each configuration again, each into a
folder of its own, beside the later parts.

A first attempt at commit 8882a84 was stopped when the grade chain's first
part ended at once::

    mv: cannot stat 'build/cells/.inputs.new': No such file or directory
    signoff-chain-grade: signoff-tmvp_bank_1100 ended after 0 s

Both chains had stamped the cell list at the same moment through one scratch
file. The stamps and stage sums now name their scratch file after the
shell's process, which changes no stamp's content, and the run was started
again from a new clone of cb8e721.

2 Result
========

Every layout came out identical, DEF for DEF, to the main build and to
release 1.2: release 1.0's partition and top to runs P and T11, release 1.1's
top to run ECO-E, and the grade's partition and top to runs P8 and T14. The
table below gives the time of each part of the two chains, which started
together.

================================  ===========  ================================  ===========
Release chain                     Seconds      Grade chain                       Seconds
================================  ===========  ================================  ===========
``signoff-tmvp_bank``             411          ``signoff-tmvp_bank_1100``        447
``signoff-tmvp``                  2,114        ``signoff-tmvp_1100``             2,224
``signoff-tmvp_eco1``             2,007        ``checks-1100``                   1,158
``checks``                        987
``checks-eco1``                   925
================================  ===========  ================================  ===========

The verdict lines were these::

    SIGNOFF PASS tmvp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tmvp_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tmvp_bank_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp_1100: 31 passed; not applicable: antenna, rebuilt, faults
    checks: all passed
    checks-eco1: all passed
    checks-1100 failed: checks-utilization-tmvp_1100

``checks-1100`` failed on the grade top's utilization alone, 51.10% against
its band of 51.5 to 52.5%, the item that ``signoff/pending`` lists, so
``make signoff`` ended with ``signoff failed`` after 6,880 s (114.7 minutes),
with the layouts built in the first 436 s and the release chain the longer
at 6,444 s. The bench's twelve rows passed at every level, ``registers`` at
seeds 1, 2 and 5 among them. The mutant bars passed with the six top
survivors of release 1.2, and release 1.0's top caught 17 of its 20 control
mutants against 16 in release 1.2. Coverage stayed at 99.7% of lines and
98.9% of branches at the top (98.7% on release 1.1's), and 100% in the
partition.

The runs with the release bars gave these::

    SIGNOFF PASS tmvp_bank_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults  (907 s)
    SIGNOFF PASS tmvp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (836 s)
    SIGNOFF PASS tmvp: 30 passed; not applicable: frozen, antenna, rebuilt, faults  (3,079 s)
    SIGNOFF PASS tmvp_1100: 31 passed; not applicable: antenna, rebuilt, faults  (3,106 s)
    SIGNOFF PASS tmvp_eco1: 31 passed; not applicable: antenna, rebuilt, faults  (3,034 s)

Every ``record`` check passed, 27 to 30 figures a configuration, against
the rows that the bench runs with ``--record`` wrote for the new idle window
(section 3). The release runs ended 2 hours 32 minutes after
``make signoff`` began.

3 Figures that moved
====================

Only the idle window moved. It now opens after 600 quiet fabric cycles, where
release 1.2's opened while the last prefetch still returned data, so the
idle power is measured with no traffic at all. The table below gives the
idle figures of the power script before and after, at each top.

==============================  ==========================  ==========================
Top                             Release 1.2                 Release 1.3
==============================  ==========================  ==========================
release 1.0 (``tmvp``)          11.3% (3.63 of 32.14 mW)    9.9% (3.181 of 32.139 mW)
release 1.1 (``tmvp_eco1``)     11.4% (3.66 of 32.18 mW)    10.0% (3.217 of 32.175 mW)
1.1 GHz grade (``tmvp_1100``)   11.8% (4.27 of 36.20 mW)    10.3% (3.736 of 36.204 mW)
==============================  ==========================  ==========================

Every other figure of the sign-off runs and of the project's own scripts is
that of release 1.2, since the layouts are identical (*Release 1.2*,
sections 2 and 3).

4 Not run
=========

The hand-off (``make handoff``) and its comparison with flat timing are not
part of ``make signoff``, and were not rerun, since the layouts and views
are those of release 1.2. The proofs and the protocol models were not rerun;
no RTL changed.
