======================================
RTL freeze: outlines, routes, sign-off
======================================

1 Case
======

The first pass left the top 88 ps short of setup on ``scan_en`` paths, at
60.4% utilization against 52%, and the partition at 56.5% against 53%
(*tmvp: middle channel, clock tree, route*, sections 4 and 5, run R8, and
*tmvp_bank: clock tree, routing, GDS and views*, section 3, run I). This pass
re-derived both outlines from the measured repair allowances, closed the
``scan_en`` timing in the constraints, and took both levels through the
whole sign-off run. The runs below were made with ``make tmvp_bank-gds
tmvp-gds`` at 4 to 8 threads; figures are the flow's final reports unless a
sign-off run is named.

2 Outlines
==========

``scan_en`` was timed against ``clk_core`` alone, and the paths into the
fabric domain's scan enables fell under the 1,000 ps crossing bound with the
core clock's insertion delay in front of them::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_axi_master/axi_wdata[125]$_DFFE_PP_ (... clocked by clk_fab)
      0.3272 clock clk_core insertion at the reference pin
      0.3000 input external delay
      0.4177 scan_en to SE through 14 buffers
     -0.0881 slack (VIOLATED)

The first remedy timed ``scan_en`` against each domain's clock and did not
time its launch against one clock into the other two domains. On the R8
layout that left 3 endpoints at -13.8 ps, but sign-off refused it, since the
paths between clocks then kept no bound (``constrained``, run T4)::

    fail crossings/func: clk_core to clk_fab, clk_cfg to clk_fab: no bound on
    the paths to u_axi_master/axi_araddr[0]$_DFFE_PP_/SE ... and 916 more

Synthesis had also read those false paths as covering every ``clk_core``
path and kept the multiplexer on every enable: 33% of the top's flops behind
a clock gate and 47,085 cells, against 95.1% and 35,663 without them, which
failed the sign-off size check (47,034 cells against 42,000). Run T1 was
placed and routed on that netlist. The constraints went back to ``scan_en``
on ``clk_core`` alone, and the layout now meets the crossing bound: the port
stands on the east edge beside the fabric domain, each clock domain has a
scan-enable tree of its own (T5), and so have the instantiated root and
coarse gates, which take their clock near the root. In T5 the root gate of
``u_bank1`` missed by 105 ps on the core domain's tree::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_root_gate1/u_gate/u_icg (clock gating-check end-point)
      659.7  input external delay at the registers' mean clock arrival
      549.6  scan_en to SE through 3 tree levels and 16 repair buffers
     1103.9  data required time (gate clocked at 171 ps)
     -105.5  slack (VIOLATED)

The table below gives the runs that set the outlines. The allowance is the
final cell area over the scan netlist's.

=====  =========  ===========================================  ==========  =========  ======  ======  ==========
Run    Level      Change                                       Core (um)   Cells      Util.   Setup   Hold (FF)
=====  =========  ===========================================  ==========  =========  ======  ======  ==========
T1     top        allowance 1.30, netlist without gates        199.8 x     67,991     50.0%   +24.1   +12.8
                                                               205.2
T2     top        allowance 1.29, gates back                   189.9 x     55,784     50.9%   +28.6   +12.5
                                                               205.2
J      partition  allowance 1.16 from run I                    53.6 x      7,544      51.6%   +21.1   +11.6
                                                               80.5
K      partition  J with outer pins four tracks apart          53.6 x      7,179      50.1%   +42.4   +8.7
                                                               80.5
T4     top        T2 on partition K                            190.7 x     55,149     50.5%   +44.6   +12.1
                                                               208.7
T5     top        coarse gates (section 4), ``scan_en`` on     191.6 x     55,321     50.8%   -104.7  +9.7
                  clk_core alone, east port, tree per domain   208.7
T6     top        T5 with a tree for the root and coarse       191.6 x     57,925     51.6%   +7.8    +12.0
                  gates                                        208.7
T7     top        T6 with the engine's address fix (RTL)       192.0 x     57,197     51.3%   +26.6   +10.4
                                                               208.7
T8     top        T7 with no rows beside the engine SRAMs      192.0 x     55,796     52.6%   +43.5   +10.4
                                                               208.7
=====  =========  ===========================================  ==========  =========  ======  ======  ==========

The top's measured allowance in T2, T4, T6 and T7 was 1.27, 1.25, 1.29 and
1.28, the partition's in J 1.16, so the outlines are kept. T8 is the top at
RTL freeze.

3 Routing faults
================

T3 (the top on partition J) ended detailed routing with 18 violations: 16
V6 cut spacing faults on VDD and VSS, and 2 M5 spacing faults at
``pic_tb_l1[2]`` of both south partitions::

    violation type: Cut Spacing
        srcs: net:VDD
        bbox = (133.8910, 100.1240) - (133.8940, 100.1560) on Layer V6
    violation type: Metal Spacing
        srcs: net:net21674 inst:u_bank2
        bbox = (91.5600, 17.8560) - (91.5840, 17.9400) on Layer M5

