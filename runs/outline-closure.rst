..
   ----------------------------------------------------------------------------
   outline-closure.rst : both levels closed at their utilization targets
   ----------------------------------------------------------------------------

===============================
Closure at the frozen outlines
===============================

1 Case
======

At RTL freeze the partition stood at 50.1% utilization against its 53%
target and the top at 52.6% against 52% (runs K and T8 of *RTL freeze:
outlines, routes, sign-off*, section 2). The partition's outline had been
derived with an allowance of 1.16 where run K measured 1.12, and both sides
were rounded up. The specification's limits now hold the outlines as goals on
the die area, 4,500 um2 for the partition and 41,650 um2 for the top. The
runs below were made with ``make tmvp_bank-gds tmvp-gds`` at 4 threads, and
the figures are the flow's final reports unless a sign-off run is named.

The table below compares the outlines before and after.

=========================  ======================  ======================
Figure                     At RTL freeze (K, T8)   Now (P, T11)
=========================  ======================  ======================
partition core             53.568 x 80.460 um      52.704 x 79.380 um
partition die              4,611.6 um2             4,476.9 um2
partition utilization      50.1%                   52.8%
top core                   192.024 x 208.704 um    190.728 x 206.400 um
top die                    41,826 um2              41,100 um2
top utilization            52.6%                   52.0%
=========================  ======================  ======================

2 Partition
===========

The floorplan now takes, among the grid points of 8 sites by 2 rows near the
exact outline, the one whose utilization lies nearest the target with the
height-to-width ratio within 1.5 +/- 0.02, and the allowance measured in run
K (1,111.7 of 990.2 um2, 1.12). That gave a core of 52.704 x 79.38 um and a
planned 52.8% (block plan, section 12.1).

The first run at that outline (L) ended at 54.7%, with 1,144.8 um2 of cells
where the floorplan had planned 1,109.0. Its hold buffers had risen from 644
after the clock tree to 1,082, although each of the two later repairs found
only a few ends under the 8 ps margin::

    [INFO RCX-0910] Routed: setup slack 41.626, total 0.000, hold slack 6.663
    [INFO RSZ-0046] Found 17 endpoints with hold violations.
        final |      66 |     220 |  ...  |   11.558 |   0.000 | staging_data[11]

Three runs tested where the buffers came from, each from the same placement.
A smaller margin (M, 6 ps) left the churn as it was: 3 ends under the margin
after routing took 219 buffers. Leaving out the repair on global routes (N)
or also lowering the tree stage's margin to 4 ps (O) saved about 15 um2 but
still ended near 54%. The cause was the repair's own policy: by default it
also pads ends that meet the margin narrowly, at each of its three passes.
With ``-hold_missed_only`` (P) it pads only the ends under the margin, and the
partition ended at 52.8% with 598 hold buffers and the same slack.

The table below gives the partition's runs.

=====  ==========================================  ==========  ======  ======  =========  =======
Run    Change                                      Cell area   Util.   Setup   Hold (FF)  Hold
                                                   (um2)                                  buffers
=====  ==========================================  ==========  ======  ======  =========  =======
L      nearest grid point, allowance 1.12          1,144.8     54.7%   +41.5   +11.2      1,082
M      L with a 6 ps hold margin                   1,141.0     54.6%   +42.3   +7.7       1,045
N      L without hold repair on global routes      1,126.8     53.9%   +42.3   +8.1       883
O      N with a 4 ps margin at the tree stage      1,128.5     54.0%   +40.7   +8.0       930
P      L, hold repair of missed ends only          1,103.9     52.8%   +41.4   +8.2       598
=====  ==========================================  ==========  ======  ======  =========  =======

Runs M, N and O were made in scratch copies of the tree and are not kept. P
is the partition of this record.

3 Top
=====

The top's derivation now counts the rowless channel between the east
partition column and the engine SRAMs in its keep-out (462 um2), since the
utilization script measures over the rows that remain (block plan,
section 12.2). On partition L with the RTL-freeze allowance of 1.28 (T9) the
top ended at 51.3%, and on partition P with the hold repair of missed ends
(T10) at 50.5%, with hold buffers halved from 6,346 to 3,209. T10 measured an
allowance of 1.25 (9,050.3 of 7,220.4 um2), and the outline derived with it
(T11) ended at 52.0%.

The table below gives the top's runs.

=====  ==========================================  ==============  ==========  ======  ======  =========
Run    Change                                      Core (um)       Cells       Util.   Setup   Hold (FF)
=====  ==========================================  ==============  ==========  ======  ======  =========
T9     SRAM channel in the keep-out, partition L   192.888 x       55,644      51.3%   +11.1   +11.1
                                                   206.400
T10    T9 on partition P, missed ends only         192.888 x       52,891      50.5%   +36.8   +8.1
                                                   206.400
T11    allowance 1.25 from T10                     190.728 x       53,759      52.0%   +31.0   +7.6
                                                   206.400
=====  ==========================================  ==============  ==========  ======  ======  =========

4 Sign-off
==========

Both levels were judged whole by ``signoff run ... -j 8 --record`` on the
layouts of runs P and T11, the partition first, and ``make checks`` then ran
the project's own scripts on the final netlists and parasitics of those
runs. The partition's first run on P failed only ``record``, since its outline
had moved by more than 2%, and was made again with ``--record``. The
verdicts were these::

    SIGNOFF PASS tmvp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tmvp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst paths of each level are these::

    tmvp_bank  setup/func/SS  +45.4 ps  scan_en to select_x_exponent[0]$_DFFE_PP_/SE
    tmvp_bank  hold/func/FF    +6.3 ps  staging_data[62]$_DFFE_PP_/QN to u_staging/u_macro/wd_in[62]
    tmvp       setup/func/SS  +22.1 ps  scan_en to u_engine/u_refill/clockgate$_17/SE
    tmvp       hold/func/FF    +3.6 ps  axi_rdata[126] to u_engine/u_read_data/storage[1][126]$_DFFE_PP_/D

``scan_en`` stays the top's worst setup path. It is timed at speed for
launch-off-shift test and reaches the fabric domain within the crossing bound
(block plan, section 11).

The table below gives the main figures of the two sign-off runs.

==================================  =====================  =====================
Figure                              Partition (P)          Top (T11)
==================================  =====================  =====================
die                                 54.864 x 81.600 um     195.048 x 210.720 um
die area (goal)                     4,476.9 um2 (4,500)    41,100.5 um2 (41,650)
setup slack, func SS                +45.4 ps               +22.1 ps
hold slack, func FF                 +6.3 ps                +3.6 ps
clock insertion, own registers      129.0 ps               321.3 ps
skew at own registers               17.9 ps                28.9 ps
static IR drop                      0.40% (VDD)            1.32% (VDD)
placed cells                        7,066                  53,797
DRC violations (judged rules)       0                      0
coverage, lines / branches          100% / 100%            99.7% / 98.9%
mutants, all / control              30 of 30 / 20 of 20    27 of 30 / 16 of 20
==================================  =====================  =====================

The project's own scripts gave the figures in the table below.

==========================================  ==================================================
Script                                      Result
==========================================  ==================================================
utilization                                 52.8% partition, 52.0% top (band +/- 0.5 points)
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

Flat hold at FF is 2.6 ps worse than the partition's own run, inside the 4 to
6 ps that the hold margin keeps for it.

5 Not run
=========

The runs M, N and O were judged at the flow's final report only. No run of
this record changed the RTL, the constraints' budgets or the pin rules of
run K.
