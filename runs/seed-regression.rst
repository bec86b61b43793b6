..
   ----------------------------------------------------------------------------
   seed-regression.rst : testbench over many seeds, and its directed cases
   ----------------------------------------------------------------------------

===============
Seed regression
===============

1 Case
======

Release 1.2's sign-off ran each bench test at one seed (two for ``stress``),
and ``+test=registers`` failed at seeds 2 and 5 in the simulator on releases
1.0 and 1.1. Release 1.3 makes every directed case of the bench reach its
precondition on every seed, counts it, and runs the bench over many seeds on
the three released functions. No RTL, constraint, setting, flow script or
layout configuration changed. The bench is ``tb/`` with release 1.1's
``eco/stall_count_bench.patch``, and every run below used the simulator in
its Verilator-compatible mode unless Verilator is named.

2 The registers failure
=======================

The case is a picture start while a refill fetch is in flight. The bench let
the fetch reach burst 2 to 5 and then wrote ``START`` through the register
port. Release 1.2's bench gave these lines at seeds 2 and 5 on both
releases, identical on 1.0 and 1.1::

    seed 2: ERROR 24779.5 ns: fetch across a start: no old fetch in flight at the start (burst 0 of 40009800)
    seed 2: ERROR 24787.3 ns: AXI read 4000a000 begins a fetch after the picture start outside the new field
    seed 5: ERROR 24089.4 ns: fetch across a start: no old fetch in flight at the start (burst 0 of 40009800)
    seed 5: ERROR 24133.3 ns: AXI read 4000a000 begins a fetch after the picture start outside the new field

Both the precondition and an outcome fail. The lookup in column 3 of CTU
row 1 makes the window fetch columns 2 to 5. The bench wrote ``START``
during column 4's fetch (``40009800``), but the start completed only after
that fetch had ended, and column 5's fetch (``4000a000``) then began in the
old field after ``BUSY`` read clear. At seed 1 the start completed at burst 1
of column 5's fetch, so the case passed, and in Verilator seeds 2 and 5 pass
as well (burst 3 of column 5), because the two simulators order the
register port's edges against the fabric's differently. In every one of
these runs the start waited for column 4's fetch.

The wait is in the design. The router's idle flag, which the picture start
waits for, includes the window's fetch request register, and the memory
engine takes a fetch request only when its refill is idle. When the window
has a fetch waiting behind the one in flight, the start therefore waits for
the fetch in flight to return its last beat, against the interface
specification, section 7.3, which says that a start does not wait for a
fetch in flight. The waiting fetch then runs in the old field after the
start. The read addresses that ``ar_ready_permille`` granted while ``START``
crossed only decided at which burst the start landed.

3 Fix
=====

The bench now forces both cases from the ports. Read addresses are held
(``ar_held``) once the chosen fetch has issued a burst drawn from 1 to 7, and
released when ``STATUS`` shows ``BUSY`` clear or 1,000 ns after ``START``.

- ``+test=registers`` holds column 5's fetch, the last prefetch, which has
  no fetch behind it. The start completes while the fetch is held, every
  outcome of section 7.3 holds, and after the start a lookup in the held
  column and one in the next column are answered from the new field.
- ``+test=queued_fetch`` holds column 4's fetch with column 5's waiting. The
  start never completes while the fetch is held, on every seed of every
  function::

      ERROR 3674.9 ns: fetch across a start: START not completed 1000 ns after it was written, with the fetch of column 4 held at burst 4

  After the release the start completes during column 5's fetch in the old
  field, and the lookups in columns 4 and 5 are still answered from the new
  field, so no stale entry is used.

The interface specification, section 7.3, now states that a waiting fetch
does not hold a start and is not made, and that releases 1.0 to 1.2 deviate.
The item is open in ``signoff/pending`` (``regress_queued_fetch``) and needs
an ECO of the start's idle condition. The sign-off bench takes twelve runs
and the ten release rows and ``registers`` at seeds 2 and 5 use them all, so
``queued_fetch`` runs in the seed regression and in CI's seed run, and the
pending row ``bench_runs`` says so.

4 Directed cases
================

