..
   ----------------------------------------------------------------------------
   eco-stall-count.rst : ECO 1, STALL_COUNT on the released top
   ----------------------------------------------------------------------------

================================
ECO 1: stall counter on the top
================================

1 Change
========

Release 1.1 adds the read-only register ``STALL_COUNT`` at 0x24 (interface
specification, sections 5.3 and 7) to the top of release 1.0 by a functional
ECO. The router registers the OR of its four lanes' stall conditions, the
control unit collects the stall cycles between status transfers, the
crossing carries them with the miss count, and the register file adds them
to a saturating counter that ``CLEAR`` bit 3 clears. The RTL and bench
changes are ``eco/stall_count_rtl.patch`` and ``eco/stall_count_bench.patch``,
which ``make eco1-src`` applies to a copy in ``build/tmvp_eco1/src``. The
released RTL, constraints, flow scripts and settings are unchanged, and the
partitions keep release 1.0's layout and views.

The ECO runs as three flow stages on the released top's final database
(``flow/eco_place.tcl``, ``flow/eco_route.tcl``, ``flow/eco_final.tcl``), all
at 8 threads, each in well under a minute. The runs below, ECO-A to ECO-E, are the rows
``tmvp_eco1-A`` to ``tmvp_eco1-E`` of ``runs/runs.csv``.

2 Cones brought in
==================

Synthesis of the patched RTL with the release settings gave 36,625 cells and
12,237 registers, against 36,389 and 12,184. The synthesized netlists differ
in nearly every module, because synthesis optimizes across module
boundaries, so the changed logic is found by register rather than by
module. ``scripts/eco_cones.py`` takes the 53 registers that the patch adds,
and the kept registers whose fan-in reads one of them. The table below gives
what it found.

=============================================  ======  ============================================
Figure                                         Count   Registers
=============================================  ======  ============================================
registers added                                53      ``stall_any`` (1), ``status_stall_delta``
                                                       (10), ``snapshot_stall_delta`` (10),
                                                       ``stall_count`` (32)
registers whose input changes                  32      ``u_regfile/cfg_rdata``
clock gates copied from the patched netlist    9       3 in ``u_cfg_cross``, 6 in ``u_regfile``
logic cells in the copied cones                361
nets inside the copied cones                   421
released nets read at the edge of the cones    223
cells of the released ``cfg_rdata`` cones      116
=============================================  ======  ============================================

The cones are copied into the released database under the prefix ``eco1_``,
their edge joined to the released nets of the same registers, macro pins
and ports. Inputs are read behind their port buffers, as the released logic
reads them. The gates of the old read multiplexer that the rewired
``cfg_rdata`` registers leave without loads are removed, back through their
inputs, which took 102 cells (96 gates and 6 repair buffers). Equivalence
of the result with the patched RTL (sign-off ``equiv`` and ``rtl``) shows
that no other register needed to change.

3 Runs
======

3.1 ECO-A, first trial
----------------------

The first trial placed the 423 cells and routed them clean, but sign-off
refused it three times::

    fail placement: 105 changes: u_ctrl._349_ (was 134.676 5.94 MY, is 134.73 5.94 MY), ...
    fail registers: 1 of 12241 registers' next states differ from the synthesised netlist:
         u_ctrl.status_stall_delta[2]
    fail port_buffers: 11 ports meet logic with no buffer or pad between: cfg_addr[0], ...

Setup repair of the new logic had moved three released cells by one site
while legalizing beside its resized gates, although every released cell was
held against sizing. Start cells are now locked through repair as well as
through legalization, and the stage fails if any start cell moves. The
ungated flops of ``u_ctrl`` took the clock of the nearest flop whose net no
clock gate drives directly, and for ``status_stall_delta[2]`` that was a
leaf below a gate's subtree, so the flop was gated. A lender is now traced
up to the port through the tree's buffers and refused if a gate stands on the
way. The copied address decoder read ``cfg_addr`` straight from the ports,
and now reads the nets behind their port buffers.

3.2 ECO-B and the review
------------------------

