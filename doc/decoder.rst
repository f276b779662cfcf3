Decode algorithm and cycle budget
=================================

This section states the decode algorithm of the engine and derives its cycle budget from the reference
model. The model in ``model/`` implements exactly this algorithm, counts every reduce step and symbol
operation, and asserts for every block that the recovered source symbols equal the encoder's.

1 Block parameters
------------------

An engine decodes one source block of K symbols of 64 bytes, 1 <= K <= 101. K' is the smallest entry of
RFC 6330 Section 5.6, Table 2 with K' >= K, and J(K'), S, H and W are taken from the same row. The engine
derives L = K' + S + H, P = L - W, P1 as the smallest prime >= P, and the internal symbol ID
ISI = ESI for ESI < K and ISI = ESI + (K' - K) otherwise. ISIs K to K' - 1 are padding symbols, known to be
zero. The parameters of the block sizes used in this section are listed in the following table.

.. list-table::
   :header-rows: 1

   * - K'
     - S
     - H
     - W
     - L
     - P
     - P1
   * - 10
     - 7
     - 10
     - 17
     - 27
     - 10
     - 11
   * - 20
     - 11
     - 10
     - 31
     - 41
     - 10
     - 11
   * - 42
     - 11
     - 10
     - 53
     - 63
     - 10
     - 11
   * - 69
     - 13
     - 10
     - 79
     - 92
     - 13
     - 13
   * - 101
     - 17
     - 10
     - 113
     - 128
     - 15
     - 17

The tuple of an ISI and its LT row follow RFC 6330 Sections 5.3.5.4 and 5.3.5.3, with the degree table of
Section 5.3.5.2. Rand() reads four tables of 256 32-bit words (V0 to V3) that are loaded over the control
port. These are the project's own tables, not those of RFC 6330. They are generated from a splitmix64 stream
with seed 1 (``model/rfc6330.py``), and for every one of the 23 K' values up to 101 the constraint matrix
(K' LT rows, S LDPC rows and H HDPC rows over L columns, in GF(256) with polynomial 0x11D) is invertible,
which ``tests/test_model.py`` checks. The LDPC and HDPC rows follow RFC 6330 Section 5.3.3.3.

2 Rows and columns
------------------

Columns 0 to W - 1 are the LT columns and W to L - 1 the PI columns. Every LDPC row and every LT row is a
binary row over all L columns (128 bits, bit c for column c). The H HDPC rows are dense in GF(256) and are
never reduced as rows; they enter only in the tail (section 4).

Each received symbol is written to a free slot on arrival and its LT row follows, in arrival order. At
block start one row for each padding ISI enters, with a zero symbol. The S LDPC rows, also with a zero
symbol, enter once, directly after the row that brings the number of pivots to K'. An LDPC row has about
20 ones at K' = 101 and an LT row about 7, so an LDPC row causes less fill-in when it meets a nearly complete
echelon than when every received row has to pass it. The tail needs K' + S pivots, which the received and
padding rows reach only together with the LDPC rows, so the late entry never delays the tail. A row with a
zero symbol gets a newly allocated slot when it enters the reducer.

3 Online reduction
------------------

The reducer keeps one pivot row for each column that has one, and for each pivot a weight, the number of
ones in its row saturated at 31 (five bits). The leading column of a row is its lowest set bit. A reduce
step takes the row's leading column c and has three outcomes.

* Column c has no pivot. The row becomes the pivot of column c with its own weight, and the pivot count
  is incremented.
* Column c has a pivot whose weight is not above the row's weight (saturated the same way). The pivot row
  is added to the row (XOR of the bits, and of the pivot's symbol into the row's accumulator).
* Column c has a pivot whose weight is above the row's. The row takes the pivot's place in column c, with
  its own weight and slot, and the old pivot continues in the row's place, reduced by the row. Its bits
  are the XOR of the two rows, as in the previous case, and it owns the old pivot's slot from then on.

The search repeats on the new lowest bit until the row becomes a pivot or reduces to zero. A row that
reduces to zero is dependent and its slot is released. Every pivot keeps its leading column as its lowest
set bit, so the pivots stay in echelon form and the tail is unchanged. Exchanging a lighter row for a
heavier pivot keeps the stored rows sparse, which shortens the later reductions and the
back-substitution.

A row is open once its accumulator holds its symbol. The symbol operations of one row are listed in the
following table, for each kind of step.

.. list-table::
   :header-rows: 1

   * - Step
     - Row not open, received symbol
     - Row not open, zero symbol
     - Row open
   * - Reduce
     - LOAD own slot, XOR pivot slot
     - LOAD pivot slot
     - XOR pivot slot
   * - Exchange
     - LOAD pivot slot, XOR own slot
     - ZERO, STORE own slot; the old pivot continues not open
     - STORE own slot, XOR pivot slot
   * - Become pivot
     - none
     - ZERO, STORE own slot
     - STORE own slot
   * - Dependent
     - RELEASE own slot
     - ZERO, RELEASE own slot
     - RELEASE own slot

After an exchange the row's own slot is the old pivot's slot. Every step issues at most two operations.
An exchange costs one operation more than a reduce step, except for a row that is not open and has a
received symbol, where both cost two.

4 Tail
------

The tail starts when the number of pivots reaches L - H. The columns without a pivot are the free columns,
F = L - (number of pivots) <= H. The tail has five steps.

1. Back-substitution. Pivot rows are taken in decreasing column order. Every bit of a pivot row at
   another pivot column is cleared by adding that column's pivot row and symbol (LOAD, one XOR per bit,
   STORE). Afterwards each pivot row has bits only at its own column and at free columns, so the
   intermediate symbol of pivot column c is C[c] = sym(c) + sum of C[f] over the free bits f of its row.
2. HDPC coefficient pass. For j = 0 to K' + S - 1 the coefficient vector X(j) over the free columns is the
   free part of pivot row j, or the unit vector of j if j is free. The running vector acc = alpha * acc +
   X(j) is added into HDPC rows h1(j) and h2(j) of MT (h1 = Rand[j+1, 6, H], h2 = (h1 + Rand[j+1, 7, H-1]
   + 1) mod H). At the last column, alpha^h * acc is added into every row h. Then X(K' + S + h) is added into
   row h for the identity part. This gives H rows of F GF(256) coefficients.
3. Dense solve. Gauss-Jordan elimination of the H x F coefficients, augmented with the H x H identity,
   picks F independent rows and gives M, the F x H matrix with C[f] = sum over h of M[f][h] * hd[h]. If the
   rank is below F, the engine returns to COLLECT. The tail is then tried again when the next received row
   becomes a pivot.
4. HDPC symbol pass. HCLR, then HSTEP (or HSTEPZ for a free column) for j = 0 to K' + S - 2, HLAST for the
   last column, and HADD of every pivot column K' + S + h into hd[h], computes the H constants hd[h].
   For each free column f a slot is allocated and loaded with ZERO, one MACH per non-zero M[f][h], and STORE.
   The HDPC symbol operations may be issued during step 2, ahead of the rank check. A short rank then
   leaves them unused, and the next attempt starts with HCLR.
5. Re-encode. For each source ISI below K that was not received, in increasing order, the symbols of the
   neighbors of its LT row are added (pivot symbols with LOAD then XOR), their free bits are summed into a
   vector v, the C[f] with v[f] = 1 are added, and the result is sent out with EMIT.

Received source symbols are never emitted.

5 Operation costs
-----------------

The cycle costs that the budget uses are listed in the following table. The symbol unit reads or writes a
whole 512-bit symbol in one cycle, and scales a symbol through ``LANES`` GF(256) multipliers.

.. list-table::
   :header-rows: 1

   * - Work
     - Unit
     - Cycles
   * - Ingress write of a received symbol
     - symbol banks
     - 1
   * - LOAD, ZERO, XOR, STORE, RELEASE, EMIT
     - symbol unit
     - 1
   * - HCLR, HSTEP, HSTEPZ, HLAST, HADD
     - symbol unit
     - 1
   * - MAC, MACH
     - symbol unit
     - 64 / LANES
   * - Coefficient row update (COEF), Gauss-Jordan row operation (GJROW)
     - tail sequencer
     - 1

The budget adds the sequencer's cycles to the symbol unit's, which is an upper bound. The figure with the
sequencer fully overlapped is given as well. A reduce step of the reducer is at most four cycles, with up to
four rows in flight, so the reducer issues about one XOR per cycle and does not limit the symbol unit.

6 Operation counts
------------------

The counts below are averages over 50 random blocks for each K', with K = K', 10% of the source symbols
lost (round(0.1 K) of them, chosen at random), the received source symbols first in ESI order and then
repair symbols until the block completes. They were produced by ``python3 -m model.budget --seed 1
--blocks 50``. In all 250 blocks the engine completed at exactly K' received symbols, so F = H = 10 at the
tail and every block needed its HDPC rows. One block at K' = 69 needed a second tail attempt, and no row
was dependent.

The operation counts of one block at K' = 101 are given in the following table. The forward reduction
took 1,013.8 reduce steps, 96.5 of them exchanges. The LDPC rows took 627.9 of the steps and the received
rows 386.0, and 16.8 steps opened a zero-symbol row with a LOAD.

.. list-table::
   :header-rows: 1

   * - Part
     - Reduce steps
     - LOAD
     - ZERO
     - XOR
     - STORE
     - HSTEP, HSTEPZ
     - MACH
     - Other
     - Sequencer
   * - Forward reduction
     - 1013.8
     - 80.2
     - 0.2
     - 996.9
     - 150.4
     -
     -
     - 101.0 ingress
     -
   * - Back-substitution
     - 608.3
     - 115.3
     -
     - 608.3
     - 115.3
     -
     -
     -
     -
   * - HDPC pass
     -
     -
     -
     -
     -
     - 117.0
     -
     - 2.8 HCLR, HLAST, HADD
     - 254.0 COEF
   * - Dense solve
     -
     -
     - 10.0
     -
     - 10.0
     -
     - 99.6
     -
     - 99.5 GJROW
   * - Re-encode
     -
     - 10.0
     -
     - 107.4
     -
     -
     -
     - 10.0 EMIT
     -

The cycles of each part at LANES = 32 are given in the following table, per block.

.. list-table::
   :header-rows: 1

   * - Part
     - K' = 10
     - K' = 20
     - K' = 42
     - K' = 69
     - K' = 101
   * - Forward reduction
     - 72.5
     - 209.3
     - 446.2
     - 755.7
     - 1328.6
   * - Back-substitution
     - 58.3
     - 123.0
     - 254.7
     - 489.1
     - 838.9
   * - HDPC pass
     - 72.4
     - 113.2
     - 178.7
     - 269.9
     - 373.8
   * - Dense solve
     - 318.6
     - 318.9
     - 318.8
     - 319.7
     - 318.8
   * - Re-encode
     - 8.7
     - 20.3
     - 49.5
     - 85.9
     - 127.4
   * - Total
     - 530.5
     - 784.8
     - 1248.0
     - 1920.3
     - 2987.5

7 Cycle budget
--------------

The engine must sustain one received symbol per 12 cycles, averaged over a block at 10% loss and including
the block's tail. The model's cycles per received symbol are compared with that budget in the following
table (``python3 -m model.budget --seed 1 --blocks 50``).

.. list-table::
   :header-rows: 1

   * - K'
     - Budget
     - LANES = 32
     - LANES = 40
     - LANES = 32, sequencer overlapped
   * - 10
     - 12
     - 53.05
     - 49.06
     - 37.91
   * - 20
     - 12
     - 39.24
     - 37.24
     - 30.26
   * - 42
     - 12
     - 29.71
     - 28.77
     - 24.39
   * - 69
     - 12
     - 27.82
     - 27.25
     - 23.67
   * - 101
     - 12
     - 29.58
     - 29.18
     - 26.08

The budget is not met at any block size up to K' = 101. The algorithm misses it by a factor of 2.3 to 4.4,
and by 2.0 to 3.2 with the tail sequencer fully overlapped. At K' = 101 the forward reduction alone takes
1,329 cycles (13.2 per symbol). The online echelon must carry every row down to a free column, and with
118 pivots in 128 columns the last rows meet a pivot at almost every column. The tail adds 1,659 cycles.
Back-substitution takes 839 of them. The other parts cost the same at any loss, because F = H at every
tail: the HDPC pass 374 (254 of them sequencer cycles), the dense solve 319 (200 of them MACH cycles) and
the re-encode 127. At small K' the
fixed dense solve dominates, 32 cycles per symbol at K' = 10. LANES affects only the 100 MACH operations
of the dense solve, so 40 lanes save 40 cycles per block.

The target therefore needs more than a change of the reduction rules. Within the present structure of
online reduction, echelon pivots and a tail with F = H free columns, the best measured figures are 25 to
27 cycles per symbol at K' = 69 to 101, and 24 to 26 with the tail sequencer fully overlapped
(section 7.1). Reaching 12 needs an elimination order chosen with the
whole block in view and a dense solve whose cost falls with K'.

7.1 Measured alternatives
~~~~~~~~~~~~~~~~~~~~~~~~~

The reduction rules above were chosen from the runs in the following table. Each row is
``python3 -m model.budget --seed 1 --blocks 50`` with the options given, and shows cycles per received
symbol at LANES = 32, sequencer cycles added. Every run decoded every block correctly and completed on the
same received symbols.

.. list-table::
   :header-rows: 1

   * - Rules
     - Options
     - K' = 10
     - K' = 20
     - K' = 42
     - K' = 69
     - K' = 101
   * - Lowest set bit, LDPC rows at block start, no exchange
     - ``--ldpc-order first --swap-rule none --zero-load off``
     - 58.99
     - 46.17
     - 41.69
     - 46.53
     - 52.45
   * - As above, LDPC rows late
     - ``--swap-rule none --zero-load off``
     - 53.96
     - 42.50
     - 34.36
     - 34.70
     - 38.55
   * - Exchange, LDPC rows at block start
     - ``--ldpc-order first --zero-load off``
     - 56.31
     - 41.85
     - 31.94
     - 30.38
     - 32.85
   * - Exchange, LDPC rows late
     - ``--zero-load off``
     - 53.73
     - 39.72
     - 29.97
     - 28.01
     - 29.75
   * - Exchange, LDPC rows late, zero row opened by LOAD (adopted)
     - none
     - 53.05
     - 39.24
     - 29.71
     - 27.82
     - 29.58
   * - Adopted, weights saturated at 15
     - ``--weight-limit 15``
     - 53.05
     - 39.31
     - 29.93
     - 28.61
     - 31.17
   * - Adopted, weights saturated at 127
     - ``--weight-limit 127``
     - 53.05
     - 39.24
     - 29.71
     - 27.82
     - 29.58
   * - Adopted, highest set bit as leading column
     - ``--pivot-rule highest``
     - 51.91
     - 43.00
     - 36.36
     - 38.35
     - 43.54

Five-bit weights lose nothing against seven-bit ones, while four bits cost 1.6 cycles per symbol at
K' = 101.

Changes of the tail were counted on the adopted rules and are listed in the following table. Their
figures are printed by the same command, on the lines marked "tail variant", "not applied" and "symbol
unit only".

.. list-table::
   :header-rows: 1

   * - Change
     - Options
     - K' = 10
     - K' = 20
     - K' = 42
     - K' = 69
     - K' = 101
   * - HDPC symbol pass issued during the coefficient pass, which adds into rows h1 and h2 in one cycle
     - none
     - 49.41
     - 36.08
     - 27.17
     - 25.43
     - 27.23
   * - Two LOAD or XOR of one back-substitution or re-encode row in one cycle, slots in different bank
       pairs, adjacent operations only (``slot_inorder``)
     - none
     - 53.05
     - 39.24
     - 29.71
     - 26.25
     - 27.25
   * - As above, with the two pivot columns also in different pivot bank pairs (``both_inorder``)
     - none
     - 53.05
     - 39.24
     - 29.71
     - 27.11
     - 28.68
   * - As above, bank pair taken from slot bit 0 instead of bit 6 (``both_inorder``)
     - ``--slot-pair low``
     - 52.09
     - 38.31
     - 28.86
     - 26.76
     - 28.57
   * - Tail sequencer fully overlapped with the symbol unit (bound)
     - none
     - 37.91
     - 30.26
     - 24.39
     - 23.67
     - 26.08

The first row is the order in which the tail sequencer issues the HDPC symbol operations, ahead of the
rank check, so it is closer to the engine than the serial budget of section 7. Its walk takes one cycle
for each column, H cycles for the last column and one for each identity addend, and the HDPC symbol
operations run beside it.

Two operations a cycle gain nothing below K' = 64 with the bank pair taken from slot bit 6, because
slots are allocated lowest first and all of them then lie in one pair. The pairing also needs the tail
sequencer to issue two operations a cycle. It reads one pivot word for every operation, so with one pivot
bank read a cycle the third row of the table is the figure it can reach. Even the bound of the last row
stays above 23 cycles per symbol, so none of these changes brings the budget within reach.

7.2 Whole-block schedule
~~~~~~~~~~~~~~~~~~~~~~~~

A schedule that differs in kind was modelled and reviewed: the inactivation decoding of RFC 6330,
Section 5.4.2, over the buffered rows of the block, with the next block collected during the tail
(Decode algorithm and cycle budget: whole-block schedule, draft). It reaches 10.32 cycles per received
symbol at K' = 101 and 10% loss, and 11.94 engine and 2.00 ingress cycles per symbol in the testbench's
sustained workload, but only with a third symbol bank pair (90 SRAMs in the cluster against the
requirements' 72) and about 170,000 cells against the specification's limit of 136,000. With 72 SRAMs
the best variant gives 12.35 and 2.09, still with the added cells, and both replace the requirements'
engine that reduces each row as it arrives. Neither is built, so the engine keeps the algorithm of this
document and the throughput goals stay open (Fraser-RQD design review, rows T1 to T17).

8 Special cases
---------------

A block whose received rows never reach L - H pivots stays in COLLECT and emits nothing. It is released
as failed by the dispatcher (newer source block of its flow, or the idle timeout). A dense solve that finds
the rank short returns the engine to COLLECT. The pivots and the back-substituted rows stay valid, no C[f]
slot has been allocated, and the next received row that becomes a pivot starts the tail again with one
free column less. A dependent row releases its slot through the operation queue, so the slot is reused only
after the row's earlier operations have retired.

The 128 slots hold the pivots, the received symbols whose rows have not yet been reduced, and the
zero-symbol rows in flight. A padding or LDPC row takes its slot as it enters the reducer, and the received
rows queued behind it can free slots only after it has entered. A received symbol is therefore written only
while more than RESERVE + Z slots are free, where RESERVE is 6 and Z is the number of padding and LDPC rows
of the block that have no slot yet (K' - K + S at block start, at most 26). Every zero-symbol row then finds
a slot. Once the padding rows have entered, the writes stop with at least 128 - 6 - 17 = 105 slots held,
which hold pivots once the reducer is idle, so the pivot count reaches K' and the LDPC rows enter. When the
tail starts the reducer is idle and every held slot is a pivot, so the F = L - pivots free-column symbols
find their slots. The peak is exactly L (128 at K' = 101).

The model runs the reducer one row at a time. Because the engine keeps up to four rows in flight, a later
row can claim or take over a column before an earlier row reaches it, and the LDPC rows can enter a few
rows after the one that brought the pivot count to K', so the engine's pivots and counts may differ from
the model's block by block. The rank reached by a set of rows, and therefore the completing symbol, the
recovered symbols and the block outcome, do not depend on that order.
