..
   ----------------------------------------------------------------------------
   design_review.rst : review findings with their fixes and tests
   ----------------------------------------------------------------------------

=============================
Kirkham-TMVP design review
=============================

The block plan was reviewed before design work by working concrete cases
through it, once for normal operation, once for limits, errors and mode
changes, and once for the budgets. Only faults that could be shown with a
failing case are listed. The plan was changed wherever a fix is given. A
second review of the changed plan added findings R11 to R15. Findings C1 to
C3 are changes of the architecture made during the design, each with the
case that forced it. The protocol models added findings W1 to W3 and B1.
The plan of release 1.1's ECO (block plan, section 16, and the
specification's ``STALL_COUNT``) was reviewed in the same way before its
patch was written, and gave findings E1 to E8. The plan of the 1.1 GHz
grade (block plan, section 17) was reviewed in the same way before its
layouts, and gave findings G1 to G7. The testbench changes of release 1.3
were reviewed against release 1.2's bench and gave findings T1 to T8.

The last column names the testbench runs (``+test=NAME`` of
``tb/tmvp_tb.sv``), the protocol models (``make model``), the project's own
check scripts (``scripts/checks/``) and the run records (``runs/``) that
cover each finding.

1 Severity
==========

The table below defines the severity classes.

=========  ================================================================
Severity   Meaning
=========  ================================================================
high       wrong results, a hang or a missed limit
medium     lost throughput or a target at risk, with results still correct
low        a figure of the plan stated unclearly, with no result changed
rejected   the finding did not hold when checked
=========  ================================================================

2 Findings
==========

