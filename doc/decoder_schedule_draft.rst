Decode algorithm and cycle budget: whole-block schedule (draft)
===============================================================

Status: not adopted. The schedule meets the specification's 12 cycles per received symbol in the model
only with 90 SRAMs in the cluster and about 170,000 cells in the partition, against the requirements'
72 SRAMs and the specification's limit of 136,000 cells, and it replaces the requirements' engine that
reduces each row as it arrives. No RTL of it exists.

This draft replaces sections 2 to 8 of Decode algorithm and cycle budget, and section 4 lists the
sections of the Fraser-RQD specification and of Fraser-RQD ports and registers that change with it.
Section 1 of Decode algorithm and cycle budget (block parameters) is unchanged. The engine no longer
reduces rows as they arrive. It keeps every row of the block, and once K' rows are in it chooses an
elimination order with the whole block in view. This is the inactivation decoding of RFC 6330 Section
5.4.2: most columns are solved by a triangular set of binary rows, a few columns stay inactive and are
solved in a small dense system with the HDPC rows, and only the lost source symbols are computed.

An engine holds two blocks. The next block of a flow is bound to the engine from the K'-th row of the
block before it, and its symbols are written during that block's tail into a third symbol bank pair
and into the slots that the tail releases. The collection of a block is then hidden in the tail of
the block before it, except for the symbols that arrive after that tail has ended.

