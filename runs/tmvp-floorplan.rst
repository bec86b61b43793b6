===================================
tmvp: top outline and track counts
===================================

1 Case
======

The first estimate for the top was a 190 x 245 um outline around four
72 x 108 um partitions. With the cells first expected at the top (about
14,000), that outline gives about 20% utilization against the 52% target, and
the middle channel has to carry about 110 lookup and response wires for each
bank. The outline below is derived instead from the synthesized areas, the
utilization target and the track count at each cut line.

The synthesized design differs from those sizes in both directions. The
partition is 5,826 cells and 54.432 x 81.000 um (see the partition's own
record). The top has 34,000 cells of its own, 23,000 of them in the lookup
router, for 6,041 um2 of cells before the scan swap.

2 Derivation
============

2.1 Bands
---------

The partitions stand 2 x 2 between four strips. Their columns nearly abut,
with a vertical channel of 1.08 um that leaves no row between them and puts
the pins of mirrored copies on the same tracks as the others. East-west
wiring exists only in three bands, since the partitions block M1 to M6 and
M7 runs north-south: the south strip, the middle channel and the north strip.

=========  =====================================================  ==========
Band       Wires at its busiest cut                               Height
=========  =====================================================  ==========
middle     lookup and response wires of all four banks, 460       11.88 um
north      refill, staging, drain and picture wires of one bank,  15.66 um
           240, and the 93 lookup wires that the channel limit
           turns away
south      as north                                               15.66 um
=========  =====================================================  ==========

A micron of band height gives 30.9 signal tracks: M2 at 0.036 um pitch with
a quarter left by cell pins and rails, M4 at 0.048 um with 70% and M6 at
0.064 um with 60% beside the straps. The 460 lookup wires would need 14.9 um,
so the middle channel stops at the 12 um limit (44 rows, 11.88 um, 367
tracks) and the other 93 wires reach the inner pins over the partitions on
M7 from the strips. Each strip is sized for its own 240 wires plus those 93
at 70% of its tracks, (240 + 93) / (30.9 x 0.7) = 15.4 um, rounded to 58
rows. Section 4 gives the reason for the 70%.

2.2 Width from utilization
--------------------------

With A the planned cell area, u = 0.52, K the partitions and SRAMs grown by
their halos (0.54 and 2.16 um), H the sum of the band and partition heights
and C the width of the two partition columns with the vertical channel, the
west and east strips share

    S = (A / u + K) / H - C

by the logic placed in each: the router on the west, the memory engine, the
fabric side and the two engine SRAMs on the east. Neither falls below its own
minimum, the east strip not below its SRAMs with their halo.

==============================  ===================
Quantity                        Value
==============================  ===================
Synthesized cell area           6,041.4 um2
Growth from the scan swap       838.1 um2
Allowance for repair and tree   1.20
Planned cell area A             8,255.4 um2
Keep-out K                      19,893.2 um2
Height H                        205.20 um
Columns C                       109.94 um
West strip                      40.18 um
East strip                      24.62 um
Core                            174.744 x 205.200 um
Height over width               1.174
Planned utilization             51.7 %
==============================  ===================

The allowance of 1.20 follows from the first placement, where timing-driven
placement grew the cell area by 18% on paths that synthesis had left short.

2.3 Ratio
---------

Utilization of 52% and a near-square outline hold together here: the top's
own logic is large beside the partitions, so the strips that hold it make the
outline almost square. The ratio of 1.17 is set by the channel limit, which
moves lookup wires into the north and south strips and makes them taller. At
the strip height that the track count alone gives (9.7 and 11.3 um), the
outline was 182.1 x 194.9 um (ratio 1.07), and its global route overflowed
(section 4).

3 Track counts
==============

The table below was measured by ``make tmvp-track-count`` on the globally
placed top. A net crosses a vertical cut when it has pins on both sides, and
its crossing is charged to the band nearest its middle pin height, so the
figures show where the wires would like to run, not where the router puts
them. Use is wires over usable tracks.

==========================  ======  ======  =====  ======  =====
Vertical cut                Band    Height  Wires  Usable  Use
==========================  ======  ======  =====  ======  =====
west strip / west column    south   15.70   318    485     66 %
west strip / west column    middle  11.88   488    366     133 %
west strip / west column    north   15.62   123    482     25 %
vertical channel            south   15.70   560    485     115 %
vertical channel            middle  11.88   418    366     114 %
vertical channel            north   15.62   396    482     82 %
east column / east strip    south   15.70   283    485     58 %
east column / east strip    middle  11.88   147    366     40 %
east column / east strip    north   15.62   287    482     59 %
==========================  ======  ======  =====  ======  =====

