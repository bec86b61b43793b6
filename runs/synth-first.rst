..
   ----------------------------------------------------------------------------
   synth-first.rst : first synthesis of both levels
   ----------------------------------------------------------------------------

=====================
First synthesis run
=====================

Both levels were synthesized from the first complete RTL at the slow corner
(SS, 0.63 V, 100 C), from the approved cell list, with ``make synth``. The
top sees ``tmvp_bank`` as a black box. The equivalence check
(``make equiv``) and the early sign-off run on each synthesized netlist
followed. The RTL was still changing while this ran, so the counts below are
those of the last run and will move by some percent.

1 Approved cell list
====================

``make cells`` copied the kit's LVT, RVT and SLVT Liberty files at SS, TT and
FF into ``build/cells``. A cell counts as below x1 when the drive suffix
after the last ``x`` of its name has no integer part (``xp33``, ``xp5``,
``xp67``). The table below gives the cells removed from each library at each
corner. The three corners remove the same cells.

==========  ============  ============  ====================
Family      Cells         Below x1      SLVT sequential
==========  ============  ============  ====================
AO          42            19            0
INVBUF      37            6             0
OA          34            19            0
SEQ         33            0             33 (SLVT only)
SIMPLE      56            17            0
==========  ============  ============  ====================

Each flavour loses 61 cells below x1 per corner, 183 over the three corners,
and SLVT loses its 33 flops, latches and clock gates per corner, 99 in all.
A missing library and a truncated one were each seen to stop the script with
an error.

2 Cell counts
=============

The table below gives the cells of each level and the share of each
threshold voltage. Macros are counted apart.

==============================  ============  ============
Figure                          tmvp_bank     tmvp
==============================  ============  ============
standard cells                  5,823         34,723
macros                          3             2 + 4 banks
flops                           1,348         11,573
LVT cells                       920           1,232
RVT cells                       4,903         33,491
SLVT cells                      0 (0%)        0 (0%)
==============================  ============  ============

The table below gives the top's cells by unit, each bank excluded.

========================================  ============
Unit                                      Cells
========================================  ============
router (``u_router``)                     23,670
packer (``u_packer``)                     4,788
memory engine (``u_engine``)              3,404
AXI master (``u_axi_master``)             836
register file (``u_regfile``)             489
control (``u_ctrl``)                      295
configuration crossing (``u_cfg_cross``)  95
root gates (``u_root_gate0`` to ``3``)    119
reset synchronizers                       9
top-level glue                            1,024
========================================  ============

Within the router, the four response buffers take about 14,700 cells and the
four lanes 3,100. Within the bank, the two scalers take 2,507 cells, the
refill queue 525 and the rest of the pipeline 2,670.

The bank is a quarter of the 22,000 cells per partition that the plan
assumed, and the top is 2.5 times the 14,000 cells of its own. Both stay
within 1.5 times the locked sizes (44,000 and 28,000).

3 Clock gating
==============

Synthesis gated register groups with a common enable by ``ICGx1`` (RVT). The
table below gives the flops whose clock comes from a gate.

==============================  ============  ============
Figure                          tmvp_bank     tmvp
==============================  ============  ============
clock gates                     229           1,869
flops behind a gate             1,295         10,315
share                           96.1%         89.1%
==============================  ============  ============

The top misses the 92% target. Most of its 1,258 free flops are registers
that load in every cycle, which synthesis can't gate:

- ``u_router.u_return.resp_lists`` (304 bits)
- ``u_router.width_room`` and ``u_router.height_room`` (180 bits)
- the flags ``done``, ``pending``, ``empty`` and ``free`` of the four
  response buffers (256 bits)
- ``u_engine.u_writeback.fill_data`` (64 bits)

With the first three word registers loaded only with their valid bit, the
top would reach about 93%. Every bank flop also sits behind its root gate
at the top.

4 Timing
========

The table below gives the worst setup slack that synthesis reports, once by
its estimate of the layout (wires, clock tree, port buffers) and once with
ideal clocks and wires by fan-out alone, before any repair. The top was
built twice as its RTL moved; both runs are shown.

==============================  ===================  ======================
Level                           Layout estimate      Ideal clocks
==============================  ===================  ======================
tmvp_bank                       +2 ps (clk_core)     -28.5 ps
tmvp, first run                 -33 ps (clk_fab)     -58.0 ps
tmvp, last run                  -17 ps (clk_core)    -64.5 ps
==============================  ===================  ======================

The bank's latest paths are the scalers' products (``factor_significand`` to
``product_magnitude``). At the top, the first run's latest path ran from
``axi_rvalid`` to ``u_axi_master.axi_rready``, with 600 ps of the 1250 ps
port budget used outside. In the last run it runs from
``u_engine.u_writeback.pending`` to the address sum
``u_engine.u_writeback.u_address.row_offset``. Other ideal-clock misses are
``wb_valid`` to ``u_packer.wb_ready`` (78 loads on the port's net) and
``u_reset_sync_fab`` to ``u_axi_master.beats_blank``. No SLVT was used;
timing repair after placement may take it within the 28% limit.

5 Checks
========

The table below gives the checks run on the netlists.

=======================================  ====================================
Check                                    Result
=======================================  ====================================
equivalence with the RTL, tmvp_bank      equivalent (SRAMs at their pins)
equivalence with the RTL, tmvp           equivalent (SRAMs and banks at pins)
early sign-off, tmvp_bank                partial: lock, sdc, constrained and
                                         exceptions pass
early sign-off, tmvp                     partial: lock, sdc, constrained and
                                         exceptions pass
crossings, tmvp (unplaced netlist)       1,578 crossings, all listed
equivalence, stitched tmvp_bank netlist  equivalent (taps left out)
early sign-off on the stitched layouts   partial at both levels, with taps
=======================================  ====================================

A netlist with one gate changed was seen to fail the equivalence check. The
crossings check ran on an unplaced copy of the top netlist, outside the
flow, since it needs a layout. The last two rows used the layout flow's
scan-stitched partition and top from the same RTL, a few minutes older.

6 Scaling pipelines
===================

``SCALERS_PER_BANK`` stays at 2. One scaler would save about 1,300 cells a
bank and halve the lookup rate, which takes the partition further from the
planned size, not nearer.

7 Not checked
=============

Scan is not in the synthesized netlists. The inferred clock gates have their
test enable tied low there, and the scan step of the layout flow joins them
to ``scan_en``. No hold, slew or power figure comes from synthesis, and no
full sign-off run was made.
