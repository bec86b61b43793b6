..
   ----------------------------------------------------------------------------
   grade-1100.rst : the 1.1 GHz grade of release 1.1 at both levels
   ----------------------------------------------------------------------------

============================
1.1 GHz grade
============================

1 Case
======

The grade runs release 1.1 at a core period of 0.909 ns on release 1.1's
outlines and pins (block plan, section 17). Its partition ``tmvp_bank_1100``
and top ``tmvp_1100`` are laid out anew by the release's stages under their
own settings and constraints, with a stage after the clock tree that gives
moved clock gates a near scan-enable buffer and a closing stage on the
routed database. The runs below were made with ``make`` at 4 threads, or
with the same stage scripts from a saved stage into a scratch folder, and
the figures are the flow's final reports unless a sign-off run is named.
The flow's reports time the top with the partition's views, as sign-off
does.

2 Release 1.1 at the grade's period
===================================

Release 1.1's layouts (partition P, top ECO-E) were timed at 0.909 ns with
the grade's constraints and the flow's parasitics by
``scripts/endpoint_classes.tcl``, the partition alone and the top flat with
its four partitions. Hold at the fast corner and shift mode failed nowhere.
The table below gives the setup misses at the slow corner by class.

=====================================  ===========  =========  ===========  ==========
Class                                  Partition    worst ps   Flat top     worst ps
=====================================  ===========  =========  ===========  ==========
``scan_en`` to scan and gate enables   0                       1,336        -38.1
core reset synchronizer fan-out        0                       18           -59.5
top ports (``wb_``, ``lk_``)           0                       64           -43.7
engine address arithmetic, other       0                       23           -54.2
scalers                                26           -49.6      104          -49.6
SRAM read data to the booked address   14           -30.3      56           -30.3
all                                    40           -49.6      1,601        -59.5
=====================================  ===========  =========  ===========  ==========

No lane crossing between the levels, root-gate enable or crossing between
clocks other than through ``scan_en`` failed.

3 Partition
===========

Synthesis at 0.909 ns in LVT and RVT gave 905.2 um2 of cells against the
release's 891.9, and the first layout (P1) met timing with +15.8 ps of setup
and +8.0 ps of hold but stood at 54.3% against the band of 52.5 to 53.5%.
The scalers and the booked read, the partition's two failing classes on the
release's layout, closed at synthesis. Of the 26.7 um2 more than release P,
15.7 um2 was logic from synthesis and 13.5 um2 hold buffers (788 against
598), most of them at SRAM inputs and at flops behind faster cells.

Three runs from the same netlist tested the repair: no setup margin at
placement and tree (P3), a hold margin of 6 ps (P4), and power and area
recovery after the tree. None moved the area by more than 2 um2. Synthesis
with SLVT among its flavours (P5) took the synthesized logic back to within
3 um2 of the release's (9.6% SLVT at synthesis) and the layout to 53.5%.
SLVT clock buffers (P6) cut the partition's insertion delay from 153 to
131 ps but added hold buffers and broke the band (53.53%), so the
partition's tree keeps LVT. P8 is the grade's partition as ``make`` builds
it.

=====  ===============================  =========  ========  ======  ========  =====
Run    Change                           Setup ps   Hold ps   Util    Hold buf  SLVT
=====  ===============================  =========  ========  ======  ========  =====
P1     synthesis at 0.909 ns            +15.8      +8.0      54.3%   759       2.6%
P2     release pins copied, margin 5    +14.5      +8.2      54.1%   715       3.5%
P3     no placement or tree margin      +16.8      +8.3      54.1%   788       5.7%
P4     P3, hold margin 6 ps             +14.3      +6.2      54.1%   775       5.7%
P5     SLVT in synthesis                +6.6       +8.2      53.5%   651       9.9%
P6     P5, SLVT clock buffers           +21.4      +8.1      53.5%   703       9.5%
P8     P5, no margins (make)            +16.2      +8.1      53.4%   615       5.7%
=====  ===============================  =========  ========  ======  ========  =====

