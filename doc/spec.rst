==============================================================================
Fraser-RQD specification
==============================================================================

Fraser-RQD is the streaming RaptorQ decoder cluster of the packet-FEC offload
chip. The chip has two clusters, one for each 200 Gb/s port. A cluster
decodes RFC 6330 source blocks of up to K' = 101 symbols of 64 bytes for the
flows of its port, and sends the lost source symbols of each block to the
DMA. It contains six identical decoder engines, hardened once as the
partition ``rqd_engine`` and placed six times, and a top level
``fraser_rqd`` with the flow dispatcher, the recovered-symbol collector, the
32-bit AHB-Lite register block, and two register stages for the host
interface's 512-bit bus to the encoder cluster. The kit is ASAP7, and the
flow is OpenROAD-flow-scripts.

The ports and registers of both levels, with every rule that verification
needs, are given in Fraser-RQD ports and registers. The decode algorithm and
its cycle budget are given in Decode algorithm and cycle budget.


------------------------------------------------------------------------------
1  Design
------------------------------------------------------------------------------

1.1  Block parameters
=====================

Every memory of the engine is sized for K' = 101. The parameters of that
block size, from RFC 6330 Section 5.6, are listed in the following table.

=========== ======= ==========================================================
Parameter   Value   Meaning
=========== ======= ==========================================================
K'          101     source symbols, padding included
S           17      LDPC symbols
H           10      HDPC symbols
W           113     LT symbols (binary LT columns)
L           128     intermediate symbols, K' + S + H
P           15      permanently inactive (PI) columns, L - W
=========== ======= ==========================================================

A pivot row is therefore 128 bits, one for each column, and an engine holds
at most 128 pivot rows and 128 intermediate symbols.

1.2  Data flow and rate
=======================

Symbols arrive from the classifier on the 256-bit ingress stream, one beat a
cycle, so a 64-byte symbol takes two cycles. At 820 MHz this carries
210 Gb/s, which covers 200 Gb/s with its framing. The dispatcher binds each
source block of each flow to a free engine at its first symbol and forwards
the block's symbols to that engine. An engine reduces each row as it
arrives and starts the block's tail once the block has full rank, so a block
typically completes a few thousand cycles after the symbol that brings it to
full rank has arrived (Fraser-RQD ports and registers, section 3.4, gives the
bound). In the tail the
engine solves the rest of the block, re-encodes the lost source symbols and
sends them to the collector, which merges the six engines onto the 256-bit
egress stream.

Each engine sustains one received symbol per 12 cycles, averaged over a
block at 10% loss and including the block's tail. Six engines then match the
ingress rate of one symbol per two cycles when the flows interleave, which
is the normal traffic. The figure FIGURE engine_cycles_per_symbol of the
testbench's workload run measures this rate over the engines' busy cycles,
and the sign-off goal bench_engine_cycles_per_symbol holds it to at most 12.
The same run prints FIGURE ingress_cycles_per_symbol for the whole cluster.

The reference model counts every reduce step and symbol operation of a block
at K' = 10, 20, 42, 69 and 101 and derives the cycles per received symbol
(Decode algorithm and cycle budget, sections 6 and 7, from
``python3 -m model.budget --seed 1 --blocks 50``). For the algorithm as it
stands there, the model misses the budget at every block size, by a factor of
2.3 to 4.4, or 2.0 to 3.2 with the tail sequencer fully overlapped. At
K' = 101 forward reduction alone takes 13.2 cycles per received symbol. The
best figure measured within the present structure is 25 to 27 cycles per
symbol at K' = 69 to 101, and that document concludes that 12 needs an
elimination order chosen with the whole block in view and a dense solve whose
cost falls with K'. The target stands. Until the workload run meets the goal,
the miss stays listed as pending with its figure.

The lane count of the symbol unit moves size and rate the most. It is 32,
within the accepted 32 to 40, and the rate of the scaled symbol operations is
proportional to it.


------------------------------------------------------------------------------
2  Clocks, resets and modes
------------------------------------------------------------------------------

2.1  Clocks
===========

The clocks are listed in the following table.

============== ============== ============================ =========================================
Clock          Port           Period                       Domain
============== ============== ============================ =========================================
``clk_core``   ``clk_core``   1.219 ns (820 MHz)           engines, dispatcher, collector,
                                                           pass-through, core side of the crossing
``clk_fabric`` ``clk_fabric`` 2.5 ns (400 MHz),            AHB-Lite slave, register file, fabric
                              asynchronous to ``clk_core`` side of the crossing
shift          both ports     10 ns (100 MHz)              every scan chain
============== ============== ============================ =========================================

``clk_core`` is set by the ingress. 200 Gb/s with framing over a 256-bit
stream needs about 800 MHz, and 820 MHz leaves the difference for idle
beats. The two functional clocks meet only in the control crossing, which
uses asynchronous FIFOs with Gray-coded pointers and two-stage synchronizers
(the wrapper ``rqd_sync2``). Every signal between the domains passes through
it, and the constraints bound each crossing path with a maximum delay of one
``clk_core`` period and no hold check.

2.2  Clock trees
================

Each partition has one ``clk_core`` tree, rooted at its clock pin on its
channel edge. The SRAM clock pins are on the same tree as the
registers, so that an SRAM and the flip-flops around it see the same clock
within the skew target. The tree uses M4 and M5 and LVT buffers. Its
insertion delay is estimated at 250 to 300 ps at the slow corner, for about
11,500 flip-flops and 12 macros in seven or eight buffer levels. The figure
is read from the routed partition's timing views, which the top uses. As
built, with 14,851 flip-flops, the insertion is 321 to 367 ps at the slow
corner, 338 ps on average (Fraser-RQD integration notes, section 2).