Every test claims its directed cases (``case_claim``), each counted where
its precondition is seen at the ports (``case_seen``), and a run in which a
claimed case is reached fewer times than claimed fails. The table below
lists every case, how its precondition is reached, its count at seed 1
(release 1.1 for the ``STALL_COUNT`` cases, release 1.0 for the rest) and
its least count over every seed of the three functions in section 5.
Forced cases hold a port of the bench's models for exactly the window that
the precondition needs. Cases by construction follow from a directed
sequence. Random cases come from random stimulus that the test keeps
unchanged (``workload`` keeps its figures), and their least count shows the
margin.

============  ===================================================================================  ==============  ======  =====
Test          Case                                                                                 Reached         Seed 1  Least
============  ===================================================================================  ==============  ======  =====
workload      CTU burst written during the lookup stream                                           random          80      80
workload      conflict-free lookup answered from BR                                                random          12683   12013
workload      conflict-free lookup answered through the center fallback                            random          237     130
workload      four lookups taken in one cycle, one per bank                                        random          6484    6434
workload      lookup taken while a refill read is outstanding                                      random          1291    1291
workload      write-back beat taken beside four lookups                                            random          635     623
workload      stall count: FIGURE stall_cycles over every lookup                                   construction    1       1
workload      stall count: bound over the whole run                                                construction    1       1
mixed         finished response of lane 0 passed by later lookups                                  forced          6       2
mixed         finished response of lane 1 passed by later lookups                                  forced          2       2
mixed         finished response of lane 2 passed by later lookups                                  forced          10      2
mixed         finished response of lane 3 passed by later lookups                                  forced          4       2
mixed         lane with all 16 response entries reserved                                           forced          4       4
mixed         lookup whose BR lies in the next column                                              random          908     826
mixed         response ahead of an earlier lookup of its lane                                      random          1272    556
mixed         response with a center candidate                                                     random          1658    220
mixed         response with no candidate for either list                                           random          664     457
center        CU at the bottom of a CTU row, BR unused                                             construction    72      72
center        CU at the bottom picture edge, BR unused                                             construction    24      24
center        CU at the right picture edge, BR unused                                              construction    36      36
center        booked pairs with a needed center beside the refill of a column                      forced          2       2
center        bottom row CU whose BR lacks a candidate, answered from C                            forced          24      24
center        column refilled beside continuous even-macro reads                                   forced          3       3
center        interior CU whose BR lacks a candidate for a list, answered from C                   forced          30      29
center        interior CU with an intra BR, answered from C                                        forced          29      29
center        right column CU whose BR lacks a candidate, answered from C                          forced          30      30
center        stall count: no growth in valid columns                                              construction    1       1
window        CU at the bottom right picture corner, BR unused                                     construction    30      30
window        CU at the right picture edge, BR unused                                              construction    30      30
window        CU over the picture edge or of a size outside 2 to 7, answered without access        construction    5       5
window        every lane waits for the refill of a new row                                         forced          1       1
window        first lookup after a skipped column                                                  construction    2       2
window        first read of a new row after the old row's last response                            construction    64      58
window        last CTU row opened at its last column                                               construction    24      24
window        lookup behind the window answered as a miss                                          construction    12      12
window        lookup in the last column of the picture                                             construction    24      24
window        lookup of another row offered while a second pass is pending                         construction    12      12
window        lookup of column 0 offered while another row waits and a refill is held              forced          1       1
window        lookup with a dropped secondary read answered from C                                 construction    12      12
window        new row asked for while lookups of the old row are unanswered                        random          6       6
window        row change to a random row and column                                                construction    6       6
window        row opened mid-picture at column 30                                                  construction    1       1
window        row turns, a lane's second row asked for while the other lanes wait                  construction    2       2
window        stall count: FIGURE stall_cycles over every lookup                                   construction    1       1
window        stall count: bound over the whole run                                                construction    1       1
window        stall count: exact growth over lookups alone                                         construction    1       1
window        stall count: four lanes stalling together                                            construction    1       1
window        stall count: lookup alone beyond the prefetch                                        construction    1       1
window        stall count: lookup alone in a valid column                                          forced          5       5
window        stall count: lookup alone opening a row                                              construction    2       2
window        stall count: lookup alone outside the picture                                        construction    1       1
window        stall count: lookup alone while its column is fetched                                forced          1       1
window        stall count: lookup alone with BR in a column not yet fetched                        construction    1       1
resets        all resets together with lookups in flight                                           forced          2       2
resets        arready high in the first fabric cycle after a fabric reset                          construction    2       2
resets        configuration reset with lookups in flight                                           forced          2       2
resets        core reset with lookups in flight                                                    forced          2       2
resets        fabric reset inside a drain                                                          forced          2       2
resets        fabric reset inside a refill burst with lookups waiting                              forced          1       1
resets        fabric reset with lookups and a burst in flight                                      forced          2       1
resets        first register access after a configuration reset                                    construction    2       2
resets        register read requested during a core reset                                          construction    2       2
resets        stall count: configuration reset during a stall                                      forced          1       1
resets        stall count: core reset during a stall                                               forced          1       1
resets        stall count: exact growth before a core reset                                        construction    1       1
resets        stall count: idle resets with a non-zero count                                       construction    1       1
resets        stall count: more than 1023 stalls in a configuration reset                          forced          1       1
sweep         configuration reset in a status transfer                                             construction    9       9
sweep         configuration reset in cycle 1 of a picture start                                    construction    1       1
sweep         configuration reset in cycle 10 of a picture start                                   construction    1       1
sweep         configuration reset in cycle 11 of a picture start                                   construction    1       1
sweep         configuration reset in cycle 12 of a picture start                                   construction    1       1
sweep         configuration reset in cycle 2 of a picture start                                    construction    1       1
sweep         configuration reset in cycle 3 of a picture start                                    construction    1       1
sweep         configuration reset in cycle 4 of a picture start                                    construction    1       1
sweep         configuration reset in cycle 5 of a picture start                                    construction    1       1
sweep         configuration reset in cycle 6 of a picture start                                    construction    1       1
sweep         configuration reset in cycle 7 of a picture start                                    construction    1       1
sweep         configuration reset in cycle 8 of a picture start                                    construction    1       1
sweep         configuration reset in cycle 9 of a picture start                                    construction    1       1
sweep         core reset in a write burst                                                          construction    20      20
sweep         core reset with refill read data to come                                             construction    12      12
sweep         fabric reset in a write burst                                                        construction    20      20
sweep         fabric reset with refill read data to come                                           construction    24      24
registers     SLVERR response, then CLEAR                                                          construction    1       1
registers     lookups taken on both sides of a start                                               construction    1       1
registers     reset values read before any write                                                   construction    1       1
registers     start during a held fetch of the last prefetch                                       forced          1       1
registers     start while lookups wait for a refill                                                forced          1       1
registers     unaligned address written and read                                                   construction    4       4
registers     unmapped address written and read                                                    construction    5       5
registers     write held by BUSY with a drain in flight                                            forced          1       1
registers     stall count: CLEAR bit 3 during a stall                                              forced          12      12
registers     stall count: CLEAR bit 3 with both counters non-zero                                 construction    1       1
registers     stall count: CLEAR bits 2 and 3 with both counters non-zero                          construction    1       1
registers     stall count: exact growth after CLEAR bit 3                                          construction    1       1
registers     stall count: exact growth for a lookup opening a row                                 construction    1       1
registers     stall count: other CLEAR bits and writes with a non-zero count                       construction    1       1
stress        read address held by arready low                                                     random          365     151
stress        read burst paused between beats                                                      random          3389    823
stress        refill read and write burst outstanding together                                     random          18      17
stress        request held with 16 lookups of the lane outstanding                                 forced          36      36
stress        response held by lk_rsp_ready low                                                    random          797     657
stress        write address held by awready low                                                    random          70      33
stress        write data held by wready low                                                        random          1266    445
stress        write-back beat held by wb_ready low                                                 random          9       9
idle          lookup answered after the idle window                                                construction    8       8
idle          no lookup, write-back beat, register access or AXI transfer through the idle window  forced          1       1
idle          stall count: zero after power-up                                                     construction    1       1
queued_fetch  start during a held fetch with the next fetch queued                                 forced (fails)  0       0
============  ===================================================================================  ==============  ======  =====

