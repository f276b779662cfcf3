.. ---------------------------------------------------------------------------
.. 2026-12-21_decode_schedule.rst   Whole-block decode schedule in the model
.. ---------------------------------------------------------------------------

=============================================
Engine cycle budget: whole-block schedule
=============================================

The three earlier algorithms were pivot rules within one structure, online
echelon elimination in arrival order, and the best of them needed 29.6
cycles per received symbol at K' = 101 against the specification's 12. Its
forward reduction (1,342 cycles a block, 627 reduce steps for the LDPC rows
alone) and back-substitution (837) were fill-in, and the dense solve and
HDPC pass (692) were fixed work around ten free columns.

This attempt changes the structure. The engine keeps the block's rows and,
once K' of them are in, peels column singletons from counters in flip-flops,
solves the peeled rows in reverse order with one XOR per one in the row, and
keeps the inactive part of each solved symbol as a 32-bit vector. About 28
columns stay inactive at K' = 101. They are solved with the bottom rows and
the HDPC rows in a small core, and only the lost source symbols are formed:
the bottom rows are folded into the HDPC constants through a bus that
multiplies by alpha^k, and each lost symbol takes ten MACH. The next block's
symbols are taken during the tail once the core has full rank. The schedule
and its resources are given in Decode algorithm and cycle budget: whole-block
schedule (draft). The model ``model/schedule.py`` issues every block cycle by
cycle on the engine's memories and replays the issued program against the
symbol banks.

The figures are listed in the following table, in cycles per received
symbol at 10% loss, seed 1. The model rows come from
``python3 -m model.budget --seed 1 --blocks 50`` (echelon) and
``python3 -m model.schedule --seed 1 --blocks 50`` (whole block), both on
commit 1254052.

=====================================================  ========  ========  =============
Schedule                                               K' = 42   K' = 101  Engine (RTL)
=====================================================  ========  ========  =============
Echelon, exchange by weight, LANES = 32                29.71     29.58     46.2 workload
Whole block, as described, LANES = 32                  11.74     10.37     not built
Whole block, as described, LANES = 40                  11.70     9.99      not built
Whole block, next block only after the tail            13.74     12.37     not built
Whole block, every row built (first block of a K')     15.60     13.89     not built
Whole block, HDPC-row elimination by columns           12.81     11.43     not built
=====================================================  ========  ========  =============

The parts of one block at K' = 101 and LANES = 32 moved as follows (echelon
from 10 blocks, whole block from 50):

==============================  =======  ====================================  =======
Echelon part                    Cycles   Whole-block part                      Cycles
==============================  =======  ====================================  =======
Forward reduction               1,342    Collect (hidden in the last tail)     0
Back-substitution               837      Peel                                  116
HDPC pass                       374      Pull                                  294
Dense solve                     318      Bottom rows                           246
Re-encode                       119      HDPC stream and core wait             21
                                         Output (fold 145, MACH 200)           370
Total                           2,990    Total                                 1,047
==============================  =======  ====================================  =======

The model reaches the specification's 12 at K' = 101 (10.37) and at
K' = 42 (11.74), so by the decision rule it was to go to RTL after review. Three
conditions carry that result. First, the next block must be taken during
the tail, which changes the engine's ports and the dispatcher's binding
rules. Without it every symbol costs its two beats on top of the tail, and
the figure is 12.37, where the collection's beats limit it. Second, the rows
of the previous block of the same K' must be kept in the A-words. A block
whose rows are all built, the first of each K', takes 13.89, limited by the
row builder's six Rand calls a row. Third, the engine grows by about 50,000
cells before placement (estimate from register widths), which may take the
routed partition past the specification's 136,000 cells. Doing the HDPC-row
elimination by columns saves about 12,500 cells and still meets the budget
at K' = 101 (11.43), but not at K' = 42 (12.81).

In the schedule as described, the largest parts are the pull and bottom rows
(5.3 cycles a symbol, both bank pairs about 88% busy) and the output (3.7,
the fold followed by 100 MACH on 32 lanes). At K' = 42 the fixed tail work
limits it: the Gauss-Jordan elimination of the ten HDPC rows (100 cycles) and
the output (167).