The top's ``clk_core`` tree runs from the pin at the middle of the north edge
down to the central channel, and there branches to the six partition clock
pins and to the top's own registers. The top's registers are balanced to the
partitions' insertion delay, so that a register in the channel and the
register behind a partition port see the clock at the same time. The tree
builder balances a partition by the clock tree path of its timing view,
which left the partitions' registers up to 41 ps ahead of the top's own.
After the tree is built, the top's flow therefore counts each partition's
registers at the arrival at its clock pin plus the partition's mean register
insertion, which the session of its slow view records, and puts a BUFx12
(about 20 ps at the slow corner) in front of the clock pin of each partition
that lies more than 22 ps ahead, at most two. The aim is 10 ps ahead,
because this estimate reads a partition 9 to 14 ps earlier than the routed
block does at sign-off: the view's insertion is taken at an ideal clock edge,
while the partition's clock pin sees about 32 ps of slew (about 5 ps more
insertion), and the routed tree adds the rest. A detour of a routed trunk
can move a pair of partitions by tens of picoseconds more, so the routed
top is extracted once more after repair, and a partition that is then more
than 18 ps early gets a BUFx12 in front of its clock pin, routed as an ECO.
The registers of every partition are to see the clock within 20 ps of the
mean of the top's own,
tighter than the skew target, because a metal-only change cannot rebalance
the tree. The top's ``clk_fabric`` tree is small and serves only the
register block and the fabric side of the crossing.

The skew target for the registers on port paths is 30 ps from their mean
clock arrival.

2.3  Resets
===========

``rst_core_n`` is asserted asynchronously and released through the two-stage
reset synchronizer ``rqd_reset_sync`` on ``clk_core``. In ``scan_mode`` the
synchronizer is bypassed, so that the reset is controlled from the port. The
synchronized reset drives the dispatcher, the collector, the core side of the
crossing, and the ``rst_core_n`` port of every partition. A partition
registers that port like every other port, and uses the registered copy as a
synchronous reset.

``ahb_hresetn`` is the AHB-Lite bus reset. The bus system already releases it
synchronously to ``clk_fabric``, so it is used directly as a synchronous
reset. The slave then leaves reset on the same edge as the bus master and
takes a transfer in the first cycle after reset.

All other flip-flops use a synchronous reset, because no ASAP7 scan
flip-flop has a reset pin. Datapath registers whose valid bit has a reset
have no reset of their own. The pass-through stages have no reset, because
they carry another block's bus, which has no handshake.

Each crossing FIFO is emptied on both sides by either reset. Each side
brings the other domain's reset in through a reset synchronizer on its own
clock.

2.4  A reset of one domain alone
================================

A core reset alone clears the engines, the dispatcher with its records and
bindings, the collector, the core registers and the core side of the
crossing. Every block in progress is lost. ``sym_in_ready`` and each
partition's ``din_ready`` fall at the first ``clk_core`` edge after the
reset asserts, through a register that samples the synchronized reset, and
the logic behind each port resets one edge later. No beat is therefore
taken by logic in reset, and a ready output never changes between clock
edges. The tables keep their contents, since SRAMs have no reset. The fabric
side sees the core reset through its synchronizer, empties its FIFO side,
answers core-bound transfers with ERROR, and shows the state in STATUS.
The fabric registers and the pass-through are not affected.

A fabric reset alone clears the slave and the fabric registers and empties
both FIFOs. Because CTRL.ENABLE returns to 0, the dispatcher takes no new
symbol. The engines finish the blocks they hold, and the core registers and
tables keep their values.

The outcome of each reset at every port is listed in Fraser-RQD ports and
registers, section 1.

2.5  Modes
==========

The two modes are listed in the following table. Uncertainty is 35 ps for
setup and 8 ps for hold in both modes.

======== =========== ============= ====================================================
Mode     ``scan_en`` ``scan_mode`` Timing
======== =========== ============= ====================================================
func     0           0             ``clk_core`` 1.219 ns, ``clk_fabric`` 2.5 ns
shift    1           1             both clock ports 10 ns, as one clock, 3.0 ns port
                                   delays each way
======== =========== ============= ====================================================

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% OCV on
cells and nets, and hold also at the fast corner (FF, 0.77 V, 0 C). The SRAM
macros have a typical timing view only and get a 10% derate.


------------------------------------------------------------------------------
3  Engine partition ``rqd_engine``
------------------------------------------------------------------------------

3.1  Units
==========

An engine decodes one source block at a time. Its units are listed in the
following table, in data-flow order.

======================== ==================================================== ======================
Unit                     Function                                             Memories
======================== ==================================================== ======================
Input buffer             Collects two beats into a symbol (up to two          none
                         buffered), obtains a free slot from the symbol unit,
                         writes the symbol there, and hands the ISI and slot
                         to the row builder
Block control            Binds the block, derives K', S, H, W, L and P from   none
                         K, keeps the received map and the engine state
Row builder              Derives each symbol's tuple and LT row (RFC 6330     four 256x32
                         Section 5.3.5), the S LDPC rows and the padding      (V0 to V3)
                         rows, and on request the neighbor set of a lost
                         source symbol and the MT entries of the HDPC rows
Row reducer              Online echelon elimination of the binary rows over   four 64x256
                         all 128 columns, with a pivot mask and a five-bit    (pivot banks)
                         weight for each column
Symbol unit              Executes the in-order symbol operation queue, owns   four 64x256
                         the slot free list, four 512-bit accumulators, the   (symbol banks)
                         HDPC accumulators and 32 GF(256) multiply lanes
Tail sequencer           Back-substitution, the HDPC pass, the dense GF(256)  uses the pivot banks
                         solve and the re-encoding of the lost source
                         symbols
Emit                     Sends each recovered symbol as two beats on          none
                         ``dout_``, with its ESI and tag
Control port             Decodes ``ctl_`` accesses, writes the tables, keeps  none
                         the counters
======================== ==================================================== ======================

The row reducer is the hardest unit and is written first. The decode
algorithm, the operation set of the symbol unit, and the counts behind the
cycle budget are given in Decode algorithm and cycle budget. This section
gives what the floorplan and the timing depend on.

3.2  Memories
=============

Each engine has 12 single-port SRAM macros, listed in the following table.
The wrappers ``rqd_sram_64x256`` and ``rqd_sram_256x32`` hold them. Read data
appears in the cycle after the access, from the macro's own output register.

========= =================== ====================================================
Macros    Kit cell            Contents
========= =================== ====================================================
P0, P1    ``fakeram7_64x256`` pivot pair 0: columns 0 to 63 at address c[5:0]
P2, P3    ``fakeram7_64x256`` pivot pair 1: columns 64 to 127
S0, S1    ``fakeram7_64x256`` symbol pair 0: slots 0 to 63 at address s[5:0]
S2, S3    ``fakeram7_64x256`` symbol pair 1: slots 64 to 127
T0 to T3  ``fakeram7_256x32`` random-number tables V0 to V3
========= =================== ====================================================

