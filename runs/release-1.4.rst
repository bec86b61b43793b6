..
   ----------------------------------------------------------------------------
   release-1.4.rst : release run of the start correction
   ----------------------------------------------------------------------------

===========
Release 1.4
===========

1 Run
=====

Release 1.4 adds ECO 2 to the shipping tops (*ECO 2: picture start without
the queued fetch*): ``tmvp_eco2`` on release 1.1's routed top and
``tmvp_1100_eco2`` on the grade's, at commit 68c7daa. The commit was cloned
into an empty folder with ``build/`` as a new, empty link, and ``make
signoff`` ran in one piece with the Makefile's thread counts over all seven
configurations. It built every layout in one make, judged both partitions
side by side, and then ran three chains side by side, so that no more than
three top runs shared the memory: the sign-off command on ``tmvp`` and
``tmvp_eco2`` followed by ``make checks`` and ``make checks-eco2``; on
``tmvp_eco1`` and ``tmvp_1100_eco2`` followed by ``make checks-eco1`` and
``make checks-1100-eco2``; and on ``tmvp_1100`` followed by ``make
checks-1100``. ``signoff run --release`` judged ``tmvp_bank``,
``tmvp_bank_1100``, ``tmvp_eco2`` and ``tmvp_1100_eco2`` again, each into a
folder of its own, beside the later parts. The release runs of the two ECO
tops were started on the same layouts before their parts of ``make
signoff``, so that the run would end within the working day, and up to five
sign-off runs then shared the machine. Memory ran out 23 minutes later, and
the kernel stopped the sign-off command's run of ``tmvp_eco2`` inside ``make
signoff`` (``Out of memory: Killed process 7589 (python3)``), 346 s into
that part. That part alone was run again in the same tree once memory was
free, as ``signoff run signoff/tmvp_eco2.toml -j 3`` followed by ``make
checks-eco2``, so ``make signoff`` did not run in one piece for that
configuration. Every other part ran in it.

2 Result
========

Every layout came out identical, DEF for DEF, to the earlier releases:
release 1.0's partition and top to runs P and T11, release 1.1's top to run
ECO-E and the grade's partition and top to runs P8 and T14, as in release
1.3's run, and the two new tops to runs ECO2-K and G-D of the main build.
The table below gives the time of each part.

================================  ========  ==================================  ========  =====================  ========
Release chain                     Seconds   ECO chain                           Seconds   Grade chain            Seconds
================================  ========  ==================================  ========  =====================  ========
``signoff-tmvp``                  3,465     ``signoff-tmvp_eco1``               3,547     ``signoff-tmvp_1100``  3,502
``signoff-tmvp_eco2``             346 (1)   ``signoff-tmvp_1100_eco2``          2,525     ``checks-1100``        823
``checks``                        751       ``checks-eco1``                     693
``checks-eco2``                   728 (2)   ``checks-1100-eco2``                670
================================  ========  ==================================  ========  =====================  ========

(1) Stopped by the kernel when memory ran out; run again alone in
3,154 s. (2) Ran while the repeated run of ``tmvp_eco2`` was writing its
folder, so ``make checks-eco2`` was run again after it, in 741 s. The
layouts were built in the first about 530 s and the partitions judged in
589 s.

The verdict lines were these::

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

Both failing scripts are the grade tops' utilization, 51.10% and 51.42%
against the band of 51.5 to 52.5%, which ``signoff/pending`` lists, so
``make signoff`` ended ``signoff failed`` after 8,557 s (142.6 minutes), as
it would have without the stopped part. The bench rows passed at every
configuration, ``queued_fetch`` and ``closing_fetch`` among those of the new
tops, and every ``record`` check passed.

The runs with the release bars gave these::

    SIGNOFF PASS tmvp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (1,096 s)
    SIGNOFF PASS tmvp_bank_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults  (1,187 s)
    SIGNOFF PASS tmvp_eco2: 31 passed; not applicable: antenna, rebuilt, faults  (3,243 s)
    SIGNOFF PASS tmvp_1100_eco2: 31 passed; not applicable: antenna, rebuilt, faults  (3,254 s)

3 Figures
=========

The new tops' figures are those of the main build (*ECO 2: picture start
without the queued fetch*, section 6), since the layouts are identical, and
every figure of the earlier configurations is that of release 1.3. The
record check compared each configuration's figures with ``runs/signoff.csv``.

4 Not run
=========

The hand-off (``make handoff``) and its comparison with flat timing are not
part of ``make signoff``; they ran on the main build's identical layouts
(*ECO 2: picture start without the queued fetch*, section 8). The proofs
were not rerun, since ECO 2 touches no proven logic. The protocol models
and the seed regression ran on the main build (same record, sections 3 and
7).
