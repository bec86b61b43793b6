..
   ----------------------------------------------------------------------------
   release-1.0.rst : release run of both levels from a clean checkout
   ----------------------------------------------------------------------------

===========
Release 1.0
===========

1 Run
=====

Release 1.0 is the design of commit b5a0068, whose layouts are the
partition's run P and the top's run T11 (*Closure at the frozen outlines*).
It was cloned into an empty folder with ``build/`` as a new, empty link, and
``make signoff`` ran in one piece with the Makefile's thread counts (layout
at 4, the sign-off command at ``-j 8``, the own scripts at 2). It
synthesized both levels, took the partition to GDS and its views, ran the
sign-off command on the partition, took the top to GDS, ran the sign-off
command on the top, and then ran ``make checks``. Then ``signoff run
--release`` judged each level again against the release bars, each into a
folder of its own so that the own scripts could go on reading the sign-off
run's outputs.

Later commits change documents, the hand-off rules and the hand-off view
writing of the top only. No RTL, constraint, flow script or setting that
builds either layout changed after b5a0068.

2 Result
========

``make signoff`` ended with exit 0 after 5,010 s (83.5 minutes), and no step
failed. The table below gives the time of each part.

==============================================  ===========  ==========
Part                                            Finished     Minutes
==============================================  ===========  ==========
approved cell list, partition synthesis to GDS  16:17:57     1.6
partition sign-off run                          16:28:05     10.1
top synthesis to GDS                            16:32:17     4.2
top sign-off run                                17:13:58     41.7
project's own scripts                           17:39:54     25.9
==============================================  ===========  ==========

The verdict lines were these::

    SIGNOFF PASS tmvp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks: all passed
    signoff: every level and script passed

The runs with the release bars (``--release``, each with its own
``--out``) gave these, in 10 minutes for the partition and 64 for the top,
which ran beside the own scripts::

    SIGNOFF PASS tmvp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tmvp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both layouts were rebuilt identical to runs P and T11 (the same DEF, byte
for byte), every figure of both levels equals that of the runs of *Closure
at the frozen outlines*, section 4, and the ``record`` check found every main
figure within 2% of the committed record (27 and 29 figures).

3 Main figures
==============

The table below gives the main figures of the two sign-off runs.

==================================  =====================  =====================
Figure                              Partition (P)          Top (T11)
==================================  =====================  =====================
die                                 54.864 x 81.600 um     195.048 x 210.720 um
die area (goal)                     4,476.9 um2 (4,500)    41,100.5 um2 (41,650)
utilization (own script)            52.8% (53%)            52.0% (52%)
setup slack, func SS                +45.4 ps               +22.1 ps
hold slack, func FF                 +6.3 ps                +3.6 ps
clock insertion, own registers      129.0 ps               321.3 ps
skew at own registers               17.9 ps                28.9 ps
static IR drop                      0.40% (VDD)            1.32% (VDD)
power, workload at TT               14.7 mW                82.7 mW
placed cells                        7,066                  53,797
synthesized cells                   5,823                  36,383
DRC violations (judged rules)       0                      0
coverage, lines / branches          100% / 100%            99.7% / 98.9%
mutants, all / control              30 of 30 / 20 of 20    27 of 30 / 16 of 20
==================================  =====================  =====================

The worst paths of each level are these::

    tmvp_bank  setup/func/SS  +45.4 ps  scan_en to select_x_exponent[0]$_DFFE_PP_/SE
    tmvp_bank  hold/func/FF    +6.3 ps  staging_data[62]$_DFFE_PP_/QN to u_staging/u_macro/wd_in[62]
    tmvp       setup/func/SS  +22.1 ps  scan_en to u_engine/u_refill/clockgate$_17/SE
    tmvp       hold/func/FF    +3.6 ps  axi_rdata[126] to u_engine/u_read_data/storage[1][126]$_DFFE_PP_/D

4 Own scripts
=============

The project's own scripts gave the results in the table below.