The pivot for column c lies in pair c[6]. Its A-word, in the even bank (P0
or P2), holds the 128-bit binary row, the slot of its symbol and flags. The
odd banks (P1 and P3) hold B-words of 32 GF(256) bytes, which are used only
in the tail, for the dense rows' coefficients over the free columns (row h at
address h of P1). A symbol in slot s has its low 256 bits in the even bank of
pair s[6] and its high 256 bits in the odd bank, so a whole symbol is read or
written in one cycle.

3.3  Bank schedule
==================

Each macro takes one access per cycle, a read or a write. The schedule below
shares them among the units without conflict.

Pivot banks. During COLLECT only the row reducer uses them. Up to four rows
are in flight, one in each step slot, and at most one row is in its search
cycle in any cycle. The search finds the row's leading column c (its lowest
set bit) and compares it with the pivot mask and the pivot weights, which
are held in flip-flops beside the mask. It has three outcomes:

* Claim. Column c has no pivot. The row becomes its pivot, the mask bit and
  the weight are set in the search cycle, and the row is written as the
  A-word at the end of that cycle.
* Reduce. The pivot is not heavier than the row. The pivot's A-word is read
  at the end of the search cycle, and the data is XORed into the row in the
  next cycle.
* Exchange. The pivot is heavier than the row. The column's weight is set to
  the row's in the search cycle, and the old A-word is read at the end of
  that cycle. The row is written as the new A-word at the end of the next
  cycle, and the old pivot, XORed with the row, continues in the row's step
  slot.

A row's next search follows within four cycles of the last.

A pivot written by one row and met by another row in the next step is
ordered by these rules. Row A claims column c in its search in cycle t, and
its A-word is written at the end of cycle t. Row B searches in cycle t + 1 or
later, sees the mask bit set, and reads at the end of that cycle, one edge
after the write, so it reads the new word. An exchange in cycle t writes at
the end of cycle t + 1 instead, and that write has priority over the access
of the search in cycle t + 1. A search in cycle t + 1 whose access falls in
the same bank, which includes every search that meets column c, is repeated
in its row's next turn, four cycles later, when the bank holds the new word.
That row's step then takes eight cycles, which is the only exception to the
four-cycle step. No bypass is needed, and a column is never read from the
bank before its newest word is written. In the tail the tail sequencer is
the only user of the pivot banks, and the reducer issues nothing.

Symbol banks. The symbol unit is the only user. Its accesses are listed in
the following table. Operations issue in queue order, one a cycle, and each
touches only the pair that holds its slot.

========================== ========================================================
Access                     Banks and cycles
========================== ========================================================
Ingress write              both banks of a pair, one cycle, a new symbol in a free
                           slot
LOAD, XOR                  both banks of a pair read, one cycle
STORE                      both banks of a pair written, one cycle
MAC                        64 / ``LANES`` cycles, at 32 lanes the even bank in the
                           first cycle and the odd bank in the second
HSTEP, HLAST, HADD         the bank of the half that the HDPC pass works on, one
                           cycle
========================== ========================================================

An ingress write takes a cycle in which the operation stream leaves its pair
free, or else delays the next operation by one cycle. The budget counts one
cycle for every ingress write.

An operation reads the banks from an issue stage and completes in the next,
execute, stage, where the read data arrive and the accumulator is written. A
STORE writes the banks from its execute stage, so it sees the update of the
operation just before it and may follow that operation directly. A STORE and
a later read of the same slot are ordered by the queue, and the read sees
the stored symbol.

A slot is released only by a RELEASE operation in the same queue, so no
operation of a dead row can reach a slot that has been given to a new
symbol. An assertion in the symbol unit checks that no queued operation
targets a released slot. The symbol unit withholds ``sw_ready`` while the
free slots number six or fewer beyond those kept for the block's padding and
LDPC rows that have no slot yet. The six cover four rows in flight and two
buffered symbols, and the kept slots let every zero-symbol row enter the
reducer (Decode algorithm and cycle budget, section 8).

Table banks. The row builder reads the four tables in parallel, one Rand()
value a cycle. A table write from the control port has priority over the
builder's read of the same macro in that cycle, and the read is repeated in
the next cycle.

3.4  Size estimate
==================

No synthesis has run yet. The estimate in the following table counts
flip-flops from the registers that the units need, and other cells from the
width of their datapaths. Areas use 0.3645 um2 for the scan flip-flop
(``SDFHx1``) and 0.11 um2 on average for other cells, the mean of the kit's
x1 and x2 logic with a large share of XOR cells.

========================== =========== =========== ==============
Unit                       Flip-flops  Other cells Area (um2)
========================== =========== =========== ==============
Port registers                     660         300            274
Input buffer                     1,100         800            489
Block control                      200         500            128
Row builder                        400       4,000            586
Row reducer                      1,550       3,100            906
Symbol unit                      6,100      16,700          4,060
Tail sequencer                   1,200       7,000          1,207
Control port and counters          250         700            168
Total                           11,460      33,100          7,818
========================== =========== =========== ==============

The symbol unit dominates. Its four 512-bit accumulators hold 2,048 bits. Its
HDPC accumulators (y and ten rows of hd) hold half a symbol each, 2,816 bits
in all, and the HDPC symbol pass runs once for each half. The reducer's
pivot weights add 640 flip-flops beside the mask. This estimate is about
44,600 cells, below the size setting of 52,000 cells in the
partition's sign-off configuration and well above the first estimate of
26,000 instances, which predates the whole-symbol accumulators and the HDPC
accumulators. The floorplan below is derived from it, and is derived again
from the cell area of the first synthesis.


------------------------------------------------------------------------------
4  Top level ``fraser_rqd``
------------------------------------------------------------------------------

4.1  Units
==========

The units of the top are listed in the following table.

============================ =====================================================================
Unit                         Function
============================ =====================================================================
Ingress and dispatcher       Registers the ingress, checks the first-beat marker, decodes the
                             header, keeps the binding of each engine and the record of each of
                             32 flows, applies the dispatch rules, and forwards symbols on one
                             pipelined 256-bit bus for each engine row
