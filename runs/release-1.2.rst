..
   ----------------------------------------------------------------------------
   release-1.2.rst : release run of both releases and the 1.1 GHz grade
   ----------------------------------------------------------------------------

===========
Release 1.2
===========

1 Run
=====

Release 1.2 is the 1.1 GHz grade of release 1.1 (*1.1 GHz grade*), beside
releases 1.0 and 1.1, at commit 345bdb0. It was cloned into an empty folder
with ``build/`` as a new, empty link, and ``make signoff`` ran in one piece
with the Makefile's thread counts (layout at 4, the sign-off command at
``-j 7``, the own scripts at 2). It first built every layout in one make:
the approved cell list, synthesis of the five designs, the partition and the
top of release 1.0 to GDS with the partition's views, the ECO's stages on
the rebuilt top, and the grade's partition and top to GDS. Then two chains
ran side by side: the sign-off command on ``tmvp_bank``, ``tmvp`` and
``tmvp_eco1`` followed by ``make checks`` and ``make checks-eco1``, and the
sign-off command on ``tmvp_bank_1100`` and ``tmvp_1100`` followed by
``make checks-1100``. ``signoff run --release`` then judged each
configuration again against the release bars, each into a folder of its own,
beside the later parts.

Later commits change documents, records and one comment of the closing
stage only.

2 Result
========

Every layout came out identical, DEF for DEF, to the main build: release
1.0's partition and top to runs P and T11, release 1.1's top to run ECO-E,
and the grade's partition and top to runs P8 and T14 of *1.1 GHz grade*.
Building all five layouts took about 6 minutes. The table below gives the
time of each part of the two chains, which started together.

================================  ===========  ================================  ===========
Release chain                     Seconds      Grade chain                       Seconds
================================  ===========  ================================  ===========
``signoff-tmvp_bank``             364          ``signoff-tmvp_bank_1100``        383
``signoff-tmvp``                  1,683        ``signoff-tmvp_1100``             1,748
``signoff-tmvp_eco1``             1,423        ``checks-1100``                   786
``checks``                        755
``checks-eco1``                   740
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
its band of 51.5 to 52.5%, the item that ``signoff/pending`` lists (*1.1 GHz
grade*, section 7), so ``make signoff`` ended with ``signoff failed``
after 5,307 s (88.5 minutes), with the release chain the longer one at
4,965 s and the grade's at 2,917 s.

The runs with the release bars (``--release``, each with its own ``--out``)
ran beside the later parts and gave these::

    SIGNOFF PASS tmvp_bank_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults  (648 s)
    SIGNOFF PASS tmvp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (622 s)
    SIGNOFF PASS tmvp_1100: 31 passed; not applicable: antenna, rebuilt, faults  (2,353 s)
    SIGNOFF PASS tmvp: 30 passed; not applicable: frozen, antenna, rebuilt, faults  (1,912 s)
    SIGNOFF PASS tmvp_eco1: 31 passed; not applicable: antenna, rebuilt, faults  (2,438 s)

The grade's ``record`` check found all 30 figures of each grade level
within its bounds of the rows that the main build's ``--record`` runs wrote.

3 Grade figures
===============

The grade's figures are those of the main build (*1.1 GHz grade*, sections
5 and 6), since the layouts are identical and every script gave the same
result. The table below repeats the main ones.

==================================  =====================  =====================
Figure                              ``tmvp_bank_1100``     ``tmvp_1100``
==================================  =====================  =====================
setup, func SS / hold, func FF      +22.1 ps / +7.1 ps     +15.5 ps / +5.3 ps
flat setup / hold, both modes                              +9.5 ps / +5.0 ps
insertion delay / skew, flat                               371 ps / 58 ps
clock-path slew, worst, SS                                 64.2 ps (limit 70)
static IR drop                      0.44%                  1.44%
SLVT share                          5.7%                   7.4%
hold buffers                        4.76%                  2.92%
flops behind gates                  96.1%                  95.0%
idle against full load                                     11.8%
utilization                         53.41%                 51.10% (open)
==================================  =====================  =====================

4 Not run
=========

The hand-off (``make handoff``) and its comparison with flat timing are not
part of ``make signoff`` and were run on the main build of the same layouts
(*1.1 GHz grade*, section 6.1). The proofs and the protocol models were not
run for this release; no RTL changed since release 1.1.
