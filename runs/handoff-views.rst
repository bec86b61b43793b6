..
   ----------------------------------------------------------------------------
   handoff-views.rst : top views of runs P and T11 against flat timing
   ----------------------------------------------------------------------------

==================================
Hand-off views against flat timing
==================================

1 Case
======

Both levels are closed at the frozen outlines, the partition as run P and the
top as run T11, and both passed sign-off (*Closure at the frozen outlines*,
section 4). The hand-off was gathered from those layouts with ``make
handoff``, and the top's views were then timed against the flat design with
``make handoff-compare``. The layouts are those of commit b5a0068, and the
commits after it up to 94ba522 change documents only. Timing sessions ran at
2 threads and view writing at 4.

No synthesis or layout stage ran again. Every stage's stamp held the same
hashes as before. The top's LEF and Liberty views were written again, because
those on disk still had the RTL-freeze outline (196.344 x 213.024 um). The new
ones have T11's (195.048 x 210.72 um). The approved cell list was left as it
stood (``-o build/cells/.done``), since the project's checks were still
reading it, and a fresh copy made in a scratch folder was identical byte for
byte.

2 Comparison
============

The view side reads the technology LEF, ``tmvp.lef`` and the top's Liberty
view of one corner, with the approved cells of that corner for the driving
cells of the constraints. A generated wrapper holds one instance of ``tmvp``
with every pin tied to a port of the same name. The flat side reads
``tmvp.v`` and ``tmvp_bank.v`` with the sign-off parasitics of that corner,
the partition's once for each of ``u_bank0`` to ``u_bank3``. Both sides take
the committed functional constraints with propagated clocks. Setup is timed
at SS and hold at FF, each side and corner in a session of its own, so four
sessions in all.

For each port the worst path of each pair of launch and capture clocks is
compared. Slack counts from the clock edge at the port, since the view holds
no register whose mean arrival the port budgets could count from, so negative
figures here are not violations. Pairs within one clock are judged and pairs
between clocks are reported. Of the 1,443 ports, 1,400 have a constrained
path. The 43 others are the constant AXI outputs (burst, ID, length and
size), ``axi_bid``, ``axi_rid`` and ``scan_mode``.

A pair fails when the view differs from flat timing by more than 10 ps of
setup or 5 ps of hold. Sound views of the RTL-freeze layouts stayed within
5.4 and 1.3 ps, a view that counts the clock port's driver into its arcs is
25 ps off, and one written with several corners loaded far more. The hold
bound also stays under the flow's 8 ps hold margin.

3 Result
========

The views as handed off fail on hold::

    hold at lk_req_tag[18]: view -141.6 ps, flat -148.2 ps, difference +6.6 ps over 5 ps
    hold at scan_out[5]: view 314.1 ps, flat 319.5 ps, difference -5.4 ps over 5 ps
    hold at wb_ctu_x[0]: view -146.5 ps, flat -151.7 ps, difference +5.2 ps over 5 ps
    FAIL handoff_compare: 461 problems; setup SS within 9.7 ps, hold FF within 7.3 ps

Every setup pair is within its bound. Of the 461 hold pairs over 5 ps, 452
are write-back inputs, 7 lookup-request inputs and 2 scan ports. At the
inputs the view reads more hold slack than flat timing, so it is optimistic.
The table below gives the range of the difference (view minus flat) for each
interface over its judged pairs.

==================  =====  ======  ================  ================  ========
Interface           Ports  Judged  Setup SS (ps)     Hold FF (ps)      Hold
                                                                       over 5 ps
==================  =====  ======  ================  ================  ========
lookup requests     160    160     -9.7 to -0.0      -2.5 to +6.6      7
lookup responses    336    336     -7.7 to +1.6      -3.9 to +4.0      0
write-back          457    457     -8.8 to +5.0      -2.5 to +7.3      452
AXI                 394    352     -4.6 to +4.8      -2.3 to +1.6      0
register port       75     75      -8.4 to +0.7      -0.4 to +1.5      0
resets              3      3       -3.0 to +1.1      -0.4 to +2.9      0
test                18     17      -7.7 to +4.2      -5.4 to +4.6      2
==================  =====  ======  ================  ================  ========

The table below gives the worst setup pair of each interface at SS and some
others.

=====================  ====================  ========  ========  ==========
Port                   Clocks                View ps   Flat ps   Difference
=====================  ====================  ========  ========  ==========
``lk_req_valid[1]``    clk_core              443.4     453.1     -9.7
``lk_req_ready[0]``    clk_core              -178.3    -178.1    -0.2
``lk_rsp_ready[2]``    clk_core              534.1     541.9     -7.7
``lk_rsp_valid[0]``    clk_core              -138.9    -139.3    +0.4
``wb_l1_mvx[3]``       clk_core              523.0     531.9     -8.8
``wb_valid``           clk_core              390.5     388.7     +1.8
``axi_wdata[55]``      clk_fab               300.3     295.5     +4.8
``axi_arready``        clk_fab               258.9     262.7     -3.9
``cfg_addr[0]``        clk_cfg               2359.9    2368.3    -8.4
``cfg_ack``            clk_cfg               2746.5    2747.6    -1.1
``rst_core_n``         clk_core              801.7     804.8     -3.0
``scan_in[0]``         clk_core              673.0     680.7     -7.7
``scan_out[0]``        clk_core              -188.4    -184.3    -4.1
``scan_en``            clk_core              370.4     370.8     -0.4
``scan_en``            clk_core to clk_fab   480.8     374.3     +106.5
``scan_en``            clk_core to clk_cfg   469.8     414.4     +55.4
=====================  ====================  ========  ========  ==========