4 Top
=====

4.1 Timing classes
------------------

The first top (T1) was placed on release 1.1's strips with the pins placed
by the pin placer. Those pins were not the release's, so the floorplan now
copies the signal pins from release 1.1's final DEF. After synthesis at
0.909 ns and repair with SLVT, the core reset fan-out, the engine's
arithmetic and the lookup ports closed. Two classes stayed:

- ``scan_en`` into the ``clk_fab`` scan enables, under the crossing bound of
  909 ps. The port stood at 639 ps and the far enables needed 60 ps of setup,
  while the tree took 356 ps from the pin (T1, -38 ps and worse). Every
  domain's tree hung on the pin's net together with the four partition
  pins, so repair's buffers towards the partitions stood in front of every
  domain. With a root buffer for each domain and for the partition pins
  beside the pin, and SLVT tree buffers, the far enables took 236 ps
  (T2, -25.7 ps flat); with SLVT clock buffers the launch came 30 ps earlier
  (T8).
- Clock gates whose enables arrive late: the packer's coarse data gate
  ``u_packer/u_data_gate`` takes its enable from ``wb_valid`` through two
  gates, and its clock 240 ps before the registers behind it, which spread
  over the die (-67.2 ps in T2). A packer fine gate ``clockgate$_142`` took
  ``scan_en`` through 30 repeaters: the tree builder had moved it 150 um after
  the scan enable tree was built.

4.2 Runs
--------

The table below gives the top's runs. T3 to T5 ended in detailed routing
with two spacing faults at ``rf_data[12]`` of both south partitions, on
the first grade partition's view: the router entered the M5 pin by a via
from M6 inside the partition's edge band, where the view's M5 obstruction
lay within the via's pad. The same top on the release partition's view
(T6), and on every later grade partition's view, routed clean.

=====  ================================================  =========  ========  ======  ========
Run    Change                                            Setup ps   Failing   Util    Hold buf
=====  ================================================  =========  ========  ======  ========
T1     release settings, placed pins (tree stage)        -135.8     306       50.1%   2,979
T2     pins copied, a root for each domain's tree        -75.1      104       51.3%   3,425
T3     T2, gates copied by the tree builder, fanout 12   routing    2 faults  52.7%   3,767
T4     SLVT clock and scan-enable trees, gate copies     routing    2 faults  52.1%   3,150
T6     T4 without copies, release partition view         -30.4      2         53.4%   3,799
T7     T4 on the next partition view                     -38.2      3         51.8%   3,241
T8     T7 without gate copies                            -13.4      2         52.3%   4,927
T9     T8, every gate on the early scan-enable tree      -70.8      1,145     52.7%   4,078
T11    T8, moved gates reattached after the tree         -13.4      1         52.3%   4,995
T13    grade settings, partition P8                      -5.1       1         51.0%   3,029
T14    T13, delay buffer ahead of the late gate          +6.0       0         51.1%   3,071
=====  ================================================  =========  ========  ======  ========

T11 left only the packer's data gate. Its enable path ran 176 um from
``wb_valid`` on the north-west edge to where the tree builder had put the
gate, at the centre of the registers behind it. Five attempts at the gate
did not close it without a cost elsewhere:

- letting the tree builder copy clock gates (T7): the packer gate was not
  copied, and the gate's enable missed by 37 ps;
- holding the gate where placement had put it, beside its enable: the whole
  tree was balanced to that branch, mean arrival 492 ps and -275 ps at the
  tree stage; held at (110, 200) and (150, 200) um in the north strip, -5.6 ps
  and -14.3 ps;
- moving the gate after the tree half way to its enable: with the tree
  evened out the enable met, but hold repair added 1,800 buffers (53.2%);
  without, the gated registers' skew failed 800 to 1,400 endpoints;
- useful skew in the tree builder, at three effort levels: no change;
- the closing repair with wide late wires, every gain and a higher price of
  area: no change. The repair's sizing and buffering on the path could not
  gain the 5 ps.