The reference model is ``model/schedule.py`` (one block, option set ``revised``) and
``model/workload_budget.py`` (the testbench's sustained workload, one engine after another). The model
builds the operation program of every block, issues it cycle by cycle on the engine's memories and
units, replays the issued program against the symbol banks with the next block's writes in it, and
checks every recovered symbol against the encoder or the testbench's expected symbols. The schedule
was revised after the design review of the first draft (Fraser-RQD design review, rows T4 to T17).

1 Schedule
----------

1.1 Collect
~~~~~~~~~~~

Each received symbol is written to a free slot of the bank pair that has the most free slots, so that
the later phases can read two pairs in one cycle. There are 192 slots in three pairs. One block holds
at most 128 of them, and the rest are for the next block.

Rows are numbered in arrival order. Received and padding rows count up from 0, and the S LDPC rows
count down from 127. A block has at most 128 - S received and padding rows, so the two never meet. The
row numbers are what the column counters hold, and a row-to-A-word table (128 entries of 8 bits, the
A-word half and address) finds each row.

The A-words hold LT rows in two halves of 128 bits. Each half holds the rows of one K' at address
ISI. A block uses the half that holds its K'. Otherwise it takes the half that no bound block uses,
the one used least recently, and its rows replace that half's. A row that is not in its half is built
by the row builder and written there, at address ISI when that address is free, else at the highest
address that neither bound block holds (rows of ISI 128 or more, and the collisions of section 6.4). The
S LDPC rows come from the LDPC generator and are never stored. Padding rows (ISI K to K' - 1) are kept
like the others.

The row builder reads the four tables from 128x64 macros, two neighbouring table words a read. The six
Rand calls of a tuple read six neighbouring words of each table, so a row takes four cycles. A kept
row takes one A-word read.

For every row the reducer updates two counters of each LT column that the row covers: the number of
rows that hold the column (six bits) and the XOR of their row numbers (seven bits). Each cycle takes
one received or padding row and one LDPC row. Columns W to L - 1 (the P PI columns) get no counters and
are inactive from the start. HDPC rows never enter the counters. A received symbol holds the engine for
its two beats, or for its row build, and then one cycle of counter update. That is three cycles for a
kept row and five for a built one.

1.2 Peel
~~~~~~~~

The peel starts at the K'-th row other than an LDPC row. The engine reports BUSY through the peel and
TAIL only once the peel leaves at most 32 inactive columns (section 1.9).

The peel removes rows one at a time. A column whose count is 1 is a singleton, and the row that holds
it is the XOR value of the column. That row is taken to solve the column, and the counts and XOR values
of its other columns are updated. When no singleton is left, the heaviest remaining row (most LT
columns) is set aside as a bottom row. The columns that no taken row solves are the inactive columns,
u of them, and every set-aside row is a bottom row.

The pick is registered before the A-word address. A row read from its A-word in cycle t updates the
counters at the end of t + 2, so a singleton that it creates can be taken from t + 3. Up to two
singletons are taken in one cycle when their rows lie in different A-word banks. A row in flight is
never taken again, because a singleton whose XOR value names a row in flight is skipped. The
heaviest-row search over 128 six-bit weights takes two cycles. Section 3.4 gives the path estimate.

1.3 Pull
~~~~~~~~

The taken rows are solved in the reverse order of the peel, so every other column of a row is either
solved before it or inactive. The pulled symbol of the row's column c is

    Y[c] = D + sum of Y[c'] over the solved columns c' of the row,

where D is the received symbol (zero for a padding or LDPC row), and its inactive vector is the XOR of
the vectors of those columns and of the unit vectors of the row's inactive columns. The true
intermediate symbol is C[c] = Y[c] + sum of C[i] over the set bits i of the vector. The pull is one
chain of symbol operations a row: LOAD of the row's own slot (or of the first Y for a row without a
symbol), XOR of each Y, and STORE into the row's slot.

The vector of the symbol in slot s is held in the B-word of its pair, at address s[5:0]. Each symbol
read is paired with a read of its vector, and each STORE with a vector write. A row with a received
symbol and no solved column needs no symbol operation, but its vector must still be written. That
write is issued as an operation of its own (VSTORE), which takes its pair for one cycle like a STORE,
14.2 of them a block at K' = 101.

1.4 Bottom rows
~~~~~~~~~~~~~~~

Each bottom row is reduced in the same way, in place or into a new slot for an LDPC row, to the
right-hand side R[b] = D + sum of Y[c'] with a binary coefficient vector over the inactive columns. A
bottom row enters the program directly after the pull of the last column it reads.

1.5 HDPC stream and coefficient walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The HDPC unit walks the columns j = 0 to K' + S - 1 in order, one a cycle, with HSTEP on Y[j] or
HSTEPZ for an inactive column, and HLAST for the last column. It computes the H constants hd[h] in
full-width (512-bit) accumulators. Beside each step the tail sequencer adds the vector of column j,
scaled by the running power of alpha, into the coefficient rows h1 and h2 of that column, both in the
same cycle. The MT pairs (h1, h2) of one K' are kept in flip-flops. For a new K' the row builder makes
them in the cycles that the collection leaves free (at most one row every 12 cycles at the
specification's rate), once the walk of the block before has passed, so the walk does not wait.

1.6 Core
~~~~~~~~

The core is the u x u system of the bottom rows (binary) and the HDPC rows (GF(256)) over the inactive
columns. The tail sequencer solves it in three steps.

1. Binary elimination of the bottom rows, one pivot a cycle, with all bottom rows in flip-flops. It
   gives, for each pivot column p, C[p] as the XOR of a set T[p] of bottom right-hand sides and of
   a binary combination G[p] of the columns left free, F = u - (number of pivots).
2. Elimination of the pivot columns from the HDPC rows, one pivot a cycle for all ten rows. It gives
   A = (the HDPC rows over F) + (their pivot part) x G and Q = (their pivot part) x T.
3. Gauss-Jordan elimination of A with the identity beside it, two row operations a cycle. It gives
   M with C[F] = M (hd + Q R). If A is short of rank, the block returns to COLLECT.

1.7 Fold and output
~~~~~~~~~~~~~~~~~~~

The fold adds Q R into hd. The fold register holds one bottom right-hand side, and two fold buses
carry it times alpha^k and alpha^(k+1), two values of k a cycle, into the hd rows whose weight has
that bit set. A bottom row takes four cycles and one bank read.

Each lost source symbol is the pulled part of its LT row plus the inactive part. The pulled part and
the bottom-row part are accumulated as soon as those symbols exist and stored in a free slot. When M is
known, the symbol is loaded again, takes one MACH for each hd row with a non-zero weight, and is sent
with EMIT, in increasing ESI order. When more source symbols are lost than columns are free, C[F] is
computed instead and each lost symbol adds the C[f] it needs with XOR. The LT row of a lost symbol is
read from its A-word when it is kept there, else the row builder makes it at the start of the tail,
sharing its cycles with the next block's rows.

1.8 Next block
~~~~~~~~~~~~~~

From the K'-th row of the current block the engine is open: the dispatcher may bind the next block of
any flow to it. Its symbols are written, as they arrive, first into slots that the current block
never holds (at least 64, the third pair's share), then into slots that the current block releases.
A slot that no output reads is released at the end of the HDPC stream, any other when its last read
issues. Each next-block symbol takes a free slot in the pair that has given the next block the fewest,
and a write whose pair is taken in its cycle moves to a free slot of an idle pair. A write never waits
for a read of the current block when it has a free slot, so the input buffer of two symbols absorbs
every wait at 10% loss. The next block's rows go into the A-word half that the current block does not
use, or into the shared half when both have the same K'. Its counters start after the current peel.
Symbols that arrive during the peel (at most 16 at K' = 101) are written to their slots at once, and
their ISI and slot are queued. Their rows are read or built, written and counted after the peel, so
the peel keeps both A-word banks to itself.

When the current block completes, the next block becomes the current one. If its K' rows are already
in, its peel starts in the next cycle.

1.9 More symbols
~~~~~~~~~~~~~~~~

A core that is short of rank returns the block to COLLECT. The next received row of that block is
reduced against the pulled symbols like a bottom row, joins the core, and the three core steps run
again. A peel that leaves more than 32 inactive columns is not used: the block returns to COLLECT, and
its next received row starts the peel again. The engine stays open during both, and it takes symbols
of either bound block by tag. In 1,000 blocks at K' = 101 (5, 10 and 20% loss) u was at most 31, but
at 30% loss a block can leave 33 (Fraser-RQD design review, row T16).

2 Operations and costs
----------------------

The work of the schedule is listed in the following table. A bank pair takes one access a cycle, a read
or a write. At most two operations issue in a cycle, and each reads the pair of its slot in the issue
cycle. A STORE or VSTORE writes its pair in the next cycle, so a read of the stored slot issues two
cycles after it at the earliest.

.. list-table::
   :header-rows: 1

   * - Work
     - Unit
     - Cycles
   * - Symbol received as two beats, kept row
     - input buffer, reducer
     - 3, the beats and the counter update
   * - Symbol received, row built (six Rand calls, two table words a read)
     - row builder
     - 5, the build and the counter update
   * - Peel step
     - reducer, A-word banks
     - 1, two rows a cycle from different banks, three cycles from a pick to its counters
   * - Heaviest-row search
     - reducer
     - 2
   * - LOAD, ZERO, XOR, STORE, VSTORE, EMIT
     - symbol unit
     - 1, two a cycle on different pairs, up to two reads into one accumulator
   * - Next-block symbol write
     - input buffer
     - 1, in a cycle that leaves its pair free
   * - HSTEP, HSTEPZ, HLAST, HADD, with the coefficient walk
     - HDPC unit, tail sequencer
     - 1 a column, H cycles more for the last column
   * - Fold step (two bits k of one bottom row)
     - fold buses
     - 1
   * - MACH
     - symbol unit, lanes
     - 64 / ``LANES``
   * - Binary pivot, HDPC-row pivot, lost-symbol weights
     - tail sequencer
     - 1 each
   * - Gauss-Jordan row operations
     - tail sequencer
     - 1 for two

3 Resources
-----------

3.1 Memories
~~~~~~~~~~~~

The engine has 15 single-port macros, three more than the engine as built. Their use is listed in
the following table.

.. list-table::
   :header-rows: 1

   * - Macros
     - Kit cell
     - Contents
     - Accesses in a cycle
   * - P0, P2
     - ``fakeram7_64x256``
     - A-words: two 128-bit halves, the LT row of ISI a of each half's K' at address a (bank a[0],
       word a[6:1])
     - one each: a counter update, a peel read, a row read for the pull, a row write
   * - P1, P3
     - ``fakeram7_64x256``
     - B-words: the inactive vector (32 bits) of the symbol in slot s of pair 0 or 1, at s[5:0]
     - one each, paired with the symbol access of the same pair
   * - S0 to S3
     - ``fakeram7_64x256``
     - symbol pairs 0 and 1: slots 0 to 127 as today
     - one for each pair: a read at issue, a STORE or VSTORE in the next cycle, or an ingress write
   * - S4, S5
     - ``fakeram7_64x256``
     - symbol pair 2: slots 128 to 191
     - as S0 to S3
   * - B2
     - ``fakeram7_128x64``
     - the vectors of pair 2, at s[5:0]
     - one, paired with the symbol access of pair 2
   * - T0 to T3
     - ``fakeram7_128x64``
     - V0 to V3, words 2i and 2i + 1 at address i, replacing the four ``fakeram7_256x32``
     - one read of two words; a control-port write uses the write mask of one word

The cluster then holds 90 macros instead of the 72 of the requirements. The IR-drop estimate adds two
64x256 macros (3 mW each) and one 128x64 macro (taken at 1.5 mW) to each engine, and the four table
macros keep 1.5 mW.

Four ``fakeram7_256x256`` banks in place of S0 to S3 would keep 12 macros an engine, with 256 slots in
two pairs and four vectors in each B-word (write mask). With two pairs the next block's writes meet
the tail's accesses more often, and the workload gives 12.35 engine and 2.09 ingress cycles per symbol
(scratch run of ``model.workload_budget.simulate`` with ``slots=256, pair_slots=128``), so the third
pair is kept.

3.2 Flip-flops and logic
~~~~~~~~~~~~~~~~~~~~~~~~

The registers and logic that the schedule adds to the engine as built are listed in the following
table. The figures are estimates from the register widths, not from synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - Flip-flops
     - Other cells
   * - HDPC accumulators at full width (y and ten hd rows, 512 bits each, today 256)
     - +2,816
     - +6,000
   * - Fold register and two fold buses (times alpha^k, two k a cycle, and the hd input select)
     - +512
     - +7,000
   * - Column counters and XOR values, 113 columns, less the pivot weights
     - +830
     - +9,000 with the singleton search and the heaviest-row search
   * - Row weights for the heaviest-row search, 128 x 6 bits
     - +770
     -
   * - Row-to-slot and column-to-slot tables, 128 x 8 bits each
     - +2,050
     -
   * - Row-to-A-word table, 128 x 8 bits, two read ports
     - +1,024
     - +2,000
   * - MT pairs of one K', 118 x 8 bits
     - +950
     -
   * - Bottom rows in the core, 32 rows of 32 coefficient and 32 combination bits
     - +2,050
     - +4,000
   * - Q beside the HDPC coefficient rows, 10 x 32 bytes
     - +2,560
     - +12,000 for the ten-row elimination and the two-row walk
   * - Second Gauss-Jordan row operation
     - +200
     - +5,000
   * - Second issue slot, second read bus into the four accumulators, queue of 16 entries
     - +400
     - +5,000
   * - Third symbol pair and its vector bank (read select, write data, free list of 192 slots)
     - +100
     - +2,500
   * - Second binding (tag, K, state, received map), queue of next-block row numbers
     - +550
     - +2,000
   * - Peel pick register and two-cycle heaviest-row search
     - +150
     - +500
   * - Row builder with two table words a read
     - +100
     - +1,500
   * - Exchange logic and back-substitution addressing, removed
     -
     - -3,000
   * - Total
     - about +15,100
     - about +53,500

3.3 Size and outline
~~~~~~~~~~~~~~~~~~~~

The size and outline of the partition are derived in the following table from the routed partition
of the sign-off record (68,213 cells synthesized, 84,800 routed, 12,432.5 um2 of standard cells) and
the additions above, scaled by the same routed-to-synthesized ratio and area per cell. The figures are
estimates and move with the first synthesis of the schedule.

============================================== ===================================
Item                                           Value
============================================== ===================================
Cells synthesized, 68,213 + 68,600             about 136,800
Cells routed, at 84,800 / 68,213               about 170,000 (limit 136,000)
Standard cells, at 12,432.5 um2 / 68,213       about 24,930 um2
Macros, 10 x 33.25 x 46.8 + 5 x 16.72 x 21.6   17,367 um2
Sum                                            about 42,300 um2
Core at 52% utilization                        about 81,340 um2
Core at 3:2                                    349.3 x 232.9 um
Partition outline, with a 2.16 um margin       353.6 x 237.2 um (83,870 um2, goal 47,600)
Top die, 3 x 353.6 + 43.2 by 2 x 237.2 + 45.9  1,104.0 x 520.3 um (0.574 mm2, goal 0.3772)
============================================== ===================================

The schedule therefore misses the partition's cell limit by about 25% and the area goals of both
levels by about 76% and 52%. The largest additions are the Q and core registers (about 20,600 cells
with their logic), the column counters with their searches (9,800), the HDPC accumulators at full
width (8,800) and the third symbol pair (3,470 um2 of macros). The HDPC-row elimination by columns
saves about 12,500 cells, but it costs 1.1 cycles a symbol at K' = 42 and 1.2 at K' = 101 (10 blocks,
seed 1) and takes the workload to 13.36, which the budget cannot spare.

3.4 Peel pick timing
~~~~~~~~~~~~~~~~~~~~

The peel's pick replaces the reduce step's search of the Fraser-RQD specification, section 6.3, as the
tightest path of the reducer. It is split over two cycles. In the first, the counters take the update
of the row read two cycles before, and a flag of count = 1 is registered for each column. In the
second, a find-first over the 113 flags (about 14 gate levels with the one-hot select), a 113:1 select
of the 7-bit XOR value (about 8 levels), the compare with the up to four rows in flight (about 4
levels) and the second pick in the other bank (in parallel) are registered as two row numbers. That is
about 26 gate levels, about 650 ps at the slow corner at 25 ps a level, against 1,184 ps after
uncertainty. The row-to-A-word lookup and the A-word address follow in the next cycle. The
heaviest-row search is a tree of seven levels of six-bit compares, two cycles with a register after
the fourth level. These are estimates from gate counts, not from synthesis, and the model counts the
turnaround of three cycles that they give.

4 Changes of the specification and of the ports
-----------------------------------------------

The two-block engine changes the documents as listed in the following table. Every change is needed
before the RTL is written, and the testbench must follow it.

.. list-table::
   :header-rows: 1

   * - Document, section
     - Change
   * - Fraser-RQD specification, 1.2
     - Replace "an engine reduces each row as it arrives, so a block completes a few symbols after its
       last symbol has arrived" by the whole-block schedule: rows are counted as they arrive and solved
       from the K'-th row, and a block at K' = 101 completes about 985 cycles (82 symbol periods of one
       flow) after its K'-th row, with the reason (section 5). This is a change of the architecture of
       the requirements and is reviewed as one.
   * - Fraser-RQD specification, 3.1
     - Units table: the row reducer keeps the column counters and the peel, the tail sequencer the
       core, fold and output, the symbol unit two issue slots and three pairs, the block control two
       bindings.
   * - Fraser-RQD specification, 3.2 and 3.3
     - The 15 macros of section 3.1 and the bank rules of sections 1 and 2 of this draft.
   * - Fraser-RQD specification, 3.4, 5.1, 5.2 and 7.3
     - Size, partition outline, top die and IR-drop budget of section 3.3 and 3.1.
   * - Fraser-RQD specification, 4.2
     - A symbol of a bound block waits for its engine's input, which drains unless the engine's 192
       slots are taken (section 6). A new block is bound to an open engine.
   * - Fraser-RQD specification, 6.3
     - The peel pick of section 3.4 replaces the reduce step's search.
   * - Fraser-RQD ports and registers, 3.3
     - Rule 2: an engine bound to (*f*, *b*), as its current or its next block, with that block in
       COLLECT or BUSY, takes the symbol. Rule 3: only a current block in TAIL drops its symbols as
       late. New rule between 5 and 6: a new block is bound to the open engine that holds the previous
       block of *f*, else to an IDLE engine, else to any open engine. An engine is open from the K'-th
       row of its current block until it has a next block. Rule 7 waits only for engines in TAIL that
       are not open, or that are being aborted. BUSY is counted per bound block.
   * - Fraser-RQD ports and registers, 3.4
     - At completion the next block becomes the current one, in COLLECT, BUSY or its tail. The record
       of the flow is set for the completed block only.
   * - Fraser-RQD ports and registers, 3.5
     - An abort names the block (``din_abort_next``). The idle time-out runs for each bound block. A
       block that returns to COLLECT after the 32-column check or a short core keeps its next block.
   * - Fraser-RQD ports and registers, 3.6
     - Back-pressure on the egress can hold the ingress through rule 2 as well as rule 7, because an
       engine that cannot send keeps its slots.
   * - Fraser-RQD ports and registers, 8.1
     - ``din_abort_next`` (in, 1: the pulse aborts the next block), ``din_open`` (out, 1),
       ``din_next_state`` (out, 2: IDLE, COLLECT, BUSY, and 2 for a next block whose K' rows are in).
       ``din_state`` is the current block's state.
   * - Fraser-RQD ports and registers, 8.2
     - TAIL starts after the peel's 32-column check, BUSY covers the peel. ``din_ready`` takes first
       beats of either bound tag while a slot is free. A symbol of neither tag is counted in DROP_TAG.
   * - Fraser-RQD ports and registers, 8.3
     - STATUS: bits 1:0 current state, bits 3:2 next state, bit 4 open, bits 13:8 inactive columns of
       the last peel (the pivot count goes), bits 22:16 K of the current block, bits 30:24 K of the
       next block.
   * - Fraser-RQD ports and registers, 9
     - New rows: a table write while a row is built (the generation bit of section 6.4 cancels it); a
       symbol of the next block while every slot is taken (it waits); a core reset with two blocks
       bound (both are lost, neither is counted); an abort of one bound block (the other goes on).

5 Cycle budget
--------------

5.1 One block
~~~~~~~~~~~~~

The figures of this section come from ``python3 -m model.schedule --revised --blocks 50`` at 10% loss
(seed 1, K = K', received source symbols first in ESI order, then repair symbols), with the rows of
the previous block of the same K' kept. The next block's symbols arrive 12 cycles apart, as at the
specification's rate, and those that arrive after the tail cost their hold of three cycles each. In
all 100 blocks the core had full rank at K' received symbols, the next block's writes never filled
the input buffer, and every recovered symbol equalled the encoder's.

The busy cycles of each part are given in the following table, per block, at LANES = 32.

.. list-table::
   :header-rows: 1

   * - Part
     - K' = 42
     - K' = 101
   * - Collect (next-block symbols after the tail, and counter waits)
     - 12.2
     - 57.5
   * - Peel
     - 90.7
     - 176.9
   * - Pull
     - 101.4
     - 271.0
   * - Bottom rows
     - 110.9
     - 214.7
   * - HDPC stream
     - 0.1
     - 22.7
   * - Core (waiting for the tail sequencer)
     - 21.8
     - 2.8
   * - Output (fold, MACH, EMIT)
     - 132.6
     - 297.1
   * - Total
     - 469.8
     - 1042.6
   * - Tail from the K'-th row
     - 457.6
     - 985.1

The cycles per received symbol are compared in the following table. The rows below the first change
one thing each, on the same blocks.

.. list-table::
   :header-rows: 1

   * - Schedule
     - K' = 42, LANES = 32
     - K' = 42, LANES = 40
     - K' = 101, LANES = 32
     - K' = 101, LANES = 40
   * - As described
     - 11.19
     - 10.92
     - 10.32
     - 10.03
   * - Rows built (new K', four cycles a row)
     - 11.37
     - 11.15
     - 10.70
     - 10.46
   * - Rows built in six cycles (tables as built)
     - 11.54
     - 11.38
     - 11.06
     - 10.89
   * - One Gauss-Jordan row and one fold step a cycle
     - 12.10
     - 11.80
     - 10.85
     - 10.55
   * - Peel pick in one cycle
     - 10.67
     - 10.40
     - 9.91
     - 9.62

5.2 Every K'
~~~~~~~~~~~~

The cycles per received symbol at every K' are listed in the following table, from
``python3 -m model.schedule --every-kprime --blocks 10`` (10% loss, seed 1, LANES = 32). The last
column is the worst of the ten blocks with kept rows.

======  =======  ========  ===============  ======
K'      Kept     Built     Tail (cycles)    Worst
======  =======  ========  ===============  ======
10      17.99    17.99     179.9            18.70
12      15.64    15.64     187.7            16.08
18      14.31    14.31     257.6            14.67
20      13.38    13.38     267.5            13.75
26      12.48    12.48     324.6            12.92
30      11.32    11.46     332.3            11.70
32      12.20    12.20     390.5            12.44
36      11.57    11.68     409.8            11.75
42      11.24    11.41     460.6            11.52
46      10.65    10.95     468.5            11.00
48      10.82    11.07     498.9            10.92
49      10.67    10.97     499.8            10.82
55      11.04    11.26     589.7            11.33
60      10.74    11.01     618.0            11.05
62      10.80    11.06     643.5            10.98
69      10.80    11.08     717.0            10.93
75      10.63    10.92     760.9            10.80
84      10.20    10.60     804.7            10.31
88      10.89    11.13     924.3            11.08
91      10.59    10.91     920.6            10.82
95      10.13    10.54     902.6            10.35
97      10.85    11.14     988.7            12.78
101     10.34    10.71     987.3            10.50
======  =======  ========  ===============  ======

A block of K' = 32 or less misses 12 cycles a symbol. Its tail has a fixed part (the Gauss-Jordan
elimination of ten rows, about 50 cycles at two rows a cycle, the HDPC walk and the last column's H
cycles, and the fold) that its few symbols cannot carry. At K' = 18 about 258 cycles of tail serve 18
symbols. The specification's figure is the sustained workload's, in which such blocks are a small
share (section 5.4).

5.3 Loss and arrival order
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures at K' = 101 for other losses and orders are listed in the following table (10 blocks,
seed 1, LANES = 32, ``--loss`` and ``--order``). Ingress waits are the cycles in which the next block's
symbols found the input buffer full.

=====================  ========  ==============  ===============
Case                   Cycles    Tail (cycles)   Ingress waits
=====================  ========  ==============  ===============
5% loss                9.72      904.9           0
10% loss               10.34     987.3           0
15% loss               10.74     1,041.2         0
20% loss               11.15     1,095.7         224
30% loss               12.77     1,211.5         59,711
Random order, 10%      12.96     1,213.9         71,884
Repairs first, 10%     13.61     1,282.1         96,178
=====================  ========  ==============  ===============

In random order or with the repair symbols first, a block completes before all its received sources
are in, so 31.5 or 40 sources are lost instead of 10. From 20% loss the current block holds its 128
slots until late in the output, the next block's 64 buffer slots run out, and its symbols wait. The
ingress then stops for every flow (section 6.2).

5.4 Sustained workload
~~~~~~~~~~~~~~~~~~~~~~

``python3 -m model.workload_budget`` runs the testbench's sustained scenario (Testbench cases, section
6) as the testbench sends it: six flows, four blocks each (K = 101 - 17 *f*, 101, 101, 16 + 17 *f*),
one symbol of each flow in turn, a symbol every two cycles, 1,914 symbols. The dispatcher binds a
flow's next block to the engine of its previous block from that block's K'-th row, so flow *f* stays
on engine *f*. Each engine decodes its blocks one after another in the slots that the block before
gave them, with the A-word halves, the MT pairs and the row builds as they fall. All 24 blocks
complete, and every recovered symbol equals the scenario's expected symbol. An engine's busy cycles are
the union of its symbols' holds and its tails, as BUSY_CYCLES counts them. The two sign-off figures are
computed as the testbench computes them.

The figures of each engine are listed in the following table.

======  =======  ======  =====================  =====================================
Engine  Symbols  Busy    Cycles a symbol        Blocks (K', rows built)
======  =======  ======  =====================  =====================================
0       319      3,837   12.03                  101 (101), 101 (9), 101 (1), 18 (16)
1       319      3,792   11.89                  84 (84), 101 (101), 101 (10), 36 (33)
2       319      3,820   11.97                  69 (67), 101 (101), 101 (7), 55 (50)
3       319      3,813   11.95                  55 (50), 101 (101), 101 (9), 69 (67)
4       319      3,773   11.83                  36 (33), 101 (101), 101 (10), 84 (84)
5       319      3,811   11.95                  18 (16), 101 (101), 101 (8), 101 (1)
======  =======  ======  =====================  =====================================

The two figures, and the same run with one thing changed, are listed in the following table.

===============================================  ========================  =========================
Schedule                                         engine_cycles_per_symbol  ingress_cycles_per_symbol
===============================================  ========================  =========================
As described                                     11.94                     2.00
Rows built in six cycles (tables as built)       12.61                     2.00
One Gauss-Jordan row and one fold step a cycle   12.61                     2.00
Peel pick in one cycle                           11.43                     2.00
Rows built in three cycles (second table copy)   11.61                     2.00
LANES = 40, lanes that stream                    11.62                     2.00
===============================================  ========================  =========================

The schedule meets both goals in the model, with 0.06 cycles a symbol to spare. The first block of
every engine is collected with no tail to hide it (351 symbols at five cycles), and the last block's
tail is not overlapped. Sixteen of the 24 blocks build most of their rows, and each built row costs
two cycles more than a kept one. The largest part is the tail of the K' = 101 blocks, 959 to 995
cycles each.

6 Cases at the limits
---------------------

6.1 Slots
~~~~~~~~~

A block at K' = 101 holds 101 received symbols and the 17 symbols of its LDPC rows (pulled or bottom),
and its partial lost symbols take the remaining 10 slots, so it holds 128 slots during the output.
Partial lost symbols and free-column symbols use a slot whose pulled symbol no output reads once the
block holds 128. The other 64 slots, and those that the current block releases, take the next block.
A block that keeps short of rank after 128 - (K' + S) extra symbols cannot complete and is failed by
the dispatcher (idle time-out).

6.2 Ingress waits
~~~~~~~~~~~~~~~~~

A next-block symbol that finds no free slot waits in the engine's input buffer, and the third such
symbol holds ``din_ready`` at 0, which stops the in-order ingress. At 10% loss in source order the
latest write came 24 cycles after its arrival, within the buffer. From 20% loss, and in other
orders, the waits of section 5.3 occur. They end when the current block's output releases its slots.

6.3 Memory ports
~~~~~~~~~~~~~~~~

A symbol read and its vector read, or a STORE or VSTORE and its vector write, use the same address in
banks of the same pair, so they never meet another access. A STORE has priority over a read of its
pair in its write cycle, and the read issues later. A next-block write takes a pair only in a cycle
that the current block leaves free. The model checks that no pair takes two accesses in one cycle. The
fold reads one bank a bottom row. The peel reads up to two A-words a cycle, one in each even bank, and
the pull reads one A-word a row beside it. The A-word reads of the next block's queued counter updates
and its row writes are not modelled as port users (section 8).

6.4 A-words and tables
~~~~~~~~~~~~~~~~~~~~~~

A next block of another K' writes only the half that the current block does not use, so no A-word
that the current block still reads is overwritten. The model raises an error if one is, and does so
for the draft's single-half rule. A row of ISI 128 or more, or any row of a block whose ISI address
the other bound block holds, takes the highest free address, and a later symbol whose address is
taken has its row built into another. In the model's test block with repair symbols first at
K' = 101 and 30% loss, 13 of 101 rows moved.

A table write clears the valid flags of both halves and of the MT pairs, and sets a generation bit.
A row or an MT pair under construction carries the generation at which it started and is not marked
valid if the generation has changed, so no row mixes old and new table words and stays valid for a
later block.

6.5 Core reset
~~~~~~~~~~~~~~

The reset clears the queue, the counters, the slot free list, both bindings and the valid flags of
the A-words and MT pairs. The SRAMs keep their contents, but no kept row is used again until it is
written for a new block. The HDPC accumulators and the fold register have no reset. HCLR clears the
accumulators at the next tail, and the fold register is loaded before its first use.

7 Work in the RTL
-----------------

The RTL work that the schedule needs is listed in the following table, with rough sizes in lines of
SystemVerilog (the engine as built has about 6,500 lines).

.. list-table::
   :header-rows: 1

   * - Module
     - Work
     - Size
   * - ``rqd_row_reducer``
     - rewritten: counter updates of two rows a cycle, queue of next-block rows, peel control,
       row-to-A-word table, A-word halves
     - 700
   * - ``rqd_column_counters``, ``rqd_peel_pick`` (new, replacing ``rqd_lead_search`` and
       ``rqd_row_weight``)
     - 113 counters and XOR values, registered singleton flags, two picks a cycle, two-cycle
       heaviest-row search
     - 450
   * - ``rqd_row_builder``, ``rqd_rand``, ``rqd_tuple``
     - two table words a read, four-cycle tuple, MT pairs in free cycles, generation bit, queued
       builds after the peel
     - 350 changed
   * - ``rqd_tail_sequencer``
     - rewritten: pull and bottom-row programs with VSTORE, coefficient walk of two rows a cycle, core
       steps 1 to 3 with two Gauss-Jordan row operations, fold control, lost-symbol weights; split into
       ``rqd_pull_program``, ``rqd_core_solver`` and ``rqd_fold``
     - 2,000
   * - ``rqd_symbol_unit``, ``rqd_symbol_banks``, ``rqd_op_queue``, ``rqd_hdpc_accumulators``
     - two issue slots, three pairs, full-width HDPC pass, two fold buses, next-block writes with the
       pair choice
     - 600 changed
   * - ``rqd_slot_manager``, ``rqd_input_buffer``, ``rqd_block_control``
     - 192 slots with the block limit of 128, two bindings, open state, tags, aborts of either block
     - 450 changed
   * - ``rqd_engine``, ``rqd_ctl_port``, ``rqd_sram_128x64`` (new)
     - three macros more, the 128x64 wrapper, the ports and STATUS of section 4
     - 200 changed
   * - ``rqd_dispatcher``, ``rqd_dispatch_row``, ``fraser_rqd``, ``rqd_regs``
     - rules of section 4, two bindings an engine, per-block time-out, ENGINE_STATUS fields
     - 350 changed
   * - Testbench and cases
     - runs of the two-block engine: bind in a tail, abort of one binding, table write during a
       build, block of 33 inactive columns, random order, workload at 20% loss
     - 700

8 Not modelled
--------------

The model does not count the A-word port of the next block's queued counter updates and row writes,
the A-word reads of lost rows, or the pipeline of the input buffer beyond its hold of three or five
cycles. At K' = 101 these, with the pull's and bottom rows' row reads, are about 200 accesses in the
486 cycles of the pull and bottom rows, about 20% of the two A-word banks, and the tail sequencer can
read a row ahead of its chain, so they are expected to cost little. The figures of sections 3.3 and 3.4 are estimates without synthesis. The workload figure
leaves 0.06 cycles a symbol, so any of these can take it past 12. A peel pick in one cycle, a second
copy of the tables or 40 streaming lanes would each give back 0.3 to 0.5 (section 5.4).