==========================================  ==================================================
Script                                      Result
==========================================  ==================================================
utilization                                 52.78% partition, 52.03% top (band +/- 0.5 points)
approved cells                              0 non-approved at both levels
SLVT share                                  3.8% partition, 4.3% top
flops behind clock gates                    96.1% partition, 95.1% top
hold buffers                                4.57% partition, 3.73% top
scan chains, traced and shifted             1 chain of 1,348 flops; 8 chains of 17,502 flops
four-state reset, RTL and netlist           no control output unknown after reset
flat timing, func and shift, SS and FF      worst setup +24.4 ps (func SS), hold +3.7 ps (FF)
insertion delay and skew, hierarchy         360 ps (215 to the partition pins, 140 inside), 38 ps
clock-path slew                             no limit set in any constraint file
idle against full-load power                3.63 of 32.14 mW standard cells, 11.3%
==========================================  ==================================================

5 Not run
=========

The hand-off (``make handoff``), its comparison with flat timing and the
reset proof (``make proofs``) are not part of ``make signoff`` and were run
on the main build of the same layouts (*Hand-off views against flat
timing*). The protocol models were not run.

6 Surviving mutants
===================

Seven of the top's 50 mutants survive in the release run, as in every whole
run since RTL freeze (three of 30 drawn over all modules, four of 20 in
control logic). Each was applied by hand to a copy of the RTL, without its
assertions as sign-off reads it, and run through all ten bench runs in both
simulators, where all seven pass. The table below gives what each changes and
why no bench case with legal inputs can tell it from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Verdict
   * - 17
     - The drain's read count, bit 2 inverted at the adder
       (``tmvp_engine_writeback``)
     - Survives. The count only enables the banks' root clock gates, so the
       mutant adds idle clock edges, which is power alone. An enable would be
       lost only at a count of 4, and a drain read returns exactly 3 cycles
       after its request, so the count never passes 3.
   * - 25
     - The configuration link's request stuck at 1 where ``cleared`` is set
       (``tmvp_top_link``)
     - Excluded by the interface specification, section 2.2 (Resets): the
       difference needs a synchronized reset one cycle long, and
       ``rst_cfg_n`` must stay low for at least 16 ``clk_cfg`` cycles. A proof
       (``make proofs``) shows that no legal reset produces it, and that a
       one-cycle reset does. The bench now fails any reset pulse shorter than
       its port's minimum.
   * - 27
     - Bank 2's root gate stretch count, bit 0 stuck at 1
       (``tmvp_root_gate``)
     - Survives. The bank's clock is never gated again after a reset, which
       is power alone. The stretch protects nothing at the minimum reset
       length: the gate's enable resets to 1, so the bank is clocked through
       the whole reset and on the first edge after it. With the stretch
       removed from every root gate the bench still passes, so no reset case
       was added for it.
   * - 91
     - Lane 1's response buffer, the round-robin mask of entry 14 taken from
       the last pick (``tmvp_rsp_buffer``)
     - Survives. Arbitration stays as fair: no finished response is passed
       twice by another entry. The order differs only by buffer entry
       number, which the interface specification does not define and the
       ports do not show.
   * - 93
     - Lane 0's response register loaded whenever bank 2's last ticket names
       it (``tmvp_router_return``)
     - Survives. The register also loads while its valid is low, and every
       reader of its fields also requires the valid.
   * - 96
     - Bank 1's refill wait count of entry 2, bit 2 inverted at the adder
       (``tmvp_bank_refill``)
     - Equivalent. The mutated count runs 0, 5, 2, 7, 4, 1, 6, 3, 8, so its
       only read bit, bit 3, sets after exactly eight steps as before.
   * - 106
     - Lane 1's partial result left out of the in-flight flag
       (``tmvp_router_return``)
     - Survived in this run. The window's row change goes ahead in the
       partial result's own cycle instead of 13 cycles later, once the second
       pass has left the banks, which breaks the order of section 5.3 of the
       interface specification. Results are unchanged, since the refill of
       the new row arrives more than 20 cycles later. The only effect at the
       ports is an earlier first read of the new row (3,486.1 ns against
       3,498.6 ns in one case). After this release the specification bounds
       that read (5 ``clk_core`` and 3 ``clk_fab`` cycles after the old row's
       responses, section 5.3) and ``+test=window`` checks it with twelve
       directed row changes behind a second pass. Applied by hand, the mutant
       then fails that run by 3.4 to 3.7 ns in both simulators
       (*Release 1.1*).

The earlier record of these survivors (*RTL freeze: outlines, routes,
sign-off*, section 4) put 106 on the picture start. The picture start waits
for four idle cycles in a row and is not affected; the row change is.