With those fixes equivalence, the frozen comparison and the electrical
checks passed. The design review of the ECO plan then found, on this trial,
that all ten ungated delta flops hung on one leaf net (18 to 28 sinks) and
three new gates on one net, so that the 18 released sinks took their clock
9 ps later at FF. The released scan path into
``u_engine/u_writeback/pending[0]`` lost 8 ps of hold, which repair of the
new logic alone cannot give back (design review, finding E6). The flow's
worst hold at FF fell from 7.6 ps to 1.9 ps. The review also found that the
route was a plain global route of the nets without wires (finding E8).

3.3 ECO-C to ECO-E
------------------

No released clock or scan-enable net now takes more than two added loads,
each added cell taking the nearest lender with room, and the edits stand in
one incremental session of the global router. The flow's hold at FF came
back to 6.5 ps (ECO-C). The new logic's worst setup paths then were the
delta count (``u_ctrl/status_stall_delta[0]``, 15.3 ps) and the crossing
into ``STALL_COUNT`` (``u_regfile/stall_count[19]``, 19.6 ps of the
1,000 ps bound). A setup margin of 30 ps for the repair of the new logic
(ECO-D) moved the worst to 17.7 ps. Both paths are new logic, so their
margin is the ECO's own.

The first whole sign-off run of ECO-D failed only its clock check::

    fail slew/func/TT: 64.92 ps (at most 60), u_regfile/stall_count[12]$_SDFFE_PP0P_/CLK; 10 of 12237 pins over

The nine added gates kept the x1 cell of synthesis, while the release's tree
step had sized its own gates, 1,820 of 2,088 of them to x2. The ECO builds
no tree, so the added gates now take ``ICGx2_ASAP7_75t_R`` at once, which
brings the worst slew behind them from 65.5 ps to 35.1 ps at TT on the same
wires (ECO-E).

The table below gives the flow's final figures of the released top and of
each ECO run, from the flow's own extraction.

=========  ============  ===========  ===========  ==============  ===========
Run        Setup, SS     Hold, FF     Cells added  Cells removed   Nets routed
=========  ============  ===========  ===========  ==============  ===========
T11        +31.0 ps      +7.6 ps      (release)    (release)       (release)
ECO-A      +28.8 ps      +3.0 ps      427          102             649
ECO-B      +28.7 ps      +1.9 ps      427          102             648
ECO-C      +15.3 ps      +6.5 ps      427          102             669
ECO-D      +17.7 ps      +5.4 ps      427          102             669
ECO-E      +28.4 ps      +5.3 ps      425          102             667
=========  ============  ===========  ===========  ==============  ===========

4 Frozen figures
================

The goals of the ECO's configuration are derived from the synthesized patch
(block plan, section 16.3). The table below compares them with the sign-off
run of ECO-E. Fill is not compared, and the 102 removed cells are the
``frozen.except`` list.

=================  ======  ========
Figure             Bound   ECO-E
=================  ======  ========
cells added        530     425
cells removed      145     102
cells resized      0       0
cells moved        0       0
nets rerouted      1,030   846
=================  ======  ========

Of the 846 nets rerouted, 658 are nets whose pins the ECO changed. The
others are neighbours that the detailed router moved out of the way of the
new wires.

5 Sign-off
==========

The table below compares the sign-off figures of the released top (run T11)
with those of the ECO's top (ECO-E), both from whole runs of the sign-off
command on the main build.

===========================================  ==============  ==============
Figure                                       T11             ECO-E
===========================================  ==============  ==============
setup slack, func, SS                        +22.1 ps        +20.5 ps
hold slack, FF (both modes)                  +3.6 ps         +3.6 ps
setup slack, shift, SS                       +280 ps         +141 ps
clock skew at the top's registers            28.9 ps         28.9 ps
clock slew, worst                            24.2 ps         32.0 ps
placed cells                                 53,797          54,120
registers                                    12,184          12,237
router and DRC violations                    0               0
mutants, all / control                       90% / 80%       90% / 85%
coverage, lines / branches                   99.7% / 98.9%   99.7% / 98.7%
sustained lookups                            3,981 /kcycle   3,981 /kcycle
stall cycles in the workload run             (none)          1,074
===========================================  ==============  ==============