Collector                    Merges the six engines' recovered symbols, a whole symbol at a time,
                             through a merge stage at each engine along each row, then the two
                             rows onto the egress
Pass-through                 Two register stages for the host interface's 512-bit bus, west to
                             east, on ``clk_core``, with a fixed latency of two cycles
Registers                    AHB-Lite slave on ``clk_fabric``, register map, counters and
                             interrupt status
Control crossing             Command FIFO (fabric to core) and response FIFO (core to fabric),
                             the level synchronizer of CTRL.ENABLE, the event path to IRQ_STATUS,
                             and the core-side broadcast to the six ``ctl_`` ports
============================ =====================================================================

The engines are ``u_engine_0`` to ``u_engine_2`` in the north row and
``u_engine_3`` to ``u_engine_5`` in the south row, west to east. The dispatch
bus of each row has one register stage at each engine it passes, and the
collector one merge stage at each engine, so every wire between the top's
registers and a partition port is short.

4.2  Dispatch
=============

The dispatcher never holds the ingress in a way that can deadlock. A symbol of
a bound block waits only for its own engine's input, which always drains. A
symbol that needs a new binding waits only while some engine is in its tail
(or is being aborted), because such an engine becomes free without further
input. When every engine is bound to a block that is still short of rank,
the symbol is dropped and counted. Late symbols of finished blocks are
dropped against a per-flow record. A block that ends short of rank is
released as failed by a newer block of its flow or by the idle timeout. The
rules in full are given in Fraser-RQD ports and registers, section 3.3.

An engine in its tail takes no input, and a symbol that waits for a new
binding stops the whole in-order ingress behind it. The engine's own figure
does not show this. FIGURE ingress_cycles_per_symbol of the workload run
measures it, and the case stays open while that figure exceeds 2.

4.3  Size estimate
==================

The top's estimate is listed in the following table, by the method of
section 3.4. Repeaters on the long buses use ``BUFx4`` at 0.102 um2.

================================= =========== =========== ==============
Unit                              Flip-flops  Other cells Area (um2)
================================= =========== =========== ==============
Ingress and dispatcher                  2,700       2,500          1,259
Collector                               2,300       2,500          1,113
Pass-through                            1,026           0            374
Registers and control crossing            600       1,500            384
Repeaters on the long buses                 0       6,300            643
Total                                   6,626      12,800          3,773
================================= =========== =========== ==============

This is about 19,400 cells, inside the size setting of 28,000 cells in the
top's sign-off configuration. With six partitions the cluster has about
287,000 cells, of which about 64,000 are unique.


------------------------------------------------------------------------------
5  Floorplan
------------------------------------------------------------------------------

5.1  Partition
==============

The partition's core is derived in the following table. Utilization counts
standard cells and macros over the core. The floorplan script repeats the
derivation from the cell area of the synthesized netlist, so the figures
below hold for the estimate of section 3.4 and move with the first synthesis.

============================================ ===============
Item                                         Value
============================================ ===============
Pivot and symbol banks, 8 x 33.25 x 46.8 um  12,449 um2
Table macros, 4 x 8.36 x 42.0 um             1,404 um2
Standard cells (section 3.4)                 7,818 um2
Sum                                          21,671 um2
Core at 52% utilization                      41,676 um2
Outline at 3:2                               250.0 x 166.7 um
Core on the site and row grid                250.29 x 166.86 um
Utilization on that core                     51.9%
Partition outline, with a 2.16 um margin     254.61 x 171.18 um
============================================ ===============

With the first estimate of 26,000 instances at 0.1 um2 the same method gives
a core of 218 x 145 um, in which the two banks of a column and a table macro
take 135.6 um of the height. The larger core leaves about 19 um of rows
above the pivot columns and 65 um above the symbol columns.

The kit's SRAMs have every signal pin on one edge, on M4, and obstruct M1 to
M4 over their whole area. Signals can cross a macro only on M5, and only
north to south. The banks therefore stand in columns whose pin edges face
each other across the logic that uses them. Coordinates below are in the
partition's core (R0), with the channel edge, which carries every signal
pin, at the north. The floorplan script finds the macros by their masters
and instance names, and snaps each to the site and row grid.

The macros are listed in the following table. Each bank column holds two
banks, at y = 0 and y = 54.81 um.

=================== ================= =========== ================= =======================
Macros              x (um)            Orientation Pin edge faces    Logic at the pin edge
=================== ================= =========== ================= =======================
P0, P2 (A-words)    0 to 33.25        MY          east              row reducer
P1, P3 (B-words)    73.28 to 106.53   R0          west              row reducer
S0, S2 (even)       143.75 to 177.00  MY          east              symbol unit
S1, S3 (odd)        217.03 to 250.28  R0          west              symbol unit
T0 to T3 (tables)   6.05, 26.41,      R0          west              row builder
                    46.76, 67.12
=================== ================= =========== ================= =======================

The row reducer lies in the 40 um between the pivot columns, and the symbol
unit's accumulators and lanes in the 40 um between the symbol columns, with
the low half of each symbol next to the even banks and the high half next to
the odd banks. The tail sequencer and the block control lie in the 37.2 um
between the two groups. The table macros stand in a row along the channel
edge above the pivot banks, from y = 124.74 um, with the row builder below
them. The band above the symbol columns, up to the channel edge, holds the
rest of the symbol unit (the HDPC accumulators and the queue), the input
buffer, the emit stage and the port registers.

Each macro has a keep-out cut from the rows. At its pin edge it is 6 um wide,
which gives the 521 signal pins of a 64x256 bank room to escape on M4, and
keeps the hold buffers on its 264 data and control inputs just outside. At
the top and bottom edges it is 4 um, because two banks and a table macro
share the core height. The edge opposite the pins needs no more than 4 um.
Every macro is in R0 or MY.

The two banks of a column stand 8.01 um apart, twice the keep-out, and the
keep-outs of both cover that gap, so it holds no cells. It is the only
horizontal way on M2 and M4 across a column of banks, and the nets between
the row reducer and the tail sequencer cross the pivot columns there. At one
keep-out (4.27 um) the global route saw the gap 7 tracks over in each gcell
and led such nets round the whole column (Global-route estimate against the
sign-off, section 3).

