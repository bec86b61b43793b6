=========================================
tmvp_bank: first floorplan and placement
=========================================

1 Outline
=========

The outline follows from the synthesized cell area, the utilization target
of 53% and the height-to-width ratio of 1.5. Utilization is standard-cell
area (taps, endcaps, fill and decap excluded) over the placement rows, which
are the core less each SRAM and its 2.16 um halo. The figures below come from
``build/tmvp_bank/reports/floorplan.rpt``.

==============================  ================
Quantity                        Value
==============================  ================
Synthesized cell area           891.9 um2
Growth from the scan swap       98.3 um2
Allowance for repair and tree   1.06
Planned cell area A             1,049.6 um2
SRAM keep-out K                 2,075.3 um2
Core W x H                      52.272 x 78.840 um
Height over width               1.508
Planned utilization             51.3 %
==============================  ================

With H = 1.5 W, the core width is W = sqrt((A / 0.53 + K) / 1.5), rounded up
to 8 sites in width and 2 rows in height, which costs about 2 points of
utilization.

2 SRAM arrangement
==================

The three SRAMs stacked make a column of 105.6 um, 107.8 um with its halo.
The derived core is 78.8 um high, so a single column on one long edge does
not fit: it would need a core of 72 x 108 um and leave the partition at about
17% utilization. The SRAMs are therefore divided between both long edges,
tallest first:

- West edge, pins facing east: the first window macro at the inner (south)
  end, the staging macro above it (63.6 um).
- East edge, pins facing west: the second window macro at the inner end
  (42.0 um).

Both window macros sit at the inner edge beside the lookup pins, and the
staging macro is nearest the staging and drain pins on the outer edge. The
logic fills the channel between the columns (14.5 um wide over the window
macros) and the full width above them. At the top, the west column faces the
die edge as planned, and the east column faces the vertical channel.

3 Pins and keep-outs
====================

The ports sit as listed below. Short-edge pins use M5, long-edge pins M4 and
M6. Both short edges spread their pins over the whole edge and reach the
logic over the SRAMs on M5 and M6. In the first floorplan the 115 lookup pins
stood in the 14.5 um between the SRAM columns, and at the top the pins of two
facing partitions then met at one spot of the middle channel; spreading them
halved the top's routing overflow (see the top's floorplan record).

=============================================  =====  ============================================
Ports                                          Edge   Span
=============================================  =====  ============================================
``lk_*``, ``rs_*`` (115)                       south  whole edge
``rf_*``, ``st_*``, ``dr_*``, ``pic_*`` (240)  north  whole edge
``clk_core``, ``rst_core_n``, ``scan_*``       east   12 um, midway up the free part of the edge
=============================================  =====  ============================================

Each SRAM has a hard placement blockage over its halo and a 2.16 um soft
blockage along its pin edge, which global placement keeps clear for the hold
buffers at the SRAM inputs.

4 Results
=========

The stages were run with ``make tmvp_bank-place`` on the synthesized netlist
of 5,826 cells. Timing is at the slow corner in func mode with ideal
clocks and placement parasitics.

=================  =======  ===========  ==========================================
Stage              Time     Utilization  Result
=================  =======  ===========  ==========================================
floorplan          0.9 s    --           outline, macros, taps, pins
pdn                0.9 s    --           VDD and VSS connected
scan_swap          0.7 s    --           1,348 flops to SDFH, 229 gates opened
global_place       3.9 s    49.3 %       overflow 0.100, WNS +70.4 ps
scan_stitch        1.0 s    --           one chain of 1,348 flops, 3,195 um
place              4.0 s    49.6 %       WNS +49.5 ps, TNS 0, SLVT 4.3 %
=================  =======  ===========  ==========================================

A trial global route of the placed partition (M2 to M6, layer adjustment
0.25, in a scratch session) overflowed nowhere; its tightest spot reached 85%.

``make ci-flow`` passes both checks on the stitched database, and
``signoff run signoff/tmvp_bank.toml --early`` on its DEF ends SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed.
The checks were also seen to fail on bad inputs: a window macro turned to R0
(pins against the die edge, no strip along them), an SDC line naming the port
``lk_vlaid``, an SDC without output delays (153 unconstrained endpoints) and
three flops with VDD disconnected.

The stitched netlist was proved equal to the RTL with the scan enable held
low, by the equivalence job of the synthesis rules run by hand in a scratch
folder (8 s).

Utilization at placement is 49.6%. The clock tree and hold buffers are still
to come and will add to it; the allowance of 1.06 puts the planned final
figure at 51.3%.

5 Open points
=============

- The inferred clock gates came from synthesis with their test enable tied
  low. The scan swap connects all 229 of them to ``scan_en``.
- Nothing after placement has run: no clock tree, routing, parasitics or
  fast-corner hold, so the slack above is an estimate.
- The partition views for the top (LEF and one Liberty per corner) are
  written from this placed database with ideal clocks, and are estimates.