The table below gives every finding of the two reviews, its failing case,
the fix or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A 16x16 CU at (64, 64) reads BR at (80, 80) in bank 2. The entry is
       intra, so the lookup was sent again for C at (72, 72) in bank 1 and
       answered after about 24 cycles without any bank conflict, past the
       limit of 15. A long-term mismatch on one list did the same.
     - high
     - Both positions are computed in stage 2. A C in the same bank is read
       in the same pass, in the same cycle from the other macro or in a booked
       following cycle from the same macro. A C in another bank is sent there
       as a secondary read. A dropped secondary is a bank conflict. Latency
       is 14 cycles with two scalers and 15 with one, fallbacks included.
     - ``+test=center`` (every CU shape at light load, with intra and
       long-term BR entries, inside the picture and at its right and bottom
       edges, printing the fallback latency); ``+test=workload`` (fallback
       latency under full load); bank model (booked edge)
   * - R2
     - Power-up with the core reset held and no traffic. The root-gate
       enable register cleared, the partitions saw no clock edge, their valid
       bits stayed unknown, and stale results left once a lookup opened the
       gate.
     - high
     - The root-gate enable includes the core reset, stretched by 8 cycles
       after its release, and stays high one cycle after the last ``rs_`` or
       ``dr_`` valid. Fine gates open during reset.
     - Four-state reset check ``scripts/checks/tmvp_reset_check.sv``, on the
       RTL (``make checks-reset``) and on the netlists
       (``make checks-reset-netlist``); ``+test=resets`` (core reset with
       lookups in every partition stage, a register read during it, and
       lookups and beats offered from the first cycle after it)
   * - R3
     - (a) The refill front stood at column 10 and no lookup needed column 11,
       so a lookup in column 12 waited forever for column 13. (b) A picture
       7680 samples wide has columns 0 to 59; a lookup in column 59 waited for
       column 60, or its fetch read at base + 4,177,920 in CTU row 33, past
       the end of the field. (c) A fabric reset abandoned the fetch of the
       front column and nothing fetched it again. (d) The first lookup after a
       reset fell in the middle of a row.
     - high
     - Slots are invalid, fetching or valid. The refill follows ``h``, the
       highest column needed in the row, keeps ``h - 1`` to
       ``min(h + 2, last column)`` valid or fetching, never fetches outside
       the picture, fetches again after an abandoned fetch and lets a row
       start at any column.
     - Window model (skipped column, last column, abandoned fetch, start in
       the middle of a row); ``+test=window`` (a row starting at column 30
       with skipped columns, the last columns and the last CTU row of a
       7680 x 4320 picture); ``+test=resets`` and ``+test=sweep`` (fabric
       reset during a fetch and in each of 24 fabric cycles after a refill
       read)
   * - R4
     - The refilled column was in the same macro as the column being read,
       since the macro was ``c mod 2`` for both. Each of the 64 refill writes
       of a bank waited 8 cycles and then displaced an issued lookup, about
       576 cycles per column at 8 lookups in 9, and the router had no way to
       hold back.
     - medium
     - The window macros are split by 8x8 row parity, so every column spans
       both. A bank queues a few refill entries and writes the one whose
       macro is free. An entry that has waited 8 cycles asks the router for a
       free cycle.
     - Bank model; ``+test=workload`` (refill and write-back running, lookup
       rate printed)
   * - R5
     - (a) A configuration reset after an odd number of register-set
       transfers flipped the toggle, and the core loaded reset values in the
       middle of a picture. (b) A core reset dropped a write pointer from Gray
       00111 to 00000, so the fabric side popped entries never written and
       sent stale AW and W beats. A fabric reset alone let stale read beats
       into the window.
     - high
     - Each crossing is reset as a whole. The reset of either side is passed
       to the other, both hold until both have stopped, then both clear, and
       neither uses the crossing until both are out of reset. The minimum
       reset lengths include this round trip.
     - ``+test=sweep`` (configuration reset in each of 12 cycles of a picture
       start and 10 of a status transfer, fabric reset in each of 24 cycles
       after a refill read, core reset in each of 12, and core and fabric
       resets in each of 20 cycles of a write burst); ``+test=resets`` (each
       reset alone in traffic, and all three together at their minimum
       lengths from random offsets); crossing check of the sign-off run
   * - R6
     - A component of 63 is stored exactly by the standard's rounding, but
       the planned decode gave 62 or 64, because it dropped the implied
       leading one. The candidate differed from a conforming decoder's, and
       the multiplier was one bit short.
     - high
     - The standard's rounding and decode are used,
       ``(m XOR 32) << (e - 1)`` for ``e > 0``, with a 7 x 13-bit product.
     - ``make ci-model`` (reference model over every 18-bit component value
       and every stored code, the component 63, ``td`` equal to ``tb`` and
       to 0); the model's vectors (``tests/cases/``), with ``td`` equal to
       ``tb`` in about a fifth of the selection records, checked at the start
       of every bench run; every bench response checked against the
       reference
   * - R7
     - A top 230 um high less two partitions of 108 um left 14 um for the
       middle channel and both strips. With M1 to M6 blocked over the
       partitions and M7 running north to south, about 510 horizontal tracks
       had to carry about 340 refill and drain wires and 200 lookup wires,
       plus the strips' own logic.
     - high
     - Three east-west bands (north strip, middle channel, south strip), with
       partition pins on both short edges by interface. The outline follows
       from the synthesis areas and the track count at each cut line.
     - *tmvp: top outline and track counts*, sections 3 and 4 (track count per
       cut line by ``make tmvp-track-count``, trial global routes of seven
       floorplans); *tmvp: middle channel, clock tree, route*, section 2
       (middle channel free of cells);
       *Closure at the frozen outlines*, section 3, run T11 (routed top
       without a router fault, one gcell of 126,198 over capacity at global
       route, the top's congestion map)
   * - R8
     - At 0.139 um2 a cell, the top's 14,000 cells are about 1,940 um2. The
       planned outline gave about 23% utilization and the tightest 2 x 2
       outline about 40%, against 52%, with the top about 0.78 as wide as
       high.
     - medium
     - No change to the target. The outline is the smallest that holds the
       strips and routes, the channel widths are chosen with utilization in
       view, and the plan derives the resulting ratio. A miss stays listed
       with its figure.
     - Utilization script in ``make check-tmvp-place`` on every placed top
       and in ``make checks`` on the routed one;
       *tmvp: top outline and track counts*, section 2 (outline derivation);
       *Closure at the frozen outlines*, sections 3 and 4, run T11 (outline
       from 52% with the measured allowance, 52.0% on the routed top)
   * - R9
     - Aligned CUs 32 samples or wider place BR in one bank (64x64, 32x32 and
       64x32 at (0, 0) all read bank 0), so four such lanes take four cycles.
     - medium
     - None to the interleave by 8x8 column, which is fixed. The interface
       specification asks mode decision to spread such lookups, and the
       bench measures a mixed-shape rate beside the distinct-bank one.
     - ``+test=mixed`` (rate of random CU shapes) beside ``+test=workload``
   * - R10
     - The kit was said to ship a simulation model of ``fakeram7_128x64``.
     - rejected
     - Its Verilog is an empty stub; only its Liberty and LEF are complete.
       The plan's wording was made exact, and the project supplies the model.
     - The project's models in ``macros/``, used by every bench run on the
       RTL and by the gate-level simulation of the sign-off run
   * - R11
     - ``START`` was written while a CTU was still being drained and written
       over AXI and lookups were in the banks. The core loaded the new
       ``CUR_BASE``, so the CTU went to the new picture's field, and the
       window kept columns of the old collocated field for the new picture's
       lookups.
     - high
     - A picture start stops accepting lookups and beats, waits until the
       accepted lookups have left the banks and every staged CTU is written
       and acknowledged, then loads the picture registers and invalidates the
       window. A fetch still in flight finishes unreported, and the engine
       takes no new fetch until it has.
     - Window model (picture start against fetches and lookups);
       ``+test=registers`` (``START`` with a CTU draining slowly, the new
       picture starting in CTU row 0, ``START`` while lookups wait for a
       refill, and lookups offered across a start)
   * - R12
     - The engine reported a column done when it sent the last ``rf_``
       entry. That entry still waited in the bank's refill queue behind
       lookups, and a lookup accepted for the slot read the previous column's
       entry.
     - high
     - ``fetch_done`` is given only when the credit of every entry sent has
       come back, and a bank returns a credit only for an entry written to
       its macro.
     - Window model (no slot valid while its entries are queued); bank model
       (reads return their own refill's data); ``+test=window`` (refill
       under full load) and ``+test=workload``
   * - R13
     - A raw reset asserted a few picoseconds before a ``clk_core`` edge
       reached some synchronous-reset flops in that cycle and the rest in the
       next. A Gray write pointer then changed in two bits at once, and the
       fabric side read a pointer value that was never written.
     - high
     - Both edges of every reset pass through a two-flop synchronizer of
       their own clock, the clock runs during reset, and the minimum reset
       lengths include the synchronizer delay.
     - ``+test=resets`` and ``+test=sweep``, with the fabric and
       configuration clocks at a random phase for each seed and the
       power-up releases at random moments; crossing check of the sign-off
       run
   * - R14
     - ``lk_rsp_ready`` was low for a few cycles while results came back from
       the banks at their fixed latency, or the second pass of one lookup
       returned in the same cycle as a later lookup of the same lane. The
       result had no place to go and was lost, because the banks cannot
       stall.
     - high
     - Each lane keeps a response buffer of 16 entries and takes a request
       only when an entry can be reserved for it. Responses may return out
       of request order with their tags (finding C1).
     - ``+test=stress`` with seeds 1 and 2 (``lk_rsp_ready`` low in 40% of
       cycles, every lane filled to its 16 entries with ``lk_rsp_ready``
       held low, center fallbacks from intra entries); assertion
       ``results_on_time`` in ``tmvp_router_return``
   * - R15
     - With the planned 190 x 245 um outline the top's own cells give about
       20% utilization instead of 52%, while the middle channel carries about
       110 lookup and response wires per bank.
     - medium
     - The top outline is derived from 52% and the track count at each cut
       line before the partition pins are fixed. Partition columns may nearly
       abut, the top's logic and macros are gathered where the data flow
       allows, and inner pins can be reached over the partitions on M7. Where
       52% and a near-square outline cannot both hold, the top is as near
       square as the channel limit and utilization allow and the ratio is
       derived.
     - Utilization script in ``make check-tmvp-place`` on every placed top;
       *tmvp: top outline and track counts*, sections 2 and 3 (outline and
       track counts)

3 Changes of the architecture
=============================

The table below gives the changes of the architecture made during the
design, each with the failing case that it answers. The block plan,
section 15, lists them with the other changes since the first plan.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - The case of R14. The banks return a result at their fixed latency
       whatever ``lk_rsp_ready`` does, and the first plan had only the
       lane output register to hold it.
     - high
     - The bank latency stays fixed. Each lane keeps a response buffer of
       16 entries, reserved when a request is taken and freed by the
       response handshake, which also holds the C position for a second
       pass.
     - ``+test=stress`` (seeds 1 and 2); ``+test=workload`` (rate with the
       buffers in place); assertion ``results_on_time``
   * - C2
     - The partition core derived from the synthesized area at 53% is
       52.3 x 78.8 um, and the plan's single SRAM column is 105.6 um tall.
       Keeping the column needs a core of 72 x 108 um at about 17%
       utilization.
     - high
     - The SRAMs stand in two columns, a window macro at the inner end of
       each long edge and the staging macro above the west one, 0.48 um
       apart within a column.
     - *tmvp_bank: first floorplan and placement*, section 2;
       *tmvp_bank: clock tree, routing, GDS and views*, section 3 (routed
       partition, DRC and LVS pass); floorplan check of
       ``make check-tmvp_bank-place`` (macro orientation and keep-outs)
   * - C3
     - The idle run (clocks on, no traffic) on the routed netlists. Each of
       the top's 2,082 fine gates took its clock every cycle, 1,272 of them
       in the response buffers, and idle standard-cell power was 22.4% of
       full load against 15%.
     - medium
     - The response buffers' entries, the packer's data registers and the
       FIFO words sit behind one coarse gate each, open only in a cycle
       that writes them. The root gates of the partitions are unchanged.
     - Idle power script (``make checks-power``,
       *RTL freeze: outlines, routes, sign-off*, section 4); ``+test=stress``
       and ``+test=workload`` (buffers and packer in use); netlist simulation
       in the sign-off run

4 Protocol model findings
=========================

The models found the faults in the table below. Their failing sequences and
fixes are given in the block plan, section 5.6.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - ID
     - Fault
     - Covered by
   * - W1
     - A row change while a fetch is in flight lets the fetch end on a slot
       of the new row.
     - Window model; ``+test=window`` (row change while lookups of the old
       row wait for a refill, six times)
   * - W2
     - Two rows take the window from each other, and a lookup sees three row
       changes.
     - Window model; ``+test=window`` (row changes back and forth)
   * - W3
     - A lookup held behind a row change keeps a slot that another lookup
       needs, and the window deadlocks.
     - Window model with three lanes (``window3``); ``+test=window`` (the
       held-lookup sequence, which must end without a hang; the same case
       with the fault put back by hand hangs)
   * - B1
     - The router's free cycle for a refill falls on the gap after a
       same-macro pair, and a refill entry starves.
     - Bank model; ``+test=center`` (refills while one lane keeps bank 0's
       even macro busy, and an 8-cycle pattern of booked pairs around a
       refill, each lookup answered in exactly 14 cycles)

The models check the row-change rules as first written, and the RTL uses
other rules for W1 and W2 (block plan, section 5.1). Those two rules rest on
``+test=window`` alone.

5 Review of the release 1.1 ECO
===============================

The table below gives the findings on the ECO plan, its specification text
and its first trial layout. Each case was worked by cycle or taken from the
trial's timing reports.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - The exact rule for a lookup alone in the unit allowed earlier lookups
       still in flight. Lookup A waits for a refill from cycle 100, lookup B
       of another lane is taken at 110 with its columns valid and answers at
       124 with no stall, yet ``STALL_COUNT`` grows by 15 through A.
     - high
     - Alone now means that every earlier lookup has been answered and no
       other is taken until the response, with the reads of the counter
       50 ns away (interface specification, section 5.3).
     - ``+test=window`` (isolated stalling lookups, exact growth)
   * - E2
     - A lone lookup outside the picture or of an illegal size answers at
       ``t + 4`` with no stall, not at ``t + 14``.
     - high
     - The exact rule is limited to lookups answered through the banks, and
       the 4-cycle answer of the others is stated.
     - ``+test=window``
   * - E3
     - A core reset clears a lookup that has waited 400 cycles. Its stall
       cycles have reached the register file, which the reset keeps, but the
       lookup has no response, so the stated bound was zero.
     - high
     - The interval of a lookup cleared by a core reset ends where the reset
       reaches the logic.
     - ``+test=resets`` (core reset with a lookup waiting for a refill)
   * - E4
     - With ``lk_rsp_ready`` low for a few cycles, a miss answers in exactly
       14 cycles after stalling one cycle, so a run of 14-cycle answers moved
       the counter.
     - medium
     - The rule of no growth is stated for runs without misses and resets.
     - ``+test=workload`` (no growth where no lookup stalls)
   * - E5
     - Section 2.2 said that a configuration reset returns every register to
       its reset value, but the first status after it adds the events that
       the core collected, so a read after a reset in mid-traffic returns up
       to 1,023.
     - medium
     - Section 2.2 gives the carried events for both counters, as section 7.2
       does.
     - ``+test=resets`` (configuration reset with lookups stalling)
   * - E6
     - The trial hung all ten ungated delta flops on the nearest leaf net
       (18 to 28 sinks) and three new gates on one net. The 18 released sinks
       took their clock 9 ps later at FF, and the hold slack of the released
       scan path into ``u_engine/u_writeback/pending[0]`` fell from 10.95 to
       2.74 ps, which repair of the new logic alone cannot mend.
     - medium
     - No released clock or scan-enable net takes more than two added loads,
       each added cell taking the nearest lender with room.
     - ECO sign-off, hold at FF in both modes; flat timing script on the ECO
       layout
   * - E7
     - The ECO had no goals of its own, so its size was unbounded.
     - medium
     - Goals on cells added, removed, resized and moved and nets rerouted,
       derived from the synthesized patch (block plan, section 16.3).
     - ECO sign-off, ``frozen`` and ``goals``
   * - E8
     - The trial routed the touched nets by a plain global route, not by the
       incremental route of the plan.
     - medium
     - The edits stand in one incremental session of the global router, and
       the detailed router completes only the nets without wires.
     - ECO sign-off, ``frozen`` (nets rerouted)

The review also recomputed the event bound (at most 35 ns, 46 ns with every
synchronizer missing an edge), the time between status transfers (at most
18 ns), saturation of both counts, the outcome where a read, a clear and an
increment meet, the two stall intervals, the 95.0% of flops behind gates
and the new crossing into ``STALL_COUNT`` within its bound of 1,000 ps,
and found them sound.

6 Review of the 1.1 GHz grade
=============================

The table below gives the findings on the grade's plan and constraints. Each
case was worked with the plan's own figures and the release's layouts timed
at 0.909 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - Three classes that failed on the release's layout at 0.909 ns had no
       measure in the plan: the core reset synchronizer's fan-out
       (-59.5 ps), the engine's address arithmetic (-54.2 ps) and the top
       ports (-43.7 ps). The ports keep their budgets in ns, so a port path
       loses the whole 91 ps.
     - high
     - Each class has its measure and its figures before and after: the
       reset fan-out and the arithmetic are synthesized at the grade's
       period and repaired with SLVT, the port registers are held against
       their pins by the release's floorplan, and the clock gates whose
       enables come from ports are named as a class of their own (block
       plan, section 17.8).
     - *1.1 GHz grade*, sections 2 and 3 (classes on every grade layout)
   * - G2
     - The ``scan_en`` budget into ``clk_fab`` used a mean arrival of
       370 ps and a release budget of 290 ps, while section 11 and run R8
       imply about 330 ps, so the tree's target was unknown within about
       90 ps.
     - medium
     - The budget is taken from the timing report of the worst ``clk_fab``
       enable: launch at 273 ps plus the measured mean arrival, and the
       enable's own setup time at its slew (block plan, section 17.4).
       Timing ``scan_en`` against each domain's own clock stays out, since
       sign-off refused it in the release when the paths between clocks
       kept no bound (*RTL freeze: outlines, routes, sign-off*, section 2).
     - *1.1 GHz grade*, section 3 (``scan_en`` class on each top)
   * - G3
     - The clock-path slew limit of 75 ps at the slow corner allows
       75 / 1.197 = 62.7 ps at the typical corner on the top's tree, over
       the sign-off bar of 60 ps.
     - medium
     - The grade's constraints set 70 ps, under 60 x 1.197 = 71.8 ps, and
       the tree builder aims its leaves at the limit.
     - clock-slew script, ``make checks-1100``
   * - G4
     - Threshold swaps on setup paths of the routed database are not
       followed by hold repair, while the release's partition kept only
       +6.3 ps of hold at the fast corner.
     - medium
     - The closing stage repairs hold at both corners with the 8 ps margin
       after its swaps, and flat hold across both levels is judged by the
       flat timing script.
     - flat timing script, ``make checks-1100``; sign-off ``slack``
   * - G5
     - The kept outlines leave the partition 14.7 um2 and the top about
       35 um2 of cell area above the utilization band, less than the
       release's own spread of repair allowances, so synthesis at 0.909 ns
       alone can break the band.
     - high
     - The grade partition is synthesized with SLVT among its flavours,
       which takes 10 of the 13 um2 that LVT and RVT alone add at 0.909 ns,
       and its repair keeps no placement margin. Every grade layout's
       utilization is recorded.
     - utilization script; *1.1 GHz grade*, section 2
   * - G6
     - The top's IR margin is thin (1.32% x 1.1 = 1.452% against 1.5%),
       SLVT has no numeric cap in the plan, and only VDD was stated.
     - medium
     - SLVT is held under 12% of the cells at each level, the sign-off run
       judges the drop on each rail at the grade's power, and the grade's
       grid is the release's.
     - sign-off ``ir`` at both levels; SLVT script
   * - G7
     - The cycle budget gave clock to output and setup as one figure of
       75 ps, while the ``scan_en`` budget charged a separate setup.
     - low
     - The budget states both figures apart (block plan, section 17.2).
     - block plan, section 17.2

The review also worked the partition's port budget against a flat path
(545 ps outside and 294 ps to the input register), the root-gate enable
(about 209 ps of slack), the partition's IR drop (about 0.44%), the hold
buffers' share, the insertion delay and skew, the grade's port and test
budgets, the derated SRAM read, the figures of the class table, latency and
throughput in cycles and the idle share, and found them sound.

7 Review of the release 1.3 testbench
=====================================

The testbench changes of release 1.3 (every directed case claimed and
counted, seed-dependent cases forced from the ports, the ``queued_fetch``
test, the reset-position monitor and the release 1.1 bench patch) were read
against release 1.2's bench with the interface specification beside them,
looking for checks that became weaker, stimulus that became narrower and
cases still left to the seed. The table below gives the findings. Each was
shown on the bench as built, with the seed or run named.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - ``registers`` no longer meets a start with the window's next fetch
       queued, which release 1.2's bench met by chance: its seeds 2, 5, 11
       and 12 fail in the simulator with ``AXI read 4000a000 begins a fetch
       after the picture start outside the new field``, and the new bench
       passes them.
     - high
     - The case is a fault of the released RTL (interface specification,
       section 7.3), not of the bench. ``registers`` holds the last
       prefetch, where the specification's outcome can be checked, and the
       queued case is forced on every seed by ``queued_fetch``, which fails
       and is listed open. No sign-off row is left for it.
     - ``+test=queued_fetch`` in the seed regression and in CI's seeds 2 to
       6; pending rows ``regress_queued_fetch`` and ``bench_runs``
   * - T2
     - The full-column START case counted under the name of the forced case,
       which always met its claim. The full column was in flight at START
       on 5 of 12 seeds only.
     - high
     - The full-column case is reported with its own line and not claimed,
       since a lane takes no further lookup while its oldest waits and the
       column cannot be held without stalling the bench. The claimed case
       is forced with one lookup a lane.
     - ``+test=registers``, case ``start while lookups wait for a refill``
   * - T3
     - The status-transfer sweep held the miss response to a fixed phase of
       ``clk_cfg``, which the case count needed and release 1.2 did not
       have.
     - medium
     - The seed's phase is kept. The reset falls at most 5k + 7 ns after the
       response at offset k, so offsets 0 to 8 are inside the 50 ns bound
       on every phase and are claimed, and offset 9 is counted when inside.
     - ``+test=sweep``, case ``configuration reset in a status transfer``
   * - T4
     - The second-pass cases counted any center answer and any pending
       lookup, and still counted when the blocker was moved 40 cycles away
       so that no secondary read was dropped.
     - medium
     - A case counts only when the lookup and its blocker were taken in the
       same cycle and the lookup's latency exceeds 14 cycles.
     - ``+test=window``, second-pass cases
   * - T5
     - The idle window was not idle: the last prefetch returned read data in
       its first 161 ``clk_core`` cycles on every seed, and the idle case
       ignored the AXI port.
     - medium
     - The window opens after 600 quiet fabric cycles, and the claimed case
       includes every AXI valid. The idle window and power figures moved
       and were recorded again.
     - ``+test=idle``; idle power script
   * - T6
     - Narrower stimulus: (a) refill under load waited for row 32's lookups;
       (b) the last random row of the window test excludes row 14; (c) the
       reset holds kept every handshake away from the resets; (d) the
       release 1.1 patch keeps two lookups alone within their column; (e)
       the single interior 128x64 CU was always planned intra.
     - medium
     - (a) The overlap is restored and the held change to row 11 is a step
       of its own. (b) Kept: when row 14 was current at a high column, the
       next section's lookups in its column 10 lay behind the window, so the
       bench expected data where the specification requires a miss (seed 24
       of release 1.2's bench). (c) The resets sequence runs a second time
       without holds. (d) Kept: a BR in the next column is the claimed case
       ``lookup alone with BR in a column not yet fetched``. (e) The kind
       planned first is drawn per shape.
     - ``+test=window``, ``+test=resets``, ``+test=center``
   * - T7
     - Some cases are true by construction or count the bench's own drive
       (``arready`` high after a fabric reset, reset values read before any
       write, the SLVERR response, zero stalls after power-up).
     - low
     - Kept as directed cases reached by construction, and marked so in the
       case table of the run record, so that a change of the sequence that
       loses one fails the run.
     - *Seed regression*, section 3
   * - T8
     - ``queued_fetch`` stands in no sign-off run list, so the failing test
       runs nowhere.
     - medium
     - The sign-off bench's twelve runs are all in use. The seed regression
       and CI's seed run include the test, whose failure ends them open
       under its pending row.
     - ``make regress``, CI's ``ci-seeds``

The review also checked that every claim has its count, that every removed
``bench:`` failure became a claimed case under an equal or stricter
condition, that the AXI holds never drop a valid already asserted and keep
the random draws, that the chosen-burst holds reach their burst on every
seed, and that no new code reaches inside the design, and found them sound.

8 Review of ECO 2
=================

The picture start of release 1.4 (block plan, section 18) was read against
the interface specification, sections 2.2, 7.2 and 7.3, by a reader who had
no part in the change. It was worked cycle by cycle on the patched RTL with
a monitor and five directed tests in a scratch copy of the bench, which
placed the end of the fetch in flight in each cycle c(-1) to c6 of the start,
and swept core and configuration resets across it. No RTL fault was found.
The table below gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E2-1
     - The hold of the queued request in c3 and c4 (``start_closing``) is
       never reached by the bench: with it removed, all twelve sign-off
       rows pass. With the fetch in flight ending in c2 the engine then
       takes the queued fetch in the cycle of ``start_done`` and reads the
       old field after the start, and ending in c3 it takes it in c4 with
       the new field base and the old window's column.
     - high
     - A test that ends the fetch in flight in each cycle around the
       start's completion, from the ports, with the next fetch queued, and
       checks that no fetch of the old window begins after the start and
       that the first new-field read is the window's oldest column. The
       mutant joins the hand mutants of the fix.
     - ``+test=closing_fetch``; hand mutant ``eco2_no_closing``
   * - E2-2
     - The fabric-reset row of both documents said the queued fetch is not
       made. With the crossing back while the start still waits for
       write-back, the engine takes it and reads the old field, as the
       general rule allows.
     - document
     - Both rows state the case.
     - interface specification, section 7.3; block plan, section 18.1
   * - E2-3
     - "A start completes while the fabric holds ``axi_arready`` low" holds
       only when no accepted lookup waits for a column, since the start
       waits for accepted lookups.
     - document
     - The sentence states the condition, in both documents.
     - same
   * - E2-4
     - "After the fetch in flight has read its last burst, every fetch reads
       the new field" cannot be applied at the ports, where a fetch begun
       while lookups drain can follow the ``START`` write.
     - document
     - The paragraph names the old-field fetches that can follow ``START``
       and states that every fetch beginning after ``BUSY`` reads clear
       reads the new field.
     - interface specification, section 7.3
   * - E2-5
     - The ``STALL_COUNT`` rows said no lookup is in a lane during the
       start; accepted lookups drain and stall there until c0.
     - document
     - Both rows say so; the counting was correct.
     - same
   * - E2-6
     - The plan's cycle table put acceptance in c6; the ready outputs are
       registered and rise in c7.
     - document
     - The row says so.
     - block plan, section 18.1

The review found no fault in the engine taking the queued request in c0 to
c5, core resets in c(-1) to c6, configuration resets swept from 0 to 30 ns
in 0.5 ns steps (a start abandoned in c3 keeps its request, which is taken
later for the running picture), lookups that need the dropped column, the
count of stall cycles across a start, and a lost request, stuck slot or
deadlock. It recomputed the figures of the block plan, section 18.3, and
found them equal to the generated reports, with the repair term of the
rerouted nets taken unrounded. It did not check gate-level simulation,
equivalence, timing, layout counts, scan or power, a fabric reset in each
of c0 to c5, or the window model.

9 Review of the spare-cell plan
===============================

The block plan's section 19 was read against the requirements and the
floorplan by a reader who had no part in it, with the planner and the layout
stage run on the start layouts and their results measured in scratch
copies. No start cell was found moved, resized or removed, no island in a
halo, pin-access strip or pin area, and no register beyond the reach on the
built layouts. The table below gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S-1
     - The metal-only ECO's frozen check was planned with ``layers =
       ["M1"]``. The sign-off command files each via under every layer that
       it joins, so each new V1 landing on an M1 pin fails it; the islands'
       own ties already changed M1 on 21 nets.
     - high
     - No layer is frozen. No new M1 wire is held by a goal on the M1 wire
       length, and ``except`` lists only what the frozen check reports.
     - block plan, section 19.5; not run: no trial ECO was made
   * - S-2
     - The power grid is said to stay shape for shape, but nothing compares
       it: M2 to M6 can't be frozen since ECO wires use them, and the grid
       and drop checks judge connection and drop, not sameness.
     - medium
     - The ECO stage compares the supply nets' shapes with the start's
       before the GDS (step 6).
     - block plan, section 19.5; open until the first ECO
   * - S-3
     - Islands of the tops lie in the start's crowded routing:
       ``spare_i22`` to ``i24`` in the middle channel, ``i04`` to ``i07`` in
       the south strip, ``i12``, ``i17`` and ``i31`` at the engine SRAMs'
       pin strip (up to 14 overflowing tiles within 6 um at the grade).
     - medium
     - Kept: the planner weighs free sites, not routing demand, and the ties
       routed clean. An ECO there takes the next island where it must.
     - block plan, section 19.3; router report of each spares stage
   * - S-4
     - The 1 um allowance for an island's spread is smaller than the
       stage's window (6 um, 12 um as a fallback); spreads reach 1.8 um in
       a partition and 2.4 um at a top.
     - low
     - The reach is measured on the final layouts from the centre of each
       island's cells, and the plan states the spreads.
     - spare-reach script on all four layouts
   * - S-5
     - "3 x 5 is the coarsest grid within the reach" and "the reach alone
       needs 6 x 7" are false: non-square cells reach with 3 x 4 and 6 x 6.
     - low
     - The plan describes the square starting grid the script uses, and
       gives the 3 x 4 figures.
     - block plan, section 19.2
   * - S-6
     - "The two grades plan the same places" is false at the top: four of
       47 islands differ.
     - document
     - Corrected.
     - block plan, section 19.2; the planner's reports
   * - S-7
     - The reason for ``BUFx4`` (the repair's most used size) is false: the
       repair at the top uses ``BUFx2`` most.
     - document
     - The reason now given is drive strength for a long load.
     - block plan, section 19.1
   * - S-8
     - The reason for ``DFFASRHQNx1`` does not hold: the design's
       synchronous reset (a flop with an AND in front) clears in reset as
       well, and the flop has no scan, uses an asynchronous reset that the
       design's reset scheme does not, and takes 17% of the island's row.
     - medium
     - Kept in the released islands. The plan names the synchronous form as
       the first choice of an ECO and the flop's limits; an island without
       it is a choice for a later release.
     - block plan, section 19.1
   * - S-9
     - The tie nets' pin count was given as about 16; the low tie drives 32
       pins. The goal for rerouted nets holds (36, 39, 198 and 179 against
       135, 135, 705 and 705).
     - document
     - Corrected.
     - block plan, section 19.6; goals of the sign-off runs
   * - S-10
     - "The tree keeps its loads" is not exact: one leaf net of the tree was
       routed again at each top, which the frozen clock-tree check does not
       compare.
     - low
     - Stated in the plan; insertion delay and skew are measured against
       the start by the own scripts.
     - block plan, section 19.4; clock-tree script, before and after
   * - S-11
     - The spare clock gate's test enable is tied low with no reason, and
       no step joins it to ``scan_en`` when it is used.
     - low
     - Reason and ECO step added.
     - block plan, section 19.4
   * - S-12
     - Leaving spares out of the utilization and gating figures changes
       how the specification's figures are measured. Gating passes with
       them counted (94.3% gated at a top). The utilization band passes at
       three of the four shipping levels only with the spares left out.
       Counted, they add 0.93 point in each partition and 0.58 point at
       each top, giving 53.71% in ``tmvp_bank_spares`` and 54.34% in
       ``tmvp_bank_1100_spares`` against 52.5 to 53.5%, and 52.99% in
       ``tmvp_spares`` against 51.5 to 52.5%. Only ``tmvp_1100_spares``
       (52.00%) would pass.
     - low
     - Kept: the utilization band applies to the function's cells, with
       the spares reported as their own share, and spare flops, which take
       no clock, are listed apart from the gating share.
     - utilization and gating scripts on the four configurations (runs
       SP, SP8, ST and SG)

The review did not examine the tops' sign-off runs, which did not exist yet,
or idle power with the spares' leakage.

10 Status
=========

Every bench run passes at both levels in the sign-off runs of RTL freeze
(*RTL freeze: outlines, routes, sign-off*, section 4). The window model checks
the row-change rules as first written; its update to the rules as built is
described in the block plan, section 5.3.

11 Figures found sound
======================

The review recomputed the figures in the table below and found them sound.

==============================  ==================================================
Figure                          Result
==============================  ==================================================
bank stages                     each stage from the SRAM read to the output
                                register fits 1.0 ns at the slow corner with x1
                                LVT cells, the derated 240 ps read included
root-gate enable                about 300 ps of setup slack
insertion delay split           300 ps to the partition pins and 295 ps inside
hold buffers at the SRAM pins   about 1% of the area
==============================  ==================================================