The partition's signal pins are on the north edge. About 700 pins at a pitch
of two M5 tracks (0.096 um) take about 67 um of the 250 um edge. The
``din_`` and ``ctl_`` pins lie near the input buffer and control port, the
``dout_`` pins near the emit stage, and ``clk_core`` and ``rst_core_n`` at
the middle. The supply pins are the M5 straps of section 7.

Routing uses M1 to M5.

5.2  Top
========

The partitions stand in two rows of three. The north row is mirrored (MX), so
that the channel edge of every partition faces the central channel between
the rows. The central channel holds the dispatcher, the collector, the
register block, the control crossing and the pass-through registers. Every
other channel, between partitions in a row and along the die edges, is a
plain channel of at most 12 um, measured to the die edge, and holds wires
and buffers only.

The height of the central channel is set by its cells or by its wires,
whichever needs more, and is derived in the following table.

================================================ ===============================
Item                                             Value
================================================ ===============================
Cells of section 4.3, with 30% growth for hold   4,905 um2
buffers, the clock tree and timing repair
At 50% utilization along 785 um                  12.5 um
With a 1.08 um band free of cells along each     14.7 um
partition edge, for access to the partition pins
Pass-through bus in the channel, 513 wires on    23.5 um
M4 and M6 (36.5 tracks per um) at 60% use
Central channel, on the row grid (90 rows)       24.3 um
================================================ ===============================

The wires set the height. The pass-through bus runs inside the channel so
that its repeaters stand directly under it, and the channel's cells use M1 to
M3 under the bus. The other long horizontal wires are the two dispatch buses
(about 300 wires each), the two collection buses (about 290 each) and the
control broadcast and status returns (about 250), about 1,430 in all. They
run on M6 over the partitions, which route only up to M5, in a band of about
90 um along each side of the channel, which carries about 715 wires a side at
60% use after the power straps. Their repeaters stand in the central channel
and in the plain channels between partitions, which the buses cross.

The die is derived in the following table.

======================================== ===========================
Item                                     Value
======================================== ===========================
Width, 3 x 254.61 + 4 x 10.8 um          807.03 um
Height, 2 x 171.18 + 24.3 + 2 x 10.8 um  388.26 um
Die area                                 0.313 mm2
South row, lower left corners            (10.8, 10.8), (276.21, 10.8),
                                         (541.62, 10.8), R0
Central channel                          y = 181.98 to 206.28 um
North row, lower left corners            (10.8, 206.28), (276.21, 206.28),
                                         (541.62, 206.28), MX
======================================== ===========================

The table gives the plan from the first size estimate. The floorplan script
derives the outline from the synthesized netlist and the partition's
abstract. As built, the die is 844.99 x 443.07 um (0.374 mm2) with
partitions of 265.95 x 178.74 um, plain channels of 11.66 to 11.88 um to
the die edge, and a central channel of 61.83 um; each row stands where the
M4 tracks inside its partitions' pins leave room for a wire's end.

The top's pins are listed in the following table.

====================================== ====== ============================================
Pins                                   Edge   Place
====================================== ====== ============================================
``sym_in_``, ``ahb_``, ``clk_core``,   north  middle, over ``u_engine_1``, on M7
``clk_fabric``, ``rst_core_n``,
``ahb_hresetn``
``sym_out_``                           south  middle, under ``u_engine_4``, on M7
``pt_in_``, ``scan_in``, ``scan_en``,  west   40 um centred on the central channel, on M4
``scan_mode``                                 and M6
``pt_out_``, ``scan_out``              east   40 um centred on the central channel, on M4
                                              and M6
====================================== ====== ============================================

The ingress, AHB and egress wires cross the middle partition of their row on
M7, about 182 um, to the units in the central channel. No buffer can stand
over a partition, so these runs are unbuffered. If they miss the slew limit,
they move to the plain channels between the partitions, which can hold
buffers. The pass-through's first stage stands in the central channel next
to the west pins and its second next to the east pins, about 750 um apart.

Routing uses M1 to M7 for signals. M8 and M9 carry power only.


------------------------------------------------------------------------------
6  Timing budgets
------------------------------------------------------------------------------

6.1  Partition boundary
=======================

Every engine port is registered inside the partition, and each side of the
boundary gets half a period. The partition's constraints set the values in
the following table, counted from the mean clock arrival at its registers.

========================= ====================== ======================= ======================
Ports                     Mode                   Input delay (max, min)  Output delay (max, min)
========================= ====================== ======================= ======================
``din_``, ``dout_``,      func                   610 ps, 0               610 ps, 0
``ctl_``, ``rst_core_n``
``scan_``                 shift                  5.0 ns, 0               5.0 ns, 0
========================= ====================== ======================= ======================

Inside the partition a port path then has 1,219 - 610 - 35 = 574 ps for the
wire from the pin to its register, the register's setup and the derate, and
an output has the same for clock-to-output and the wire. Both paths are a
few tens of micrometres, because the port registers stand in the strip behind
the pins. The top's side of the same path is a register in the central
channel facing the partition, with the same 574 ps. A minimum delay of 0 is
safe on both sides, because the launching register's clock-to-output exceeds
the residual skew between the two trees, which the top balances to the
partition's insertion delay.

6.2  Top ports
==============

The top's port budgets are locked in its sign-off limits. They are listed in
the following table with the time left inside the top at the slow corner,
which is the period less the outside delay and the setup uncertainty.

================= ========== ================= ============ ===================================
Ports             Clock      Delay each way    Left inside  Path inside
================= ========== ================= ============ ===================================
``sym_in_``       clk_core   550 ps            634 ps       182 um on M7 to the ingress
                                                            register, and back for
                                                            ``sym_in_ready``
``sym_out_``      clk_core   490 ps            694 ps       egress register to the south pins,
                                                            182 um on M7, and back for
                                                            ``sym_out_ready``
``ahb_``          clk_fabric 1.1 ns            1,365 ps     182 um on M7 to the register block
``pt_in_``        clk_core   610 ps            574 ps       about 30 um to the first stage
``pt_out_``       clk_core   610 ps            574 ps       about 30 um from the second stage
``scan_``         shift      3.0 ns            6,965 ps     to the first and from the last
                                                            flip-flop of each chain