The ECO's run failed one check on the main build, ``levels``, because the
partition's GDS there had been written again after the partition's own
sign-off run::

    fail tmvp_bank: no run of its own has judged this GDS; see 'signoff help levels'

Without a matching partition run, the top's power then counted the
partitions by their Liberty views alone (23.8 mW against 82.7 mW). The
release run of section 6 of *Release 1.1* rebuilds the partition and judges
it first, and there both checks hold.

The worst paths in functional mode are the released ones in both runs:
setup from ``scan_en`` to the test enable of
``u_engine/u_refill/clockgate$_17`` and hold from ``axi_rdata[126]`` into
``u_engine/u_read_data/storage[1][126]``. The setup slack in shift mode fell
from 280 ps to 141 ps. The worst shift
path is now the crossing into ``STALL_COUNT``, which keeps its bound of
1,000 ps in both modes. Six mutants survive, the same as in release 1.0 and
each with the reason given there (*Release 1.0*, section 6). Mutant 106,
which survived in release 1.0, is caught by the row-change bound in
``+test=window``.

The project's own scripts ran on the ECO's layout with ``make checks-eco1``
on the main build, and the table below gives their figures beside those of
the released top (*Release 1.0*, section 4).

==========================================  ============================  ============================
Script                                      Release 1.0 top               ECO-E
==========================================  ============================  ============================
approved cells                              0 non-approved                0 non-approved of 54,120
SLVT share                                  4.3%                          4.3%
flops behind clock gates                    95.1% of 12,184               95.0% of 12,237
hold buffers                                3.73%                         3.71%
scan chains, traced and shifted             8 chains of 17,502 flops      8 chains of 17,555 flops
four-state reset, RTL and netlist           no unknown control output     no unknown control output
flat timing, worst setup / hold             +24.4 / +3.7 ps               +21.8 / +3.7 ps
insertion delay and skew, hierarchy         360 ps, 38 ps                 360 ps, 37 ps
idle against full-load power                3.63 of 32.14 mW, 11.3%       3.66 of 32.18 mW, 11.4%
utilization                                 52.03%                        52.29%
==========================================  ============================  ============================

The hand-off views of the ECO's top follow flat timing within 5.5 ps of
setup and 2.0 ps of hold (``make handoff-compare HANDOFF_COMPARE_TOP=tmvp_eco1``),
and its LEF is identical to release 1.0's.

6 Testbench
===========

The ECO's bench patch checks ``STALL_COUNT`` from the ports (interface
specification, sections 5.3 and 7.2). Hand mutants of the patched RTL, each
run through all ten bench runs in both simulators, gave the results below.

==============================================  ===============================
Mutant of the patched RTL                       Runs that fail
==============================================  ===============================
stall never counted                             registers, resets, window,
                                                workload
stall counted with a window hit                 center, registers, resets,
                                                window, workload
lanes summed instead of ORed                    window
``CLEAR`` bit 3 ignored                         registers
``CLEAR`` bit 2 also clears ``STALL_COUNT``     registers
core reset clears ``STALL_COUNT``               resets
the core's count wraps instead of holding       resets
a miss cycle counted again                      registers
a lookup outside the picture counted            window
the crossing carries the miss count             registers, resets, window,
                                                workload
status update wins over ``CLEAR``               registers
``stall_any`` not registered                    survives
held lookups counted                            survives
no saturation at 2^32-1                         survives
==============================================  ===============================

The three survivors cannot be told from the ports. An unregistered
``stall_any`` moves each count by one cycle, which the 50 ns bound of the
specification hides. A held lookup stalls only while the lookup of another
row that holds it stalls too, so the OR counts the same cycles. Saturation
at 2^32-1 cannot be reached in simulation and is proved instead
(``proofs/stall_count.sby``, ``make proofs``), with a case that expects a
wrap and must fail.

7 Misses and what was not run
=============================

``+test=registers`` fails on seeds 2 and 5, with the released bench on the
released RTL as well as with the ECO's: its check that a refill fetch is in
flight at a picture start finds none at those seeds, because the case does
not force the fetch and relies on the seed's timing. Sign-off runs seed 1,
where the case holds. The failing seeds stay a listed miss of the bench.

The protocol models were not run for the ECO, which does not change the
window or the bank.