The power grid held core M6 straps over the partitions, one in the 0.5 um
edge band of ``u_bank3`` (y 100.113 to 100.401, the partition ending at
100.608) and one over an empty area of ``u_bank1``. The partition's view
leaves both open, and the V6 vias of those straps stood beside the block
grid's own. The power-grid stage now closes the core strap layers over each
partition and its halo while the grid is built (T3b), which left the two M5
faults.

The partition's outer pins stood two M5 tracks (96 nm) apart, and the view
closes the edge band between them. Ripping up the two nets and routing them
again in a scratch session left the same two faults. With the pins four
tracks apart (run K) the top routed without a fault (T4).

The whole sign-off run of T7 failed the top's static drop::

    fail drop/VDD: 1.9934 % (at most 1.5), 14 mV at clkbuf_1_0__f_clk_fab (172.962, 82.35)

All 3,397 cell pins over 1.5% lay in the 5.7 um channel between the east
partition column (edge at 169.56 um) and the engine SRAMs (177.46 um), from
y = 72 to 134 um. The VDD strap on M5 at 169.99 um lies in the partitions'
halo, where the M6 straps stop, and the one at 175.39 um in the SRAMs' halo,
so the rails there drew their supply from far away. In T4 the same strap
pattern fell 1.3 um further west of the channel edge and fed it. The channel
now holds no rows (T8), and the drop is 0.82% on VDD and 0.85% on VSS, at
the engine's write-out SRAM.

4 Sign-off
==========

Both levels were judged whole by ``signoff run`` on the layouts of partition
run K and top run T8, the partition first (``-j 6``), then the top
(``-j 8 --record``). The project's own scripts then ran with ``make checks``
on the final netlists and parasitics of those runs. The verdicts were these::

    SIGNOFF PASS tmvp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tmvp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: all passed

The table below gives the main figures of the two sign-off runs.

==================================  =====================  =====================
Figure                              Partition (K)          Top (T8)
==================================  =====================  =====================
setup slack, func SS                +48.2 ps               +32.2 ps
hold slack, func FF                 +7.0 ps                +9.7 ps
clock insertion, own registers      132.4 ps               320.5 ps
skew at own registers               11.8 ps                36.0 ps
static IR drop                      0.40%                  1.28% (VDD)
placed cells                        7,180                  55,834
DRC violations (judged rules)       0                      0
coverage, lines / branches          100% / 100%            99.7% / 98.9%
mutants, all / control              30 of 30 / 20 of 20    27 of 30 / 16 of 20
==================================  =====================  =====================

The top's worst setup path is ``scan_en`` into the fabric side's read-data
FIFO, within the crossing bound::

    slack setup/func/SS 0.032242 ns, scan_en to u_engine/u_read_data/storage[3][110]$_DFFE_PP_/SE
    slack hold/func/FF 0.009663 ns, cfg_wdata[18] to u_regfile/pic_params[18]$_DFFE_PP_/D
    ir drop/VDD 1.2847 % (at most 1.5), 8.99 mV at u_bank0 (84.888, 152.289)

The project's own scripts gave the figures in the table below.

==========================================  ==================================================
Script                                      Result
==========================================  ==================================================
approved cells                              0 non-approved at both levels
SLVT share                                  4.3% partition, 5.6% top
flops behind clock gates                    96.1% partition, 95.1% top
hold buffers                                5.61% partition, 5.06% top
scan chains, traced and shifted             1 chain of 1,348 flops; 8 chains of 17,502 flops
four-state reset, RTL and netlist           no control output unknown after reset
flat timing, func and shift, SS and FF      worst setup +30.1 ps (func SS), hold +8.5 ps (FF)
insertion delay and skew, hierarchy         364 ps (227 to the partition pins, 134 inside), 38 ps
clock-path slew                             no limit set in any constraint file
idle against full-load power                3.85 of 32.60 mW standard cells, 11.8%
==========================================  ==================================================

Idle power was 22.4% of full load on the first-pass layouts, before the
coarse gates (block plan, section 8.1), and 11.2% on T7.

The bench then gained two cases for survivors of the first whole top run:
``AXI_ERR`` must stay clear after OKAY write responses in every run, which
catches the write-response FIFO's coarse gate stuck closed (survivor 11), and
a picture start while the previous picture's prefetch is still reading must
keep that fetch in the old field, which covers the engine's address fix
(survivor 94). The whole runs of both levels were then made again on the
same layouts. The top's run, started while the partition's was still
emptying its folder, failed only ``levels`` ("no run of its own has judged
this GDS") and counted no power for the partitions (IR 0.85%). It was made
once more after the partition's run had passed. The table and verdicts
above are those of these last runs.

Seven of the top's mutants survive (three of 30 drawn over all modules and
four of 20 in control logic). Each changes nothing at the ports under legal
inputs: a root gate's stretch count (27), the drain's read count (17), a
configuration-link flag seen only with a one-cycle reset (25), the response
buffer's round-robin mask (91), a load of the response register while it is
empty (93), an equivalent refill wait count (96) and a partial result of a
lane that a picture start waits out (106).

Not run: ``make signoff`` in one piece from a clean checkout (its three
parts were run as above on the layouts of this commit).
