======================================
tmvp: middle channel, clock tree, route
======================================

1 Case
======

At the end of the floorplan work the top's trial global route overflowed in
the middle channel at the west column (run F of the top's floorplan record),
and the router's return stage (``u_router/u_return``) sat in the channel
beside the bank pins. On the current netlist and partition views the same
floorplan overflowed by 3,145 tracks on 2,790 gcell edges, tightest at
(50.2, 96.9) um, 121% of what detailed routing can fill.

The placed cells were counted by zone (west strip, partition columns, east
strip; south strip, south row, middle channel, north row, north strip). The
table below gives the cell area in the middle channel between the partition
columns, where 460 lookup and response wires must pass.

=========================  ================
Instances                  Area in channel
=========================  ================
``u_router/u_return``      313 um2
top-level buffers          106 um2
``u_router`` (own)         71 um2
``u_router/u_issue``       45 um2
=========================  ================

The channel is 110 x 11.88 um, so about 40% of it held cells, whose pins and
nets took the tracks that the wires need.

2 Runs
======

Each variant was placed with ``make tmvp-place`` and judged by a global
route of the placed top (layer adjustment 0.25 on M2 to M7, with
``-allow_congestion``, in a scratch session).

====  ==============================================  =========  ========  ==============
Run   Change                                          Overflow   Tightest  WNS clk_core
====  ==============================================  =========  ========  ==============
F'    floorplan F, current netlist and views          3,145      121 %     +38.6 ps
H     region for the return stage over the west       --         --        --
      strip
I     region at 60% density at the channel mouth      4,736      148 %     +29.3 ps
J     channel rows removed, capacity adjustment       339        --        +12.4 ps
      0.10 in the channel
K     channel rows removed                            47         106 %     +12.4 ps
====  ==============================================  =========  ========  ==============

H. The router's placers keep every cell that is not a member out of a
region, so a region over the whole west strip left the other cells 6,398
sites short in legalization.

I. A region sized for the return stage alone (2.16 to 41.80 um by 96.87 to
112.72 um) moved it out of the channel, but the placer filled the channel
with the response buffers and the issue stage instead (187 and 129 um2), and
the return stage crowded the mouth where all the wires enter the west strip.

J, K. The channel is now kept free of cells by cutting its rows back to the
strips before the taps go in (``middle_channel_free`` in the settings). With
a lower capacity adjustment inside the channel (J), the router lost most of
the capacity of the gcells that straddle the region's edges (3 to 5 tracks
against a use of 21), so the adjustment stays uniform (K). The region of run
I was dropped.

In the flow (run K, 100 congestion rounds) global routing ended with 80
tracks over the adjusted capacity on 78 gcell edges, every one with free
tracks left, which the router accepts. That is not the zero
overflow that the flow asks for, and it is listed below as open.

3 Detailed route
================

The table below lists the routes of the top after run K. Violations are
those left by detailed routing.

====  ================================================  ===========
Run   Change                                            Violations
====  ================================================  ===========
R1    partition clock, reset and scan pins on the long  stopped
      edge
R2    those pins on the outer short edge                15
R3    partition 81.024 um high                          35
R4    engine SRAMs 0.48 um apart, stronger scan-enable  2,925
      buffers above the leaves
R5    R4 without setup repair on global routes          about 3,000
R6    R3 with the engine SRAMs apart                    55
R7    partition view drawn within 0.5 um of its edge    49
R8    core straps stop 0.5 um short of the partitions   0
====  ================================================  ===========

R1 stopped at pin access: no access point for ``u_bank0/scan_out`` and
``scan_en``. That moved the partition's clock, reset and scan pins, and its
die height, as its own record describes.

In R2, R3 and R6 the faults lay at the outer edge of the two north
partitions, where the router dropped via stacks from M7 onto the pins
themselves, inside the partition, and their M6 pads met the view's
obstruction, for example::

    violation type: Short
        srcs: net:net16966 inst:u_bank0
        bbox = (51.1890, 191.7440) - (51.2580, 191.7760) on Layer M6

The view now closes only the partition's inside and keeps its shapes as
drawn within 0.5 um of the edge (R7), so that the wires can reach the pins
from outside. The faults that stayed were end-of-line and corner spacing
between those wires and the ends of the top's M5 VSS straps, which stopped
exactly at the partition edges (``srcs: net:_2317_ net:VSS``, 48 to 96 nm
outside the north partitions). With a halo of 0.5 um on the partitions'
grid the straps stop short, and R8 routed with no violation. R3 also had a
spacing fault where the two engine SRAMs abutted, which their 0.48 um gap
removed.

R4 and R5 show that the repairs on global routes decide the congestion: in
R5 the electrical repair put in 2,619 buffers and hold repair 1,648, and the
incremental route then stood 2,437 tracks over the adjusted capacity.