================= ========== ================= ============ ===================================

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. Hold is
checked at both corners with 8 ps of uncertainty and a minimum delay of 0.

The longest internal run is the pass-through from the first stage to the
second, about 750 um on M4 and M6 with repeaters in the central channel. At
an estimated 0.8 ps/um for a buffered wire at the slow corner, it takes
about 600 ps, and with clock-to-output, setup and uncertainty about 720 ps of
the 1,219 ps period. The estimate rests on the kit's M6 resistance and
capacitance and a repeater every 60 to 80 um, and is checked on the first
placed top.

6.3  Paths inside the engine
============================

The reduce step's search is the tightest path. From the row register it
finds the lowest set bit of 128, compares the mask and the pivot weight, and
presents the pivot address and write enable to a pivot bank, all in one
cycle. Its estimate is about 850 ps of logic and wire, plus the SRAM's setup
of 50 ps with the 10% derate, against 1,184 ps after uncertainty. The weight
comparison adds a five-bit compare beside the mask lookup, in parallel with
the address. The pivot update path spans four banks in two columns. In the
symbol unit the read data of a pair (218 ps from the clock, 240 ps with the
derate) passes the XOR or a GF(256) lane into an accumulator within the
cycle. These paths are floorplanned first and timed on the first placed
partition.


------------------------------------------------------------------------------
7  Power
------------------------------------------------------------------------------

7.1  Grid
=========

The partition's grid has M1 and M2 rails along the rows and M5 straps over
the whole core, macros included, where they cross the macros' M4 supply
stripes. The M5 straps are 0.12 um wide with a VDD and VSS pair every 5.4 um,
and they are the partition's supply pins. The rails meet the M5 straps
directly. The grid has no M4 straps, because the grid generator cannot drop
vias from the rails beside them to M5 in the channels between macros. The straps take about 7% of the M5 tracks, which
are the only signal tracks over the macros.

The top's grid has M6 and M7 straps, which reach the partitions' M5 pins
and the top's own rows, and an M8 and M9 mesh of 2.0 um straps. As built
the M7 straps are 0.544 um wide and the mesh has a pair of straps every
6.0 um (flow/fraser_rqd/pdn.tcl). The mesh is fed from the
chip's bump array, which sign-off receives as the grid's sources
(``power.sources``) at the bump positions, never as a feed over all straps.

7.2  Power estimate
===================

No workload has run yet. The estimate in the following table takes the
macros at the fixed values that sign-off assumes, and the cells at 0.7 V and
820 MHz from their count and an assumed activity.

================================ ============== ===========================================
Item                             Estimate       Method
================================ ============== ===========================================
Macros of a partition            30 mW          8 x 3 mW (64x256) + 4 x 1.5 mW (256x32)
Cells of a partition             about 16 mW    6,000 clocked flip-flops after gating,
                                                about 1.2 fJ each a cycle, 20% data
                                                activity on 44,600 cells, leakage
Partition                        about 46 mW
Top                              about 30 mW    pass-through bus with random data over
                                                750 um (about 15 mW), the rest as above
Cluster                          about 310 mW   about 1.0 W/mm2 over the die
================================ ============== ===========================================

Sign-off measures the power from the workload run on the final netlist, with
extracted parasitics. On the final layouts it gave 73.4 mW for the partition
(runs/rqd_engine_signoff.txt); the cluster's figure is given in Fraser-RQD
integration notes, section 7.3.

7.3  IR drop split
==================

Static IR drop is at most 2.5% of the supply on each rail. The drops of the
two levels add, so the limit is shared as in the following table.

========== ============= =============== ==========================================
Level      Share         At 0.7 V        Path
========== ============= =============== ==========================================
Partition  1.0%          7.0 mV          from its M5 pins to the cells and macros
Top        1.5%          10.5 mV         from the bumps to the partitions' M5 pins
Total      2.5%          17.5 mV
========== ============= =============== ==========================================

The partition's share is dominated by the rails between M5 straps. At a local
density of 2 uW/um2 in the symbol unit, three times the partition's mean, a
rail of M1 and M2 in parallel (28 ohm/um) between straps 5.4 um apart drops
well under 1 mV. The macros draw their 3 mW through the M5 straps that cross
their supply stripes. The top's share is set by the spacing of the bumps. The
plan assumes pads of 16 um with each rail's bumps 50 um apart. Both figures
come from sign-off's IR check, which the partition runs with its own M5 pins
as sources and the top with the bumps.


------------------------------------------------------------------------------
8  Technology set-up
------------------------------------------------------------------------------

8.1  Contents
=============

A script builds the technology set-up from the installed kit at build time.
It only restricts cells and layers or adds margin, so the kit's decks apply
unchanged. It writes the cell lists, the layer RC used before extraction, the
stage margins, and a make include for the flow at each level.

The cells that the flow may not use are listed in the following table, with
the reason for each. The script stops if a pattern matches no cell of the
kit.

======================== ====================================================
Pattern                  Reason
======================== ====================================================
``*x1p*``, ``*xp*``      fractional-drive cells, with poor pin access
``DFFHQx4``, ``DFFLQx4`` no scan twin, so they could never join a chain
``SDF*``                 scan flip-flops are swapped in after the floorplan
``ICG*``                 clock gates come only from the clock gate wrapper
``DHL*``, ``DLL*``       no latch is intended in the design
======================== ====================================================

The threshold flavours are LVT, RVT and SLVT, with LVT first, so that the
flip-flops, tie cells, taps and clock buffers are LVT. SLVT is held to at
most 28% of the instances. Timing repair reaches for SLVT where time is
short, so the share is counted after each repair, and above the cap the SLVT
cells with the most slack go back to LVT, which has the same footprint.

8.2  Layer RC
=============

The layer resistance and capacitance before extraction start from the kit's
values for each layer and via. Each layer's values are multiplied by a
correlation factor, which makes its R and C equal to extraction by OpenRCX
on a routed layout. The layer RC check must find every judged layer's R and
C within 5% of extraction, M2 to M5 in the partition and M6 and M7 at the
top. The factors are listed in the following table.

======= ======== ======== ======== ======== ======== ========
Factor  M2       M3       M4       M5       M6       M7
======= ======== ======== ======== ======== ======== ========
R       0.643    0.861    0.888    0.984    1.001    0.998
C       0.947    1.025    1.024    1.060    1.042    0.996
======= ======== ======== ======== ======== ======== ========