The table below gives the worst hold pair of each interface at FF and some
others.

=====================  ====================  ========  ========  ==========
Port                   Clocks                View ps   Flat ps   Difference
=====================  ====================  ========  ========  ==========
``lk_req_tag[18]``     clk_core              -141.6    -148.2    +6.6
``lk_req_valid[0]``    clk_core              -159.8    -164.1    +4.3
``lk_rsp_ready[0]``    clk_core              -165.4    -169.4    +4.0
``lk_rsp_valid[0]``    clk_core              280.1     282.7     -2.6
``wb_l1_dist[47]``     clk_core              -143.3    -150.7    +7.3
``wb_valid``           clk_core              -148.5    -155.5    +6.9
``wb_ready``           clk_core              272.9     275.4     -2.5
``axi_wdata[99]``      clk_fab               132.4     134.8     -2.3
``axi_rdata[126]``     clk_fab               -73.4     -74.0     +0.6
``cfg_rdata[28]``      clk_cfg               98.1      96.6      +1.5
``cfg_wdata[4]``       clk_cfg               -35.9     -35.7     -0.1
``rst_core_n``         clk_core              -167.7    -170.7    +2.9
``scan_out[5]``        clk_core              314.1     319.5     -5.4
``scan_in[0]``         clk_core              -107.8    -112.4    +4.6
``scan_en``            clk_core              -89.9     -93.8     +3.8
=====================  ====================  ========  ========  ==========

4 Cause
=======

The Liberty views are written from the flow's own extraction of each final
layout, while the hand-off carries, and the flat side reads, the sign-off
run's extraction. On the sign-off parasitics the core clock reaches the top's
registers later: the latest arrival at SS is 360.0 ps against 354.6 ps on the
flow's, and the partition clock pins 207 to 215 ps against 202 to 212 ps. An
input captured by a core register of the top therefore loses that much hold
slack in flat timing, which a view written from the flow's parasitics cannot
show.

Three comparisons in scratch folders, which are not kept, located the
difference. The handed-off views against flat timing on the flow's own
parasitics passed within 4.0 ps of setup and 1.3 ps of hold. Views of both
levels written again from the sign-off parasitics passed against the
hand-off's flat timing within 4.1 and 1.4 ps. With only the top's views
written again, and the partition's left as they are, the comparison passed
within 5.5 and 1.9 ps. The remaining gap there sits at ``scan_out[1]`` and
``scan_out[2]``, whose chains run through a partition and so through the
partition's view.

The table below compares the views as handed off with the views of both
levels written from the sign-off parasitics, as the largest difference of
each interface.

==================  ================  ================  ================  ================
Interface           Handed off,       Handed off,       Sign-off RC,      Sign-off RC,
                    setup SS (ps)     hold FF (ps)      setup SS (ps)     hold FF (ps)
==================  ================  ================  ================  ================
lookup requests     -9.7              +6.6              -1.1              -0.5
lookup responses    -7.7              +4.0              -1.6              -0.5
write-back          -8.8              +7.3              -1.4              -0.5
AXI                 +4.8              -2.3              +4.1              +0.2
register port       -8.4              +1.5              -0.5              -0.2
resets              -3.0              +2.9              +0.3              -0.5
test                -7.7              -5.4              -2.3              -1.4
verdict             FAIL (461)                          PASS
==================  ================  ================  ================  ================