Every block of both runs decoded and matched the encoder. The new tests in
``tests/test_model.py`` decode blocks of K = 1 to 101 at 0 to 30% loss under
seven variants, a block whose core is short at K symbols, a block with too
many inactive columns for the vectors, and a block that never completes. One
test replays a schedule that lets a read issue in the cycle of the STORE it
depends on and requires wrong symbols. Run against a model whose replay
makes a STORE visible at once, that test failed, and run against a model
whose scheduler allows that early read, 16 of the 23 schedule tests failed.

Not checked: no RTL, testbench run or synthesis exists for this schedule.
The cell figures are estimates. The model counts two cycles for a received
symbol, but in the testbench's workload each symbol also holds the engine
for the latency of its counter update, and the first block of each engine
pays its whole collection. LANES = 40 helps only with a lane datapath that
streams, since a MAC takes two steps at 40 lanes in the engine as built. The
HDPC pass at half width, as built, was not counted and is estimated at 250
cycles a block more.

Review and revision
===================

A review of the draft found 14 faults (Fraser-RQD design review, rows T4 to
T17). The main ones were that the collection was hidden only in a model that
took the next block's symbols at the beats, not at the specification's rate
of one symbol of a flow per 12 cycles (T4), that a next block taken only at
full rank stops the in-order ingress at every block boundary (T5), and that
blocks whose rows must be built cost six cycles a row (T6). The figures of
the draft were therefore 10.37 and 11.74 for one block, but 14.39 to 15.10
engine cycles and 8.57 ingress cycles per symbol in the workload as counted
by the review.

The schedule was revised in the model (``schedule.revised``). The engine now
holds two blocks and is open for the next one from the K'-th row of the
current one. A third symbol bank pair (two 64x256 macros and a 128x64 vector
bank) gives the next block 64 slots that the current block never holds. The
next block's symbols are written as they arrive, 12 cycles apart, and each
symbol that arrives after the tail is counted at its beats or its row build
plus one cycle of counter update. The tables move into 128x64 macros, two
words a read, so a row is built in four cycles. The Gauss-Jordan elimination
and the fold take two steps a cycle. The peel pick is registered (a three
cycle turnaround and a two-cycle heaviest-row search), rows are numbered
apart from their ISI with a row-to-A-word table, the A-words keep the rows
of two K' in two halves, a table write cancels rows under construction, and
vector writes without a symbol operation are issued as operations of their
own. ``model/workload_budget.py`` runs the testbench's sustained scenario
through the engines in order, with the blocks' own symbols, slots, rows and
MT pairs as they fall, and computes the two sign-off figures as the
testbench does.