The resistance factors come from a least-squares fit of each net's
extracted R on its drawn length per layer and its vias, on the partition and
the top routed on 20 December 2026. The fit explains all of R. The
capacitance factors come from OpenRCX's own capacitance, laid back onto the
wire segments of an unmerged extraction and divided by each layer's drawn
length. Those of M2 to M5 are taken from the partition routed at 00:11 on
21 December and that of M7 from the top routed at 00:18. M6's capacitance
per um moved by 8% between three tops routed on 23 December, so its
factor is the midpoint of their three fits, within 4.2% of each. The
segment split gives the same capacitance per um on two layouts of the
partition within 0.4% on every layer, where a per-net fit of capacitance,
used before, moved M2 by 19%. The top's M2 to M5 take the partition's
factors. The Fraser-RQD correlation record names the runs and gives the
derivation.

The partitions are abstracts without metal in the layer RC check's
extraction of the top, so the factors of M6 and M7 hold for top wires with
nothing below them over the partitions. Each level's layer RC lists only
the layers that the level routes on, and the set-up rewrites it only when
its content changes, so a change to the factors of M6 and M7 does not redo
the partition's layout.

The global-route estimate charges capacitance over more wire than is drawn
later, because it prices each net's Steiner tree before detours and layer
changes are settled. Each layer's capacitance in the layer RC is therefore
divided by the level's length factor, the wire that the estimate charges
over the wire drawn: 1.172 in the partition and 1.139 at the top. The
wire estimate for signals is the mean of the level's signal layers (M2 to M5
in the partition, M2 to M7 at the top), and for clocks the mean of the clock
layers (M4 and M5, and M4 to M7). The kit's own clock estimate (51 ohm/um)
lies well above the resistance of M4 and M5, which the tree uses, and would
overstate clock wire delay.

The global-route estimate charges a clock wire the capacitance per micron
of its layer, as it does a signal wire, while extraction gives the tree's
wires less: they have fewer neighbours, and the trunk's non-default rule
doubles their spacing. The set-up therefore gives the global-route estimate
one capacitance factor for the clock nets with the non-default rule and one
for the other clock nets (``clock_rc.tcl``), and the global-route step
scales those nets' estimated capacitance by them; signal nets keep the
estimate. The factors are the sign-off extraction's clock-net capacitance
over the estimate's on the clean-checkout build of commit 14a2d36, as the
fitting script of the set-up (``scripts/clock_rc_fit.py``) gives them.

========== ================= ==================
Level      Trunk (NDR) nets  Other clock nets
========== ================= ==================
Partition  0.742             0.870
Top        0.841             0.849
========== ================= ==================

Global route holds back a share of each layer's tracks for pin access and
vias. The platform's share of 0.25 on every layer left the partition's
global route 778 tracks over in the channels between the banks, and the
nets of the accumulators' paths, led round them, were estimated up to half
again as heavy as detailed routing drew them. The partition therefore holds
back 0.25 on M2, where the pins are reached, and 0.15, 0.10 and 0.05 on M3,
M4 and M5 (``GRT_LAYER_ADJUSTMENTS`` in its route settings); the top keeps
the platform's share, with 0.10 on M6 and M7.

The correlation record keeps each layer's R and C against extraction, the
slack of the worst 1,000 endpoints after global route against sign-off
(within 30 ps on average), and each stage's slack loss to sign-off against
its margin, at both levels.

8.3  Stage margins
==================

Each stage repairs timing to its own margin, which covers the slack that the
later stages are expected to take away before sign-off. The margin of a
stage is the sum of the losses of every step after it. The steps and their
estimated losses are listed in the following table, latest step first.

============================================== ============ ===========
Step after the stage                           Setup loss   Hold loss
============================================== ============ ===========
Extraction against the set-up's layer RC       10 ps        5 ps
Detailed route against global route            10 ps        5 ps
Global route against placement estimates       15 ps        5 ps
Real clock tree against the ideal clock        15 ps        none
Placement against the floorplan's netlist      10 ps        none
============================================== ============ ===========

The extraction loss is 5% of the wire share (about 200 ps) of a critical
path. The clock-tree loss is local skew beyond the uncertainty, which stays
in the constraints at every stage. Hold is not repaired before the tree is
built. The resulting margins are listed in the following table.

========== ============ ===========
Stage      Setup margin Hold margin
========== ============ ===========
floorplan  60 ps        0
place      50 ps        0
cts        35 ps        15 ps
grt        20 ps        10 ps
route      10 ps        5 ps
========== ============ ===========

The margin after global route (20 ps) stays inside the 30 ps by which the
worst 1,000 endpoints may differ from sign-off.

At the top the tree takes more than local skew from two kinds of path. A
port budget counts from the registers' mean clock arrival, about 650 ps at
SS, so the 5% derates on the clock paths and the registers' spread of
25 ps about the mean take 60 ps or more from a port path. A clock gate's
clock arrives ahead of the registers behind it, which takes up to about
250 ps from the path to its enable. Placed with ideal clocks alone, the top
routed at 19:26 on 23 December read 140.5 ps at placement and 69.0 ps at
sign-off, 71.5 ps over the placement margin. The top's layout constraints
(``constraints/fraser_rqd_flow.sdc``) therefore add 100 ps of setup
uncertainty on both clocks until the tree is built, and the constraints
read behind the tree remove it. The partition keeps every stage inside its
margin without such an allowance.

Before placement the cells have no location, so the floorplan stage is
judged on a trial timing-driven placement with the placement stage's wire
repair, between the placed partitions and SRAMs. Timed with no wires at
all, the top's floorplan read 92 ps better than sign-off, since the wires
across the channels were left out.

8.4  Use by a later block
=========================

A later block on this flow builds its set-up by running the set-up script
for its own level, after adding the level's routing and clock layers and
its length factor. The do-not-use list and the threshold order follow from
the kit and the scan flow and carry over; the script stops if a pattern
matches no cell. The SLVT cap of 28% is the specification's limit, not a
measurement. The resistance factors depend only on the kit's rules and
carry over. The capacitance factors follow the routing density, and the
length factor the nets' shapes, so both must be measured again on the
block's first routed layout with the layer RC check and the global-route
correlation check (which also judges the 30 ps limit). The clock-net
factors follow the tree's rules and neighbours: they are fitted again with
the fitting script from the block's global-route estimate and its sign-off
extraction. The layer shares follow the block's congestion: a block whose
global route ends far over its capacity while detailed routing finishes
clean leads its critical nets round, and reads pessimistic at global
route. The stage margins are
the summed losses of the later steps and must be derived again from the
block's own stage record against its sign-off.