North-south wires have M7 over the whole width and M3 and M5 outside the
partitions, and use at most 36% of them, as listed below.

==============================  =====  ======================  =====
Horizontal cut                  Wires  Tracks M3 / M5 / M7     Use
==============================  =====  ======================  =====
south strip / south row         1,211  1,830 / 1,372 / 2,457   30 %
middle channel                  1,460  1,830 / 1,372 / 2,457   36 %
north row / north strip         1,178  1,830 / 1,372 / 2,457   29 %
==============================  =====  ======================  =====

Two cuts stay over 100%: the middle channel at the west column, where every
lookup wire passes, and the south strip at the vertical channel, where the
south banks' refill, staging and drain wires meet the lookups turned away
from the channel. The router spreads both over the neighbouring bands.

4 Runs
======

Each variant was placed with ``make tmvp-place`` and judged by a trial global
route of the placed top (``global_route -allow_congestion`` with a layer
adjustment of 0.25 on M2 to M7, in a scratch session). The engine and its
SRAMs joined the netlist between variants B and D, and the router changed
again between E and F.

=====  =============================================  ========  ==========  ==========  =======
Run    Change                                         Overflow  Tightest    Die > 100%  WNS
=====  =============================================  ========  ==========  ==========  =======
A      partition lookup pins between its SRAM         7,297 *   116 %       2.7 %       +15 ps
       columns (14.5 um)
B      lookup pins over the whole inner edge          1,353     112 %       1.9 %       +20 ps
C      B, and no logic placed in the middle channel   1,892     109 %       1.1 %       -32 ps
D      engine added, strips by track count alone      2,957     120 %       1.3 %       +8 ps
E      strips sized to fill 70% of their tracks       396       109 %       0.9 %       +24 ps
F      E on the next netlist                          2,471     119 %       1.4 %       +11 ps
G      F with strips at 60% of their tracks           2,035     113 %       1.2 %       -18 ps
=====  =============================================  ========  ==========  ==========  =======

\* with a layer adjustment of 0.3; B gave 3,967 at that setting.

In A the 115 lookup pins of each partition sat in 14.5 um between its SRAM
columns, and those of two facing partitions met at one spot of the channel.
Spreading them over the whole inner edge halved the overflow. Keeping logic
out of the middle channel (C) pushed the router's bank-side logic away from
the bank pins, lost 52 ps and did not relieve the channel, so it was dropped.
With the engine in (D) the strips were too thin for the wires that the
channel turns away and for the router's own logic that spills into them;
sizing them for 70% of their tracks (E) took the overflow from 2,957 to 396.
On the next netlist the same floorplan gave 2,471 (F), and taller strips (G)
won little for 29 ps and a less square outline, so F is the current
floorplan and the channel remains the open problem of the top.

The hot spot of F and G lies in the middle channel at the west column, where
the use by count is 133%. The router's return logic (``u_router/u_return``)
is placed in the channel beside the bank pins, and its nets fill the tracks
that the lookups need.

5 Result
========

At placement (run F) the top holds 46,912 standard cells (8,008 um2) at
50.4% utilization. Timing at the slow corner in func mode, with ideal clocks
and placement parasitics, meets on every clock.

==========  ========  ========  ===========
Clock       Period    WNS       Goal
==========  ========  ========  ===========
clk_core    1000 ps   +11.0 ps  -50 ps
clk_fab     1250 ps   +147 ps   -62 ps
clk_cfg     5000 ps   +2261 ps  -250 ps
==========  ========  ========  ===========

SLVT is 3.1% of the cells. The four scan chains hold 5,273, 5,272, 786 and
166 flops, the 76 synchronizer flops stay off them, and the scan enable
drives 13,366 loads through a tree of 1,092 buffers. ``make check-tmvp-place``
passes. The full flow up to placement takes about 45 s on four threads.

The stitched netlists of both levels were proved equal to the RTL with the
scan enable held low, by the equivalence job of the synthesis rules run by
hand in a scratch folder. A first attempt at the top failed because its
netlist came from an earlier RTL; rebuilt from the current synthesis, it
passed.

6 Not run or open
=================

- No clock tree, detailed routing, parasitics or hold repair has run at
  either level. The overflow figures come from trial global routes only.
- The partition's LEF and Liberty views come from its placed database with
  ideal clocks, so every figure that rests on them is an estimate.
- The middle channel at the west column stays over its tracks (section 4).
  Next steps to try: keep the router's return stage in the west strip by a
  region, and order the partitions' inner pins so that the north and south
  strips take a larger share of the lookups over M7.
- The netlists were changing during these runs (the top's cell area moved
  from 5,932 to 6,041 um2 between D and F). The outline follows them, since
  it is derived at every floorplan.
