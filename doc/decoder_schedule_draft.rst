Decode algorithm and cycle budget: whole-block schedule (draft)
===============================================================

This draft replaces sections 2 to 8 of Decode algorithm and cycle budget and the parts of the
specification, sections 3.2 and 3.3, that depend on them. Section 1 (block parameters) is unchanged.
The engine no longer reduces rows as they arrive. It keeps every row of the block, and once K' rows are
in it chooses an elimination order with the whole block in view. This is the inactivation decoding of
RFC 6330 Section 5.4.2: most columns are solved by a triangular set of binary rows, a few columns stay
inactive and are solved in a small dense system with the HDPC rows, and only the lost source symbols
are computed. The reference model is ``model/schedule.py``. It builds the operation program of every
block, issues it cycle by cycle on the engine's memories and units, replays the issued program against
the symbol banks, and checks the recovered symbols against the encoder.

1 Schedule
----------

1.1 Collect
~~~~~~~~~~~

Each received symbol is written to a free slot in the bank pair that has more free slots, so that the
later phases can read both pairs in one cycle. Its LT row is kept in the A-word at address ISI (for
ISI below 128) and is built only when the A-word holds no row of the same K'. A row with an ISI of 128
or more is built into the A-word of a source symbol that the block did not receive, which then loses
its kept row. Kept rows stay valid from block to block until K' changes, a table word is written, or
the core is reset. The S LDPC rows are produced by the row builder's LDPC generator and are never
stored. Padding rows (ISI K to K' - 1) are kept like the others.

For every row the reducer updates two counters of each LT column that the row covers: the number of
rows that hold the column (six bits) and the XOR of their row numbers (seven bits). Each cycle takes
one received or padding row and one LDPC row, so the LDPC rows cost no cycle when the block has at least
S received or padding rows. Columns W to L - 1 (the P PI columns) get no counters. They are inactive
from the start, as in the first phase of RFC 6330 Section 5.4.2.2.

The tail starts when K' rows other than LDPC rows are in. HDPC rows never enter the counters.

1.2 Peel
~~~~~~~~

The peel removes rows one at a time. A column whose count is 1 is a singleton, and the row that holds
it is the XOR value of the column. That row is taken to solve the column, and the counts and XOR values
of its other columns are updated. When no singleton is left, the heaviest remaining row (most LT
columns) is set aside as a bottom row. The columns that no taken row solves are the inactive columns,
u of them, and every set-aside row is a bottom row.

RFC 6330 Section 5.4.2.2 chooses a row with the fewest ones instead, which needs the rows of each
column. The column counters above fit in flip-flops and need no column lists. On the blocks of section
4, a rule that takes the row with the fewest ones leaves 28.8 inactive columns at K' = 101 and 18.7 at
K' = 42, against 28.1 and 19.3 for the column peel.

A row read from its A-word in cycle t updates the counters at the end of t + 1, so a singleton that it
creates can be taken from t + 2. Up to two singletons are taken in one cycle when their rows lie in
different A-word banks (row number bit 0). A row in flight is never taken again, because a singleton
whose XOR value names a row in flight is skipped.

1.3 Pull
~~~~~~~~

The taken rows are solved in the reverse order of the peel, so every other column of a row is either
solved before it or inactive. The pulled symbol of the row's column c is

    Y[c] = D + sum of Y[c'] over the solved columns c' of the row,

where D is the received symbol (zero for a padding or LDPC row), and its inactive vector is the XOR of
the vectors of those columns and of the unit vectors of the row's inactive columns. The true
intermediate symbol is C[c] = Y[c] + sum of C[i] over the set bits i of the vector. The pull is one
chain of symbol operations a row: LOAD of the row's own slot (or of the first Y for a row without a
symbol), XOR of each Y, and STORE into the row's slot, so the pulled symbol replaces the received one.
A row with a received symbol and no solved column needs no operation. There is no back-substitution,
because each pulled symbol keeps its inactive part as a 32-bit vector instead of symbol operations.

The vector of the symbol in slot s is held in the B-word at address s[5:0] of P1 (s[6] = 0) or P3
(s[6] = 1). Each symbol read is paired with a read of its vector in the same cycle and each STORE with a
vector write, so the vectors never compete with the symbols for a port.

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
same cycle. This gives the H HDPC rows over the inactive columns, u bytes each. The MT pairs (h1, h2)
are kept in flip-flops for the current K'. The first block of a K' makes them with two Rand calls a
column, which the walk then waits for.

1.6 Core
~~~~~~~~

The core is the u x u system of the bottom rows (binary) and the HDPC rows (GF(256)) over the inactive
columns. The tail sequencer solves it in three steps.

1. Binary elimination of the bottom rows, one pivot a cycle, with all bottom rows in flip-flops. It
   gives, for each pivot column p, C[p] as the XOR of a set T[p] of bottom right-hand sides and of
   a binary combination G[p] of the columns left free, F = u - (number of pivots), which is 10
   when the bottom rows are independent.
2. Elimination of the pivot columns from the HDPC rows, one pivot a cycle for all ten rows. It gives
   A = (the HDPC rows over F) + (their pivot part) x G and Q = (their pivot part) x T, a weight of each
   bottom right-hand side in each HDPC row.
3. Gauss-Jordan elimination of A with the identity beside it, one row operation a cycle, in the
   coefficient-row registers, whose pivot part is free after step 2. It gives M with
   C[F] = M (hd + Q R). If A is short of rank, the engine returns to COLLECT.

1.7 Fold and output
~~~~~~~~~~~~~~~~~~~

The fold adds Q R into hd. The fold register holds one bottom right-hand side, and the fold bus carries
it times alpha^k for k = 0 to 7, one k a cycle, into the hd rows whose weight has bit k set. A bottom
row takes eight cycles and one bank read.

Each lost source symbol is the pulled part of its LT row (the XOR of its solved columns' Y) plus the
inactive part. The pulled part and the bottom-row part (the XOR of the R[b] that its vector selects
through T) are accumulated as soon as those symbols exist and stored in a free slot. When M is known,
the symbol is loaded again, takes one MACH for each hd row with a non-zero weight, and is sent with
EMIT, in increasing ESI order. The weights are the free part of its vector, with each pivot column
replaced by its G, times M. When more source symbols are lost
than columns are free, C[F] is computed instead (one MACH chain and STORE for each free column) and each
lost symbol adds the C[f] it needs with XOR.

1.8 Next block
~~~~~~~~~~~~~~

Once the core has full rank, the engine takes the symbols of the next block while it finishes the
current one. A slot is given to a next-block symbol when the current block has issued its last read of
that slot: slots that no output reads are released together at the end of the HDPC stream, and the
others as their last read issues. The next block's counters start after the current peel, and its kept
rows need no A-word write. Next-block writes take a symbol bank pair only in a cycle that the current
block leaves free.

1.9 More symbols
~~~~~~~~~~~~~~~~

A core that is short of rank returns the engine to COLLECT. The next received row is reduced against
the pulled symbols like a bottom row, joins the core, and the three core steps run again. Pulled
symbols, vectors and hd stay valid. A peel that leaves more than 32 inactive columns is not used: the
engine returns to COLLECT, and the next received row starts the peel again. In 1,000 blocks at K' = 101
(5, 10 and 20% loss) u was at most 31, with a mean of 28.0.

2 Operations and costs
----------------------

The work of the schedule is listed in the following table. A bank pair takes one access a cycle, a read
or a write. At most two operations issue in a cycle, and each reads the pair of its slot in the issue
cycle. A STORE writes its pair in the next cycle, so a read of the stored slot issues two cycles after
the STORE at the earliest.

.. list-table::
   :header-rows: 1

   * - Work
     - Unit
     - Cycles
   * - Symbol received as two beats, kept row
     - input buffer, reducer
     - 2
   * - Symbol received, row built (six Rand calls)
     - row builder
     - 6
   * - Peel step
     - reducer, A-word banks
     - 1, two rows a cycle from different banks
   * - LOAD, ZERO, XOR, STORE, EMIT
     - symbol unit
     - 1, two a cycle on different pairs, up to two reads into one accumulator
   * - HSTEP, HSTEPZ, HLAST, HADD, with the coefficient walk
     - HDPC unit, tail sequencer
     - 1 a column, H cycles more for the last column
   * - Fold step (one bit k of one bottom row)
     - fold bus
     - 1
   * - MACH
     - symbol unit, lanes
     - 64 / ``LANES``
   * - Binary pivot, HDPC-row pivot, Gauss-Jordan row operation, lost-symbol weights
     - tail sequencer
     - 1 each

Within one row the XORs may issue in any order among the next four, which lets a row use whichever
pair is free.

3 Resources
-----------

3.1 Memories
~~~~~~~~~~~~

The engine keeps its 12 single-port macros. Their use is listed in the following table.

.. list-table::
   :header-rows: 1

   * - Macros
     - Contents
     - Accesses in a cycle
   * - P0, P2
     - A-words by row number: the 128-bit LT row (kept for ISI below 128), row r in bank r[0] at address
       r[6:1]
     - one each: a counter update (collect), a peel read, a row read for the pull
   * - P1, P3
     - B-words: the inactive vector (32 bits) of the symbol in slot s, at address s[5:0] of the bank of
       pair s[6]
     - one each, paired with the symbol access of the same pair
   * - S0 to S3
     - slots as today, slot s in pair s[6]
     - one for each pair: a read at issue, a STORE in the next cycle, or an ingress write
   * - T0 to T3
     - V0 to V3
     - one Rand call, only for rows that are not kept and for lost rows of a cold block

3.2 Flip-flops and logic
~~~~~~~~~~~~~~~~~~~~~~~~

The registers that the schedule adds are listed in the following table. The figures are estimates from
the register widths, not from synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - Flip-flops
     - Other cells
   * - HDPC accumulators at full width (y and ten hd rows, 512 bits each, today 256)
     - +2,816
     - +6,000
   * - Fold register and fold bus (times alpha^k, k from 0 to 7, and the hd input select)
     - +512
     - +3,500
   * - Column counters and XOR values, 113 columns, less the pivot weights
     - +830
     - +9,000 with the singleton search and the heaviest-row search
   * - Row weights for the heaviest-row search, 128 x 6 bits
     - +770
     -
   * - Row-to-slot and column-to-slot tables, 128 x 7 bits each
     - +1,790
     -
   * - MT pairs of the current K', 118 x 8 bits
     - +950
     -
   * - Bottom rows in the core, 32 rows of 32 coefficient and 32 combination bits
     - +2,050
     - +4,000
   * - Q beside the HDPC coefficient rows, 10 x 32 bytes (the coefficient rows themselves exist today)
     - +2,560
     - +12,000 for the ten-row elimination and the two-row walk
   * - Second issue slot, second read bus into the four accumulators, queue of 16 entries
     - +400
     - +5,000
   * - Next-block tag and received map
     - +300
     - +1,000
   * - Exchange logic and back-substitution addressing, removed
     -
     - -3,000
   * - Total
     - about +12,900
     - about +37,500

The engine grows by about 50,000 cells before placement. The routed partition holds 84,800 cells
today, against an estimate of 44,600 before synthesis, so the routed growth may reach 1.5 to 1.9 times
the estimate and exceed the specification's limit of 136,000 cells. The elimination of step 2 of
section 1.6 can instead take one column of A or of Q a cycle from a column multiplexer over the
coefficient rows. That saves about 12,500 cells and costs 1.1 cycles a symbol at K' = 101 (section 4).

4 Cycle budget
--------------

The figures of this section come from ``python3 -m model.schedule --seed 1 --blocks 50`` on commit
1254052, at 10% loss, with K = K', the received source symbols first in ESI order and then
repair symbols in ESI order until the block completes, and with the rows of the previous block of the
same K' kept. Each block is counted in the steady state, with its own symbols taken during the
previous block's tail and the next block's symbols taken during its own. The busy cycles of a block are
the cycles in which any unit works for it, and a cycle shared by two parts is counted once, for the
older operation. In all 100 blocks the core had full rank at K' received symbols, no block needed a
second tail attempt, and every recovered symbol equalled the encoder's.

The counts of one block at K' = 101 were: 99.9 peel steps and 18.1 set-aside rows, 28.1 inactive
columns, 320.5 XORs in the pull and 309.3 in the bottom rows, 145.0 fold steps, 99.7 MACH, and 128
slots at the peak.

The busy cycles of each part are given in the following table, per block, at LANES = 32.

.. list-table::
   :header-rows: 1

   * - Part
     - K' = 42
     - K' = 101
   * - Collect (next block's symbols not taken during the tail)
     - 0.0
     - 0.0
   * - Peel
     - 56.7
     - 116.1
   * - Pull
     - 113.9
     - 293.8
   * - Bottom rows
     - 119.1
     - 246.1
   * - HDPC stream
     - 0.1
     - 11.8
   * - Core (waiting for the tail sequencer)
     - 36.2
     - 9.6
   * - Output (fold, MACH, EMIT)
     - 166.9
     - 369.7
   * - Total
     - 493.0
     - 1047.0
   * - Budget, 12 cycles a symbol
     - 504
     - 1212

The cycles per received symbol are compared with the budget in the following table. The rows below
the first change one thing each, on the same blocks.

.. list-table::
   :header-rows: 1

   * - Schedule
     - K' = 42, LANES = 32
     - K' = 42, LANES = 40
     - K' = 101, LANES = 32
     - K' = 101, LANES = 40
   * - As described (next block taken in the tail, rows kept)
     - 11.74
     - 11.70
     - 10.37
     - 9.99
   * - Next block taken only after the tail
     - 13.74
     - 13.38
     - 12.37
     - 11.97
   * - Every row built (first block of a K')
     - 15.60
     - 15.60
     - 13.89
     - 13.89
   * - Every row built, next block after the tail
     - 17.74
     - 17.38
     - 16.37
     - 15.97
   * - HDPC-row elimination by columns
     - 12.81
     - 12.77
     - 11.43
     - 11.04
   * - Free-column symbols C[F] for every block
     - 14.62
     - 13.69
     - 10.86
     - 10.53
   * - Two fold steps and two Gauss-Jordan row operations a cycle
     - 10.55
     - 10.51
     - 9.66
     - 9.57

The schedule meets the budget at K' = 42 and 101 at 32 lanes, with the next block taken during the
tail and the rows kept. Taking the next block only after the tail adds the two beats of every symbol,
2.0 cycles a symbol, and misses the budget. A block whose rows must all be built misses it too, by
1.9 cycles a symbol at K' = 101, because the row builder needs six cycles a row. LANES affects only
the MACH, so 40 lanes save 0.4 cycles a symbol at K' = 101. The 10-block figures of the same command
are 10.32 and 11.71 at 32 lanes.

The largest parts at K' = 101 are the pull and bottom rows (5.3 cycles a symbol), in which the two bank
pairs carry 88% of the accesses they could, and the output (3.7 cycles a symbol), which is the fold
(145 cycles) followed by 100 MACH on the lanes (200 cycles). At K' = 42 the fixed work of the tail
dominates: the Gauss-Jordan elimination of A takes 100 cycles and the output 167.

5 Cases at the limits
---------------------

Slots. A block at K' = 101 holds 101 received symbols and the 17 symbols of its LDPC rows (pulled or
bottom), and its partial lost symbols take the remaining 10 slots, so all 128 slots are in use during
the output. Partial lost symbols and free-column symbols use a slot whose pulled symbol no output reads
when no slot is free. The
next block's symbols take slots only as the current block releases them. A block that needs more
symbols than the free slots allow stalls the ingress of that engine (``sw_ready`` low), as today. A
block that keeps short of rank after 128 - (K' + S) extra symbols cannot complete and is failed by the
dispatcher (idle time-out).

Memory ports. A symbol read and its vector read, or a STORE and its vector write, use the same address
in banks of the same pair side, so they never meet another access. A STORE has priority over a read of
its pair in its write cycle, and the read issues later. A next-block ingress write takes a pair only in
a cycle that the current block leaves free. The fold bus reads one bank a bottom row. The peel reads
up to two A-words a cycle, one in each even bank, and the pull reads one A-word a row beside it.

The tail against the next block. The next block is taken only after the core of the current block has
full rank, so a short core never meets two blocks in COLLECT. A next-block write waits for every
earlier read of its slot. The model replays the issued program with the next block's writes and checks
that every recovered symbol of the current block is still right. The next block's counters are cleared
at the end of the current peel, and the row-to-slot table is free once the current pull has issued.
Taking a next block in TAIL changes the engine's ports: ``din_ready`` must accept first beats in TAIL
once the core has full rank, and the dispatcher must bind a new block to such an engine (Fraser-RQD
ports and registers, sections 3.3 and 8.2).

Core reset in the middle of the tail. The reset clears the queue, the counters, the slot free list and
the state of both blocks, and the valid flags of the kept rows and MT pairs. The SRAMs keep their
contents, but no kept row is used again until it is written for a new block. The HDPC accumulators and
the fold register have no reset. HCLR clears the accumulators at the next tail, and the fold register
is loaded before its first use. A table write clears the same valid flags.

6 Differences from the engine as built
--------------------------------------

The schedule needs these changes of the engine:

* The tail sequencer's coefficient walk must update rows h1 and h2 in one cycle. Today it takes one
  row a cycle, 254 cycles at K' = 101.
* The HDPC symbol pass must run once at full width. Run twice at half width, as today, it adds about
  250 cycles a block at K' = 101 (estimated, not counted).
* The symbol unit must issue two operations a cycle, one on each pair.
* With 40 lanes a MAC still takes two steps in the engine, so the 40-lane figures hold only for a lane
  datapath that streams 64 bytes every 1.6 cycles.
* Each received symbol holds the engine for at least its two beats. In the workload of the
  testbench, where symbols reach an engine about 12 cycles apart, it also holds the engine for the
  latency of its counter update, which the model does not count, and the model assumes that the next
  block's symbols are there when its slots are released.