The top's views are now written from the sign-off run's parasitics of each
corner, and the partition's still from the flow's, on which the top is laid
out (the Makefile's view rules). ``make handoff handoff-compare`` then wrote
the top's three Liberty views again from the same layouts, and the
comparison passed::

    PASS handoff_compare: setup SS within 5.5 ps, hold FF within 1.9 ps

The table below gives the range of the difference (view minus flat) for each
interface in that run.

==================  =====  ======  ================  ================
Interface           Ports  Judged  Setup SS (ps)     Hold FF (ps)
==================  =====  ======  ================  ================
lookup requests     160    160     -1.1 to +0.4      -0.5 to +0.3
lookup responses    336    336     -1.6 to +0.3      -0.5 to +0.4
write-back          457    457     -1.4 to +0.4      -0.5 to +0.1
AXI                 394    352     -0.5 to +4.1      -0.2 to +0.2
register port       75     75      -0.5 to +0.1      -0.2 to +0.2
resets              3      3       +0.1 to +0.3      -0.5 to -0.2
test                18     17      -5.5 to +0.3      -1.3 to +1.9
==================  =====  ======  ================  ================

The largest gaps are at ``scan_out[1]`` and ``scan_out[2]``, whose chains
run through a partition and so through the partition's view.

5 Crossings of scan_en
======================

The only pairs between clocks at a port are those of ``scan_en`` into the
``clk_fab`` and ``clk_cfg`` domains. They are bounded by
``set_max_delay 1000 -ignore_clock_latency``, which leaves out the capture
clock's delay. A Liberty setup arc is measured from the block's clock pin, so
the capture clock's delay inside the block is part of the arc and cannot be
left out. The view therefore reads these paths 107.6 ps (``clk_fab``) and
56.3 ps (``clk_cfg``) more optimistic than flat timing (106.5 and 55.4 ps
with the first views). The pairs are reported
and not judged, and flat timing signs them. Judged by its worst path alone,
``scan_en`` would have agreed within 0.4 ps.

6 Selftest
==========

``make handoff-compare-selftest`` refused every faulty input, each for its own
reason, as the table below shows.

============  ====================================  =================================================
Case          Input                                 Verdict
============  ====================================  =================================================
late_arc      ``tmvp_SS.lib`` with every delay      setup at ``lk_rsp_valid[0]``: view -191.4 ps,
              table of ``lk_rsp_valid[0]`` 50 ps    flat -139.3 ps, difference -52.1 ps over 10 ps
              late
missing_view  a Liberty file that does not exist    the session did not finish (missing ...)
unread_line   a result line the reader does not     line 4 is not understood
              know
missing_pin   the LEF without ``cfg_ack``           the views disagree on pin ``cfg_ack``
============  ====================================  =================================================

The late arc shows as 52.1 ps because the 5% late derate also applies to the
view's arcs. That first selftest ran on the views written from the flow's
parasitics, which failed on hold as well (462 problems). It was run again on
the views written from the sign-off parasitics and refused every faulty input
again.

7 Resolved constraints
======================

``make handoff`` resolved each level's constraints on its final layout and
read them back on the final netlist with the SS sign-off parasitics. Every
file passed, as the table below shows, with no difference in any compared
slack.

=========  =====  ======  ======  =======  =============  =======
Level      Mode   Clocks  Inputs  Outputs  Setup SS (ps)  Verdict
=========  =====  ======  ======  =======  =============  =======
tmvp_bank  func   1       206     153      45.4           PASS
tmvp_bank  shift  1       206     153      6,724.0        PASS
tmvp       func   3       817     626      22.0           PASS
tmvp       shift  3       816     626      279.1          PASS
=========  =====  ======  ======  =======  =============  =======

The top's shift constraints give no input delay to ``scan_en``, which is held
at 1 by case analysis there. ``make handoff-sdc-selftest`` passed the intact
copy and refused each of the seven faulty ones: a dropped input delay, a
source line, a misspelt command, a port that does not exist, a late derate of
6%, a missing file and a timer that stops before its verdict::

    FAIL handoff_sdc tmvp_bank func: 5 differences, first: slack setup design all 37.545 ps where the committed file gave 45.430 ps
    handoff-sdc-selftest: the intact copy passed and every faulty one was refused

8 Clock and scan figures
========================

The clock tree script of the project's checks was run on the handed-off
netlists and parasitics at both corners. At SS it gave the figures of
*Closure at the frozen outlines*, section 4. The table below gives both.

===============================  ==========  ==========
Figure (``clk_core``)            SS          FF
===============================  ==========  ==========
latest arrival                   360.0 ps    233.7 ps
earliest arrival                 322.5 ps    204.0 ps
skew over 16,600 clock pins      37.5 ps     29.7 ps
top to partition pins            214.7 ps    137.2 ps
inside the partitions            140.0 ps    87.2 ps
===============================  ==========  ==========

The late arrival at every register clock pin of the other two clocks was read
from the same flat design, with the results in the table below.

===========  =====  ===================  ===================
Clock        Pins   SS                   FF
===========  =====  ===================  ===================
``clk_fab``  816    149.9 to 163.3 ps    85.7 to 98.7 ps
``clk_cfg``  174    88.7 to 93.9 ps      52.7 to 55.5 ps
===========  =====  ===================  ===================

The scan chain script traced the chains of the handed-off netlists, as the
table below shows. The lengths equal those that the project's checks traced
on the sign-off netlists of runs P and T11. Every chain has an even number of
inversions.

=======  ==================  ============  ======
Chain    Cells               Clock         Flops
=======  ==================  ============  ======
0 to 3   one partition each  ``clk_core``  1,348
4, 5     top core logic      ``clk_core``  5,578
6        fabric domain       ``clk_fab``   788
7        register domain     ``clk_cfg``   166
=======  ==================  ============  ======

9 Not done
==========

The partition's views are still written from the flow's extraction, since
writing them from the sign-off parasitics changes an input of every top stage
and the top would be laid out again. The TT views were not compared. No row
was added to the run table, whose columns describe layout runs.