4 Result
========

Run R8 is summarized below from the flow's reports (``build/tmvp/reports``),
with the router's extraction for the routed figures, and from a scratch
session on the final database for the clock arrivals.

=====================================  ========================
Quantity                               R8
=====================================  ========================
Standard cells (no fill, taps)         55,475
Cell area                              8,884.2 um2
Utilization (placeable area)           60.4 %
Hold buffers                           6,517, 5.92 %
SLVT cells                             7.4 %
Global route overflow                  52 tracks over the
                                       adjusted capacity (free
                                       tracks left)
Router violations                      0
Antenna violations                     0
Setup slack, SS                        -89.2 ps, 920 ends
Hold slack, FF                         +8.8 ps
Partition clock pins, SS               179.9-184.3 ps
Top registers (10,583), SS             302.4-339.9 ps
Engine SRAMs, SS                       327.6-328.7 ps
=====================================  ========================

``make tmvp-gds PNR_THREADS=8`` took about 4 minutes from the floorplan to
the GDS, with the partition's views already built.

The arrivals at SS include the late derate. With the partitions' own tree
of 128 to 165 ps (their SS view), their registers lie at about 308 to 350 ps,
beside the top's own registers and SRAMs, so the core insertion delay is
about 350 ps at most against the limit of 595 ps, and the skew through the
hierarchy about 50 ps. The split is about 184 ps to the partition pins and
165 ps inside, under the shares of 300 and 295 ps. These figures come from
the flow's timing of the top against the partitions' views; the flat
figure was not measured.

5 Timing
========

Of the 920 ends that miss setup at SS, 917 are scan enables: ``scan_en`` to
the ``SE`` pins of the ``clk_fab`` scan flops (``u_axi_master/axi_wdata[*]``,
-89.2 ps), under the crossing bound of 1000 ps from ``clk_core`` to
``clk_fab``, and to the root clock gate of partition 1 (-24.6 ps). The input
delay counts from the reference register's clock arrival (about 330 ps) plus
its 300 ps budget, which leaves about 330 ps for an enable tree that spans
the die and for the pin's setup time::

    300.0  644.4 v input external delay
     55.1  849.4 v scan_enable_buffer_3_1092/Y (BUFx4_ASAP7_75t_R)
     41.9  957.6 v scan_enable_buffer_2_1081/Y (BUFx4_ASAP7_75t_R)
     49.2 1045.6 v scan_enable_buffer_1_910/Y (BUFx4_ASAP7_75t_R)
   1000.0 1000.0   max_delay
    -43.0  957.0   library setup time
    -89.2          slack (VIOLATED)

BUFx16f above the tree's leaves (R4) brought the worst of these from
-189.7 to -68.6 ps at the tree stage, but that run did not route, and the
buffers were taken out again. The other three ends miss by 3.7 to 21.6 ps:
``s1_request`` to ``s2_hit`` in router lane 0, and ``u_bank2/rs_l0_mvy[15]``
to two bits of the return stage's ``resp_lists``.

6 Sign-off
==========

``signoff run signoff/tmvp.toml -j 8 --only
slack,electrical,clocks,placement,routing --out build/signoff/top-layout``
passed placement, routing (no router violation, no open or short),
electrical and clocks (22 items; latency 301 ps and skew 40 ps at the top's
own registers, port skew 27 ps, clock-pin slew 32 ps). Slack passed 35 of its 36 items, hold included at every corner
and in both modes, and failed setup in func mode at SS::

    fail setup/func/SS: -0.088057 ns (at least 0), scan_en to
    u_axi_master/axi_wdata[125]$_DFFE_PP_/SE; 896 of 39245 endpoints miss

Beside the scan-enable paths, sign-off reads two functional ends just under
zero: ``s2_hit`` of router lane 0 at -5.0 ps and ``resp_lists[15]`` of the
return stage at -0.1 ps. Hold is met with 3.7 ps at the worst corner.
``--only drc,lvs --out build/signoff/top-decks`` passed DRC (76 of 378
windows) and LVS, with the partitions traced to their pins. The clocks
check alone took 30 minutes.

7 Not run or open
=================

- Setup misses on the scan-enable paths need a change of constraints (the
  crossing bound counts the reference latency) or a faster enable tree; the
  three other paths need repair with the extracted wires.
- Global routing ends 52 tracks over the adjusted capacity, all with free
  tracks; detailed routing then closed.
- The whole sign-off run of the top was not started. Its configuration
  names no GDS for the partition macro yet, so its checks take the
  partitions as their LEF pins.
- Utilization is 60.4% against the 52% target, since the middle channel no
  longer takes cells but still counts in the outline's derivation. The
  outline should be derived again with the channel left out.
- The top netlist is the last one synthesized before this work; synthesis
  was not run again, and the top RTL (the AXI master among others) has
  changed since.
