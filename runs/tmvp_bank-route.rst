=============================================
tmvp_bank: clock tree, routing, GDS and views
=============================================

1 Flow
======

The partition is taken from placement to GDS by three more stages, each a
script under ``flow/`` that reads the previous stage's database and writes
its own ``.odb`` and ``.def``. The slow (SS) and fast (FF) corners are loaded
together from the tree on, so that every repair sees both.

==========  ====================================================================
Stage       Steps
==========  ====================================================================
cts         tree of ``clk_core`` on LVT buffers (BUFx4 to BUFx16f), clock wires
            estimated on M5, SDC read again behind the tree, setup then hold
            repair with an 8 ps hold margin, detailed placement
route       global route (stops on any overflow), repair on global routes,
            detailed route, repair on extracted wires, antenna and wiring checks
final       fillers in every Vt, supplies joined, final ``.odb``, ``.def``,
            netlist and SPEF
gds         the kit's cell GDS merged into the layout by KLayout with the
            platform's layer map; the SRAMs stay empty cells
views       abstract LEF (closed inside, drawn within 0.5 um of the edge),
            and one Liberty view per corner (SS, TT, FF) from an SDC without
            ``set_driving_cell``, each in a session of its own
==========  ====================================================================

``make tmvp_bank-gds tmvp_bank-abstract PNR_THREADS=8`` runs the whole
partition from the synthesized netlist in about 35 s: 9 s to placement, 9 s
for the tree, 8 s for routing, 2 s for the final stage and 5 s for the GDS.

2 Runs
======

The runs below decided the flow. Figures are the stage reports at the slow
corner for setup and the fast corner for hold: placement estimates for A and
B, which stopped at the tree, and extracted wires for E to I.

====  ========================================  =======  =======  =========  ==========  =========
Run   Change                                    Setup    Hold FF  Hold bufs  Router DRC  Spread
====  ========================================  =======  =======  =========  ==========  =========
A     SRAM clock pins taken off before the      +10.9    +15.1    6.7 %      --          49 ps
      tree, hung on the nearest ungated net
B     SRAM clock pins left on the tree          +24.6    +15.0    7.8 %      --          17 ps
C     B routed, SDC read again without the      +15.9    +13.1    17.0 %     1           21 ps
      tree flag
D     flag set before the SDC, hold margin 8    +29.4    +9.2     8.1 %      1           21 ps
E     SRAMs of a column 0.48 um apart           +35.8    +7.9     8.1 %      0           18 ps
F     port buffers                              +29.7    +4.0     6.4 %      0           20 ps
G     F with repair on extracted wires          +29.7    +9.2     7.8 %      0           20 ps
H     clock, reset and scan pins on the outer   +36.4    +8.7     5.7 %      0           14 ps
      short edge
I     die height a whole number of M4 and M6    +42.1    +10.4    8.4 %      0           18 ps
      pitches (81.024 um)
====  ========================================  =======  =======  =========  ==========  =========

Runs A to C used a hold margin of 15 ps, the others 8 ps. "Spread" is the
spread of the late arrivals at the register clock pins at SS.

A. Taken off the net before the tree and hung on its nearest ungated net
after it, the SRAMs were clocked 25 to 51 ps after the mean register
arrival, and their load slowed the registers on the same net (spread 49 ps).
Left on the net, the router's tree builder balances them with the registers:
the three SRAM clock pins land 2 to 7 ps from the mean. The flow keeps them on
the net.

C. Every stage behind the tree must set the tree flag before it reads the
SDC, or the port budgets count from the clock source and not from the mean
register arrival. Without it the route stage saw hold misses of 76 ps at all
483 port paths and put in 1,548 more hold buffers (17% of the cell area).
``flow/load.tcl`` now propagates the clocks whenever the flag is set.

D. Each picosecond of hold margin cost about 60 buffers, most of them
behind the input ports and in front of the SRAM inputs. A margin of 8 ps
covers the 4 to 6 ps by which flat timing has read hold inside a block worse
than the block alone.

E. The last router violation was an M4 spacing fault between the wire from
``u_staging/u_macro/rd_out[0]``, 48 nm above the staging macro's lower edge,
and the obstruction of the window macro that abutted it::

    violation type: Metal Spacing
        srcs: net:_1161_ inst:g_window\[0\].u_window/u_macro
        bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

The SRAMs of a column now stand ten M4 tracks (0.48 um) apart, and detailed
routing ends with no violation.