Two seed-dependent holes remain and are reported, not claimed. ``+test=center``
has a single interior 128x64 CU with BR in columns 4 to 5, so only the kind
drawn first for that shape is reached on a seed (each kind on about half the
seeds), and ``+test=registers`` reports how many lookups of a full column
were in flight at its second ``START`` without claiming it, because a lane
takes no further lookup while its oldest waits and the column cannot be held
without stalling the bench. Directed cases reached by construction include
some that count the bench's own drive, such as ``arready`` high after a
fabric reset (design review, finding T7).

5 Regression
============

``make regress`` ran every bench test on release 1.0 (``tmvp``, 100 seeds),
release 1.1 (``tmvp_eco1``, 200 seeds) and the 1.1 GHz grade (``tmvp_1100``,
release 1.1 at ``+period_ns=0.909``, 100 seeds), 4,000 runs at 14 jobs in
6 minutes 10 s of wall-clock time. It ended::

    REGRESS OPEN: 400 of 4000 runs failed, all under listed tests (regress_queued_fetch)

The tables below give each function's runs.

============  =================  =================  =================
Test          Release 1.0        Release 1.1        1.1 GHz grade
============  =================  =================  =================
workload      100 of 100 passed  200 of 200 passed  100 of 100 passed
mixed         100 of 100 passed  200 of 200 passed  100 of 100 passed
center        100 of 100 passed  200 of 200 passed  100 of 100 passed
window        100 of 100 passed  200 of 200 passed  100 of 100 passed
resets        100 of 100 passed  200 of 200 passed  100 of 100 passed
sweep         100 of 100 passed  200 of 200 passed  100 of 100 passed
registers     100 of 100 passed  200 of 200 passed  100 of 100 passed
stress        100 of 100 passed  200 of 200 passed  100 of 100 passed
idle          100 of 100 passed  200 of 200 passed  100 of 100 passed
queued_fetch  0 of 100 passed    0 of 200 passed    0 of 100 passed
============  =================  =================  =================