The cause is the RTL's structure (known risk of the requirements: gates
need their enables a tree's depth early): the gate's enable includes
``wb_valid`` from a port with a 500 ps budget, and its registers span the die.
The closing stage therefore gives a clock gate whose enable still misses
its clock one delay buffer later, which the registers behind it absorb,
and repairs on extracted wires after it (block plan, section 17.5).

Sign-off of T13 failed on that endpoint alone::

    fail setup/func/SS: -0.00368 ns (at least 0), wb_valid to u_packer/u_data_gate/u_icg/ENA;
    1 of 41721 endpoints miss, by 0.00368 ns in all

In T14 the closing stage found that one gate, gave it its clock through a
``BUFx2_ASAP7_75t_SL``, and repaired on extracted wires. The flow's final
report went from -5.1 ps to +6.0 ps of setup, with +6.8 ps of hold at the
fast corner. The same trial from T13's routed database with an RVT buffer
gave +21.2 ps but +7.7 ps of hold, so the SLVT buffer was kept.

5 Sign-off
==========

Both levels were signed off on the layouts of P8 and T14 with ``--record``,
the partition first. A first run of the top on T14 failed only ``levels``,
because the partition's GDS had been written again by ``make`` after its own
run, with the same DEF. The partition was run again on that GDS, then the
top (4.8 and 20.3 minutes at 8 jobs)::

    SIGNOFF PASS tmvp_bank_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tmvp_1100: 30 passed; not applicable: antenna, rebuilt, faults, record

The table below gives the main figures of the sign-off runs.

=================================  ========================  ========================
Figure                             ``tmvp_bank_1100``        ``tmvp_1100``
=================================  ========================  ========================
setup, func SS                     +22.1 ps                  +15.5 ps
hold, func FF                      +7.1 ps                   +5.3 ps
static IR drop (limit)             0.44% (1.0%)              1.44% (1.5%)
power, workload, TT                16.0 mW                   90.5 mW, partitions in
cell area                          1,117.1 um2               8,928.3 um2
placed cells                       7,173                     51,756; 80,448 in all
lines / branches covered           100% / 100%               99.7% / 98.7%
mutants, all / control             100% / 100%               90% / 85%
lookups per kcycle, latency        3,994, 14 cycles          3,994, 14 cycles
=================================  ========================  ========================

The top's six surviving mutants are release 1.1's (17, 25, 27, 91, 93 and
96), with the reasons given in *Release 1.0*, section 6. The top's IR drop
came within 0.06 points of its share, as the block plan's estimate had it.

6 Own scripts
=============

``make checks-1100`` ran every own script on the final netlists and
parasitics of both sign-off runs, read from a copy of their output folders
while the top's last sign-off run was going. Every script passed but the
top's utilization:

::

    PASS clock_tree: insertion 371 ps (limit 595), skew 58 ps (limit 100) over 16621 clock pins, split 199 + 145 ps
    PASS flat_timing_tmvp_1100: worst setup 9.5 ps (tmvp_1100_func_SS), worst hold 5.0 ps (tmvp_1100_func_FF) over 4 of 4 sessions
    PASS clock_slew_tmvp_1100: 0 of 318840 clock pin slews over the limit, worst 64.2 ps (tmvp_1100_shift_SS)
    PASS idle_power_tmvp_1100: idle 11.8 % of full load (limit 15 %), 4.274 of 36.204 mW standard cells
    PASS slvt_share_tmvp_1100: 7.4 % SLVT of 51756 standard cells in tmvp, limit 28 % (LVT 6029, RVT 41913, SLVT 3814)
    PASS slvt_share_tmvp_bank_1100: 5.7 % SLVT of 7173 standard cells in tmvp_bank, limit 28 % (LVT 1316, RVT 5449, SLVT 408)
    PASS clock_gating_tmvp_1100: 95.0 % of 12237 flops behind a clock gate in tmvp, limit 92 % (clock from: gate 11628, port 609)
    PASS hold_buffers_tmvp_1100: 2.92 % of standard-cell area in 3071 hold buffers in tmvp, limit 10 % (260.4 of 8928.3 um2, instances named hold\d+)
    PASS scan_shift_tmvp_1100: chains 8 failed 0 cycles 11178
    PASS reset_check_netlist_tmvp_1100: samples 783 unknown 0 core_cycles 400
    PASS utilization_tmvp_bank_1100: 53.41 % of the placeable area (1117.0 of 2091.4 um2), target 53.0 %, band 52.5 to 53.5 %
    FAIL utilization_tmvp_1100: 51.10 % of the placeable area (8926.6 of 17470.5 um2), target 52.0 %, band 51.5 to 52.5 %