F, G. The sign-off electrical check failed five inputs that met logic with
no buffer (``dr_req``, ``lk_valid``, ``rf_valid``, ``rst_core_n``,
``st_valid``). Placement now buffers every port. The input buffers also
took 200 hold buffers out, but hold at FF fell to +4.0 ps after extraction,
so the route stage repairs once more on extracted wires with the same
margin.

H. At the top, the clock, reset and scan pins of the west partitions had no
access point: on the long edge, mirrored copies face each other across the
1.08 um vertical channel, and copies flipped in y put their pins 24 nm off
the M4 tracks (the partition is 1,687.5 M4 pitches high). They now stand on
the outer short edge with the refill, staging and drain pins.

I. The die is now 81.024 um high, 422 periods of 192 nm, so that the tracks
of copies flipped in y fall on the top's own M4 and M6 tracks. The small
change of outline moved the placement, and the hold buffers rose from 713
to 1,145: the tree stage put in 702, the global-route repair 216 and the
repair on extracted wires 227, each for ends that the next estimate read
just under the 8 ps margin. The share stays under the 10% limit, but this
churn is the first place to look if it grows.

3 Result
========

The final partition (run I) is summarized below from
``build/tmvp_bank/reports/final.rpt`` (extracted wires, both corners in one
session) and from the whole sign-off run,
``signoff run signoff/tmvp_bank.toml -j 8`` (``build/signoff/tmvp_bank``).

=====================================  ===============  ===============
Quantity                               Flow             Sign-off
=====================================  ===============  ===============
Setup slack, SS                        +42.1 ps         +44.5 ps
Hold slack, FF                         +10.4 ps         +10.9 ps
Insertion delay, SS (register pins)    141.8-160.0 ps   133 ps (mean)
Skew at the registers                  18.2 ps          15.6 ps
Port skew                              --               10.0 ps
Clock-pin slew, TT                     --               26.0 ps
SRAM clock pins from the mean          +5.1 to +10.3    --
Global route overflow                  0                --
Router violations                      0                0
DRC and LVS                            --               pass
Standard cells (no fill, taps)         7,574            7,575
Cell area                              1,146.1 um2      1,146.1 um2
Utilization (placeable area)           56.5 %           71.1 % (core)
Hold buffers                           1,145, 8.41 %    --
SLVT cells                             4.0 %            --
Power, workload                        --               14.77 mW
Static IR drop                         --               0.40 %
=====================================  ===============  ===============

The sign-off run passed lock, placement, grid, size, structure, design,
equiv, rtl, parasitics, electrical, slack (36 items, both modes, three
corners), corners, routing, lvs, drc, crossings, exceptions, clocks,
constrained, sdc, macros, power and ir. It failed bench, coverage, mutants
and gatesim on the testbench (section 5) and record, and it ends SIGNOFF
FAIL. The sign-off utilization counts taps and SRAMs over the core; the
project's own figure of 56.5% is 3.5 points over the 53% target and inside
the floorplan check's band of 48% to 58%. The hold and port buffers came on
top of the floorplan's allowance of 1.06.

The partition's clock tree reaches its registers in at most 160 ps at SS, well
inside the 295 ps share of the core insertion budget. The views give the top
a clock tree path of 128 to 165 ps at SS, 97 to 123 ps at TT and 81 to 98 ps
at FF, depending on the slew at the clock pin. The IR drop of 0.40% is inside
the partition's share of 1.0%.

4 GDS
=====

The first GDS read the DEF with the technology LEF alone, so the cells were
made as empty stand-ins with no size, and every cell flipped in y landed a
row off. The sign-off deck then found 3,219 ACTIVE.S.2A and 44,140
LIG.LISD.S.9A markers, among others. ``flow/gds.py`` now gives the DEF reader
every cell LEF and the SRAM LEFs, empties each cell that the kit's GDS holds,
and reads those GDS files into the layout. DRC and LVS then passed
(9,722 markers lie in rules that stock blocks break too and are not judged).

5 Not run or open
=================

- bench, coverage and mutants fail on the RTL: the window test ends with
  "row change in flight: lookups not answered after 20000 cycles". gatesim
  fails on the synthesized netlist as well as on the routed one, with the
  assertion ``results_on_time`` of the router's return stage at line 199,
  so neither failure comes from the layout.
- The record check has no row in the recorded sign-off figures; the run was
  not recorded while the bench fails.
- Paths that touch the SRAMs rest on their typical-only views and are
  estimates.
- The flow's own timing after routing uses the router's extraction, with one
  set of rules for both corners.
