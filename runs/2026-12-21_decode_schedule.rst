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
K' = 42 (11.74), so by the decision rule the schedule goes to RTL. Three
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