The approved-cell, gating, hold-buffer and scan checks of the partition, and
the reset check on the RTL, passed as well. The worst clock-path slew at the
typical corner is 61.2 ps, at the input of a tree buffer
(``clkbuf_3_1__f_clk_core/A``); sign-off's clock check, which reads the
clock pins of the registers, passed.

6.1 Hand-off views
------------------

``make handoff`` wrote both grade levels' views under
``build/handoff/tmvp_bank_1100`` and ``build/handoff/tmvp_1100``, and the
constraints resolved on each layout read back with the same slack (within
0.000 ps, both modes, both levels). The grade top's LEF and Liberty, timed
around a one-instance wrapper, followed flat timing of both hand-off
netlists port by port (``make handoff-compare HANDOFF_COMPARE_TOP=tmvp_1100
HANDOFF_COMPARE_PARTITION=tmvp_bank_1100``). The tables give setup at SS,
then hold at FF, as view less flat::

    interface         ports  judged  min diff  max diff  worst at
    lookup_request      160     160      -0.9      +0.3  lk_req_ready[3]
    lookup_response     336     336      -1.2      +0.3  lk_rsp_l0_mvy[64]
    writeback           457     457      -1.0      +0.3  wb_ready
    axi                 394     352      -0.4      +3.1  axi_wready
    register             75      75      -0.4      +0.0  cfg_rdata[30]
    reset                 3       3      +0.0      +0.3  rst_core_n
    test                 18      17      -2.7      +0.3  scan_out[1]

    interface         ports  judged  min diff  max diff  worst at
    lookup_request      160     160      -0.5      +0.2  lk_req_valid[2]
    lookup_response     336     336      -0.5      +0.3  lk_rsp_ready[2]
    writeback           457     457      -0.5      +0.3  wb_l0_mvy[35]
    axi                 394     352      -0.1      +0.1  axi_araddr[28]
    register             75      75      -0.1      +0.1  cfg_rdata[10]
    reset                 3       3      -0.5      -0.1  rst_core_n
    test                 18      17      -0.5      +1.0  scan_out[1]

    PASS handoff_compare: setup SS within 3.1 ps, hold FF within 1.0 ps

As in the release, the views read ``scan_en``'s crossings into ``clk_fab``
and ``clk_cfg`` optimistic (471.5 against 356.2 ps and 443.0 against
397.1 ps of slack), since an arc cannot hold their bound; these are
reported, not judged, and flat timing signs them.

7 Open and not run
==================

- The top's utilization is 51.10% against its band of 51.5 to 52.5% on the
  kept outline (``signoff/pending``). The grade's top holds 209 um2 less cell
  area than release 1.1's, mostly hold buffers (3,071 against 4,253). Two
  runs with larger margins from the same netlist (setup 30 ps and hold
  10 ps; hold 10 ps alone) gave 51.6% with a setup miss of 8.6 ps and 88 hold
  misses, and 50.5%. Adding cells that serve no function is out of the
  question, so the item stays open.
- The top's LEF keeps release 1.1's pins and outline, but its obstructions
  within half a micron of the edge follow the grade's own wiring and differ
  from release 1.1's.
- The release run of release 1.2 is recorded in *Release 1.2*.
- All timing and power figures rest on the SRAMs' typical-only views with a
  10% derate, and are estimates.