Every ``queued_fetch`` run failed on its first line, ``START not completed
1000 ns after it was written``, at the burst drawn for the seed (section 3).
The summaries of each function, with the first failing seed and error of
each test, are written by ``scripts/regress.py`` to
``build/regress/FUNCTION/summary.rst``.

No failure other than ``queued_fetch`` was seen in the final run. During the
work, three failures of the bench itself were found and fixed at their
cause:

- ``+test=window`` at seed 24 (release 1.0) and seeds 138, 141 (release 1.1)
  and 25, 58, 70 (grade) failed with ``bench: lookup in column 10 behind the
  window at 45``: the last random row change could leave row 14 open at a
  high column, and the next section's lookups in its column 10 lay behind
  the window, so the bench expected data where section 5.3 requires a miss.
  The last random row now excludes row 14.
- ``+test=window`` missed ``every lane waits for the refill of a new row`` on
  15 of 400 seeds, when the random traffic gave one lane no lookup before
  its pacing stalled. Each lane is now given a lookup of the new row first.
- The release 1.1 bench missed ``workload: stall count: bound over the whole
  run`` at seed 120, where the whole-run bound was exact (1,074 to 1,074)
  rather than a range. The case now needs stall cycles in the run, which is
  what makes the bound a check.

The second pass of ``+test=resets`` without port holds also found stale
``LOST_WB`` bookkeeping in the bench after all three resets together, which
the configuration reset clears; it is cleared there now.

6 Reset positions
=================

The bench records, at each reset it drives after power-up, where the reset
fell against the transfers between clocks that the ports show: a read
burst (``clk_fab`` cycles from its AR handshake to its last R beat), a write
burst (from AW to B), a picture start (``clk_cfg`` cycles from the ``START``
request to a ``STATUS`` read with ``BUSY`` clear) and a status transfer
(``clk_cfg`` cycles within 50 ns of a miss response). Every reset is at its
port's minimum length. The table below gives the distinct cycles reached
over every seed of release 1.1, by reset and transfer (cycles counted to 63
at most).

======  ======  ========  ================  =================  =============
Test    Resets  Transfer  Cycles at seed 1  Cycles, all seeds  Largest cycle
======  ======  ========  ================  =================  =============
resets  all     read      1                 24                 63
resets  cfg     none      1                 1                  0
resets  cfg     read      1                 1                  63
resets  core    none      1                 1                  0
resets  core    read      3                 35                 63
resets  fab     none      0                 1                  0
resets  fab     read      3                 16                 63
resets  fab     write     2                 4                  7
sweep   cfg     none      1                 1                  0
sweep   cfg     read      0                 7                  25
sweep   cfg     start     12                12                 12
sweep   cfg     status    7                 10                 10
sweep   core    read      12                12                 12
sweep   core    write     20                20                 20
sweep   fab     read      24                28                 34
sweep   fab     write     20                20                 21
======  ======  ========  ================  =================  =============