------------------------------------------------------------------------------
9  Scan
------------------------------------------------------------------------------

Every flip-flop is a scan flip-flop (``SDFHx1``, RVT but for a few dozen
that repair sizes or moves to LVT) after the floorplan,
which gives full scan in both levels. Each partition has eight chains, of
1,856 or 1,857 flip-flops as built, stitched by location after a first
global placement. The top has 16 chains. Chain *i* runs through engine
chains 3 *i*, 3 *i* + 1 and 3 *i* + 2 of the 48 (engine *e*, chain *c* is
number 8 *e* + *c*) and a share of the top's own flip-flops, 6,153 to 6,155
flip-flops a chain as built. At 100 MHz a load takes about 62 us. The wiring between partition chains is in the
top's RTL, and the flow stitches the top's own flip-flops.

The kit's scan flip-flop has only an inverting output, so chains may invert.
In shift mode both clock ports carry one clock, so a chain that passes from
the ``clk_core`` tree to the ``clk_fabric`` tree is timed and repaired for
hold like any shift path, and no lockup latch is used. The top's own
flip-flops of both domains are stitched by location. No chain ends
on the first stage of a synchronizer. In ``scan_mode`` the core reset
synchronizer is bypassed. A script simulates a shift through every chain at
both levels.


------------------------------------------------------------------------------
10  Clock gating
------------------------------------------------------------------------------

Register groups of 32 bits or more that hold their value for many cycles are
clock-gated through the wrapper ``rqd_clock_gate`` (``ICGx1_ASAP7_75t_R``),
with ``scan_en`` on its test enable so that every gated register shifts in
shift mode. Synthesis infers no further gates. The gated groups are listed in
the following table.

===================== =========================== ============================================
Level                 Group                       Enabled when
===================== =========================== ============================================
Engine                HDPC accumulators, y and    an HDPC operation runs, only in the tail
                      each hd row
Engine                each 512-bit accumulator    an operation updates it
Engine                input buffer symbols        a beat is written
Engine                reducer row slots           the slot's row is loaded or updated
Engine                tail coefficient rows       the tail updates them
Top                   dispatch bus stages         a beat moves through the stage
Top                   collector merge stages      a beat moves through the stage
===================== =========================== ============================================

The pass-through stages are not gated, because they take a beat in every
cycle. Each gate stands next to the registers it drives, and its enable path
has the period less the insertion delay of the subtree behind the gate.


------------------------------------------------------------------------------
11  Spare cells
------------------------------------------------------------------------------

Both levels carry spare cells, so that a change after tape-out can be made
in the metal layers alone. The spares stand in modules, and each module
holds the kinds in the following table. The kit has no two-input
multiplexer, so an AO22 with one spare inverter on its select serves as one.

============== ============================ ========= ========================
Kind           Cell                         Partition Top
============== ============================ ========= ========================
XOR2, XNOR2    ``XOR2x2``, ``XNOR2x2``      3 each    2 each
NAND2, NOR2    ``NAND2x1``, ``NOR2x1``      2 each    2 each
AND2, OR2      ``AND2x2``, ``OR2x2``        2 each    2 each
AOI21, AOI22   ``AOI21x1``, ``AOI22x1``     1 each    1 each
OAI21, OAI22   ``OAI21x1``, ``OAI22x1``     1 each    1 each
Multiplexer    ``AO22x1``                   2         2
Inverter       ``INVx1``, ``INVx3``         2 each    2 each
Buffer         ``BUFx2``, ``BUFx4``         2 each    2 each
Scan flip-flop ``SDFHx1`` on ``clk_core``   2         2
Scan flip-flop ``SDFHx1`` on ``clk_fabric`` none      2, near fabric registers
Tie            ``TIELOx1``                  4         4
============== ============================ ========= ========================

Every spare is RVT, the threshold of the flip-flops and of most of the
logic, so the SLVT share of each level only falls. Every input of a spare
gate or flip-flop is tied low through one of the module's own tie cells, and
every output is left open. The gates and the tie nets are ``dont_touch``, so
that repair neither sizes nor buffers them. A change takes a spare by
cutting its input from the tie and wiring it to the logic, which touches only
metal and vias.

The spare flip-flops hang on their clock's root net before the tree is
built, so that the tree builder clocks and balances them with the
registers around them. They are not ``dont_touch``, because the tree builder
cannot drive a sink so marked. Their D, SI and SE inputs are tied low, and
no chain passes through them. A spare flip-flop joins a chain in metal: the
chain is cut between the two chain flip-flops nearest to it, the first one's
output goes to the spare's SI, the spare's QN goes to the second one's SI,
and SE moves from the tie to the scan-enable net of those neighbours. The
kit's scan flip-flop has only an inverting output, so the chain's polarity
after that point inverts, and the chain record and the shift check change
with it. In the partition every spare flip-flop takes ``clk_core``, the
partition's only clock. At the top every module has two on ``clk_core``, and
the modules within 65 um of a ``clk_fabric`` register have two on
``clk_fabric`` as well. No other module gets them, because sinks far from
the register block would lengthen the fabric tree, and with it the AHB port
paths, which carry the top's worst setup path.

A script places the modules once global placement has spread the logic. It
first picks module sites, on a 5 um grid in the rows, until every register
of the level lies within 40 um of one, taking the site that covers the most
uncovered registers each time. It then adds modules among the registers of
the reducer, the block control, the tail sequencer and the control port in
the partition until the spares reach 1.5% of the cells, since a late fix is
most likely in control logic. The top's coverage alone gives it more than
that. Legalization and repair then move cells by a few micrometres, which
the 10 um between the 40 um of placement and the 50 um target leave room
for. The project's spare check measures the count, the kinds, the ties and
the distance of every register to the nearest module that serves its clock
on each level's layout. The figures as built are given in the release 2.0
run record.