The figures before and after, by finding, are listed in the following table
(cycles per received symbol at 10% loss, LANES = 32, unless stated). The
before figures are the review's; the after figures come from
``python3 -m model.schedule --revised --blocks 50`` (one block, seed 1),
``python3 -m model.schedule --every-kprime --blocks 10``, the same command
with ``--revised --loss`` and ``--order`` (10 blocks, K' = 101), and
``python3 -m model.workload_budget`` (workload), on commit
13b1287.

=====  ==========================================  =============================  ==============================
Case   Figure                                      Before                         After
=====  ==========================================  =============================  ==============================
T4     K' = 101, next block at 12 cycles a symbol  11.92 to 12.71                 10.32 (hold 3, 19 symbols late)
T4     K' = 42, same                               13.37                          11.19
T5     workload ingress cycles per symbol          8.57 (bound at rank)           2.00
T5     workload engine cycles per symbol           14.39 to 15.10                 11.94
T6     rows built, K' = 101 / K' = 18              13.87 / 21.32                  10.70 / 14.31
T7     K' = 10 / 20 / 26 / 32 / 36                 21.25 / 15.48 / 13.95 / 13.25  17.99 / 13.38 / 12.48 / 12.20
                                                   / 12.43                        / 11.57
T7     K' = 101 random order / repairs first       11.47 / 14.49                  12.96 / 13.61
T8     K' = 42, slots of the next block            35 of 42 in pair 0             14, 14, 14 in pairs 0 to 2
T9     row numbers of LDPC rows                    meet ISI 111 to 127            127 down, apart from ISI
T10    next block of another K'                    overwrites A-words             other half, checked
T12    table write during a row build              row valid with mixed words     cancelled, checked
T13    partition cells / area (estimate)           147,500 / 64,100 um2           170,000 / 83,870 um2
T14    K' = 101, peel turnaround 3                 10.71                          10.32 (counted)
T16    K' = 101 at 30% loss                        TAIL before the check          12.77, BUSY until the check
T17    vector writes without a symbol operation    not counted                    14.2 a block, counted
=====  ==========================================  =============================  ==============================

T11 (the dispatcher and ports for two blocks) and T15 (the change of
structure against the requirements' reduce-as-it-arrives engine) change the
documents, not the figures. The draft of the schedule lists the sections of
the specification and of the ports document to change. T13 has no fix within
the goals: the estimate grew with the revision, the cell limit (136,000) is
missed by about 25%, and at 52% starting utilization the partition becomes
353.6 x 237.2 um against the goal of 47,600 um2, and the top die 0.574 mm2
against 0.3772.

In the workload the six engines take 11.83 to 12.03 cycles a symbol and
11.94 together, with no ingress wait. The margin is 0.06. The first block
of each engine (351 symbols with rows built, five cycles each) and the last
tail cannot be overlapped. The same run gives 12.61 with rows built in six
cycles or with one Gauss-Jordan row and one fold step a cycle, 11.43 with a
peel pick in one cycle, and 11.61 with a second copy of the tables. Four
256x256 symbol banks in two pairs instead of the third pair would keep 72
macros, but gave 12.35 and 2.09 (scratch run with ``slots=256,
pair_slots=128``), because the next block's writes then meet the tail's
accesses.

The revised schedule reaches 12 at K' = 101 and 10% loss in the model
(10.32 for one block, 11.94 in the workload), but only with a third symbol
bank pair: 90 SRAMs in the cluster against the requirements' 72, about
170,000 cells against the specification's limit of 136,000, and an outline
far over both die-area goals. With the requirements' 72 SRAMs the best
variant found gives 12.35 engine and 2.09 ingress cycles per symbol in the
workload. That misses 12 but cuts the model's figure (29.6) by more than a
third, so by the decision rule it would be built, as the third and last
attempt. It still needs about 170,000 cells, and it replaces the
requirements' engine that reduces each row as it arrives (T15). Neither the
cell limit nor the requirements may be eased here, so no RTL of either
variant was written. The goals bench_engine_cycles_per_symbol and
bench_ingress_cycles_per_symbol stay pending with the engine as built (49.45
and 30.29 in the staggered workload), limited by the online echelon
reducer's fill-in and by the in-order ingress stopping at every block
boundary while an engine runs its tail. Building either schedule needs the
specification's owner to settle the cell limit, the SRAM count, the
die-area goals and the engine's structure first.

Blocks of K' = 32 or less still miss 12 on their own (17.99 at K' = 10), and
from 20% loss, or in random or repair-first order, the next block's symbols
wait for slots and stop the ingress (224 cycles in 10 blocks at 20%, 59,711
at 30%).

Every block of every run decoded and matched the encoder, and the 24 blocks
of the workload matched the scenario's expected symbols. The 15 tests added
to ``tests/test_model.py`` cover T4, T5, T7, T8, T9, T10, T12, T14, T16,
T17, the decision figure and the workload figures, and all 97 tests pass.
The test of the third pair fails without it (the ingress waits), the test
of the A-word halves raises
on the draft's single-half rule, the workload test with rows built in six
cycles gives more than 12, and the check that no pair takes two accesses in
one cycle found 7 such cycles in a block scheduled with vector writes that
take no port.

Not checked: no RTL, testbench run or synthesis exists for the revised
schedule. The cell, area and path figures are estimates. The model does not
count the A-word port taken by the next block's queued counter updates and
row writes, or by the lost rows' reads.