The core and fabric resets meet read and write bursts in every cycle that
the sweep's offsets give, and the random resets add further cycles. The
configuration reset meets the picture start in each of its 12 cycles and the
status transfer in each of its 10. The resets together meet read bursts
only, and no core reset falls in a picture start or a status transfer, so
those positions rest on the crossing's reset handshake and its proof
(``make proofs``), not on the bench. A random start state is given by the
sign-off command's gate-level runs from random and all-ones states.

7 Mutants
=========

``make regress-mutants`` ran each surviving mutant over its function's
seeds, every test but ``queued_fetch``: the six top mutants of sign-off on
release 1.0 (100 seeds, 900 runs each) and release 1.1's three hand mutants
of ``STALL_COUNT`` (200 seeds, 1,800 runs each). A mutant is killed when any
run fails or hangs. The patches are in ``tests/cases/mutants``.

==================================  ====  ======  ========
Mutant                              Runs  Failed  Verdict
==================================  ====  ======  ========
17, drain read count bit 2          900   0       survived
25, configuration link request      900   0       survived
27, bank 2 root gate stretch bit 0  900   0       survived
91, lane 1 entry 14 round-robin     900   0       survived
93, lane 0 issued by bank 2         900   0       survived
96, bank 1 refill wait count        900   0       survived
stall flag not registered           1800  0       survived
held lookups counted                1800  0       survived
no saturation at 2^32-1             1800  0       survived
==================================  ====  ======  ========

No seed kills any of the nine, and each keeps the reason that the earlier
records give (*Release 1.0*, section 6; *ECO 1: stall counter on the top*,
section 6). Mutants 17 and 27 change clock gating alone, which is power, and
96 is equivalent (its count still reaches 8 after eight steps). Mutant 25
needs a configuration reset one cycle long, which the specification's
minimum length excludes, with a proof. Mutant 91 changes the order of lane
1's responses only by buffer entry number, which the specification leaves
free, and mutant 93 loads a register whose readers all require its valid.
The stall flag's register moves the count by one cycle inside the 50 ns
bound, held lookups stall only while another lookup stalls, and saturation
at 2^32-1 is out of reach in simulation and is proved instead.

Two first versions of the patches were stronger than sign-off's mutants and
were killed: mutant 91 applied to all sixteen entries of lane 1's buffer
failed ``+test=mixed`` at every seed (``21 later lookups of the lane answered
first, more than 15``), since the forced response overtaking of release 1.3
now reaches that bound, and mutant 93 applied to all four lanes stopped every
run at the RTL's own assertion ``results_on_time``. The patches were then
narrowed to sign-off's mutants, and the regression builds them without the
RTL's assertions, as sign-off reads the RTL. Sign-off's mutant check on the
new bench (CI's ``--only lock,design,bench,coverage,mutants``) reported the
same six top survivors and passed its bars at every configuration.

8 Review
========

The bench changes were read against release 1.2's bench by a reviewer who
had no part in them, with the interface specification beside them. The
eight findings and their fixes are in the design review, section 7
(findings T1 to T8). The two of high severity were the registers case that
no longer met a queued fetch (kept, with ``queued_fetch`` forcing it) and a
seed-dependent case hidden under a forced case's name (now reported apart).

9 Sign-off rows and CI
======================

Every configuration's bench now runs ``+test=registers`` at seeds 2 and 5
beside its ten rows, twelve in all. The regression found no other seed that
reaches a case seed 1 does not, since every claimed case is reached at seed
1. CI runs seeds 2 to 6 of every test on the three functions
(``ci-seeds``), in which ``queued_fetch`` fails under its pending row.
A dry run of ``.ci/run`` on a clean clone of commit cb8e721 with an empty
``HOME`` passed in 669 s (11.2 minutes), with a sign-off run of the release
beside it, and one of commit 8882a84 in 722 s. Its seed run ended
``REGRESS OPEN: 15 of 150 runs failed, all under listed tests
(regress_queued_fetch)``. CI runs its parts three at a time: one after
another they took about 25 minutes, most of it in the three mutant checks,
which the longer bench made about 60% longer than in release 1.2.

10 Not run
==========

The regression ran in the simulator's Verilator-compatible mode only;
sign-off's own bench runs in Verilator gave the twelve rows of each
configuration. The mutants of release 1.1's sign-off draw other than the
three hand mutants, and the grade's mutants, were not rerun by the
regression; sign-off's mutant check covers them. The proofs and the protocol
models were not rerun, since no RTL changed.
