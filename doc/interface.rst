==============================================================================
Fraser-RQD ports and registers
==============================================================================

Fraser-RQD is one RaptorQ decoder cluster of the packet-FEC offload chip. Its
top level (``fraser_rqd``) takes encoding symbols from the classifier on a
256-bit stream, decodes source blocks in six engine partitions
(``rqd_engine``), and sends the recovered source symbols to the DMA on a
second 256-bit stream. Software reaches the cluster through a 32-bit
AHB-Lite slave. The cluster also carries the host interface's 512-bit bus to
the encoder cluster through two register stages.

This document gives what is seen at the ports and registers of both levels.
The design itself, its clocks, floorplan and budgets are given in the
Fraser-RQD specification. The decode algorithm is given in Decode algorithm
and cycle budget.


------------------------------------------------------------------------------
1  Clocks and resets
------------------------------------------------------------------------------

The cluster has two functional clocks. ``clk_core`` runs at 820 MHz (1.219 ns)
and clocks every port except the AHB-Lite slave. ``clk_fabric`` runs at
400 MHz (2.5 ns), is asynchronous to ``clk_core``, and clocks the ``ahb_``
ports. In shift mode both clocks run at 100 MHz. Other frequencies are
allowed while the ``clk_fabric`` period is shorter than three ``clk_core``
periods. The bounds of 16 wait states and eight ``clk_fabric`` cycles hold at
the nominal frequencies.

The two resets are listed in the following table.

=============== ======= ============================= ==========================================
Reset           Active  Timing                        Domain
=============== ======= ============================= ==========================================
``rst_core_n``  low     asserted asynchronously,      engines, dispatcher, collector, core side
                        released through a two-stage  of the control crossing
                        synchronizer on ``clk_core``
``ahb_hresetn`` low     synchronous to ``clk_fabric`` AHB-Lite slave, fabric registers, fabric
                                                      side of the control crossing
=============== ======= ============================= ==========================================

A reset of one domain alone has the effects given in the following table.
The pass-through stages have no reset and are not affected by either reset.

=================================== =========================================== ===========================================
Item                                ``rst_core_n`` alone                        ``ahb_hresetn`` alone
=================================== =========================================== ===========================================
``sym_in_ready``                    falls at a ``clk_core`` edge as given       0 for first beats within four ``clk_core``
                                    below, and is 0 up to the second edge after cycles, because CTRL.ENABLE is cleared
                                    the synchronized reset is released
``sym_out_valid``                   0, and a symbol cut by the reset is not     not affected
                                    completed
Engines, dispatcher, collector      return to their reset state, and every      keep running, and blocks in progress finish
                                    block in progress is lost, not counted
Random-number tables                keep their contents                         keep their contents
TABLE_ADDR, IDLE_TIMEOUT, counters  reset to 0                                  not affected
CTRL, IRQ_STATUS, IRQ_ENABLE        not affected                                reset to 0
Control crossing                    both FIFOs are emptied on both sides        both FIFOs are emptied on both sides
AHB-Lite slave                      core-bound accesses get ERROR               in reset, with ``ahb_hreadyout`` at 1 and
                                    (section 6.3), STATUS.CORE_RESET is 1       ``ahb_hresp`` at 0
``ahb_irq``                         not affected                                0
=================================== =========================================== ===========================================

No port accepts a transfer while the logic behind it is in reset. A ready
output (``sym_in_ready``, and ``din_ready`` of each engine partition) changes
only at a rising edge of ``clk_core``, also when the core reset is asserted.
The logic behind such a port takes the synchronized core reset through a
register of its own, without an asynchronous reset. Ready falls at the edge
at which this register samples the reset asserted, and the logic behind the
port resets at the next edge. A beat transferred at the edge at which ready
falls is therefore taken by logic that is not yet in reset, and is then lost
with the core state like any other beat in progress. The register samples
the reset at the first ``clk_core`` edge after ``rst_core_n`` is asserted, or
at the second when the assertion falls within the set-up time of the first.

A command word in a crossing FIFO is either applied whole before the reset
or dropped, never applied in part or twice.


------------------------------------------------------------------------------
2  Ports of the cluster
------------------------------------------------------------------------------

The ports of ``fraser_rqd`` are listed in the following table. No parameter
of the top is overridden.

================= ====== ===== ============== ===================================================
Port              Dir    Width Clock          Description
================= ====== ===== ============== ===================================================
``clk_core``      in     1                    core clock
``rst_core_n``    in     1     asynchronous   core reset
``clk_fabric``    in     1                    fabric clock
``ahb_hresetn``   in     1     ``clk_fabric`` AHB bus reset
``sym_in_valid``  in     1     ``clk_core``   ingress beat valid
``sym_in_ready``  out    1     ``clk_core``   ingress beat accepted when high with valid
``sym_in_first``  in     1     ``clk_core``   first of the two beats of a symbol
``sym_in_data``   in     256   ``clk_core``   symbol bytes, see section 3.1
``sym_in_flow``   in     5     ``clk_core``   flow number 0 to 31, first beat
``sym_in_sbn``    in     8     ``clk_core``   source block number, first beat
``sym_in_esi``    in     16    ``clk_core``   encoding symbol ID, first beat
``sym_in_k``      in     7     ``clk_core``   K of the block, 1 to 101, first beat
``sym_out_valid`` out    1     ``clk_core``   egress beat valid
``sym_out_ready`` in     1     ``clk_core``   egress beat taken when high with valid
``sym_out_first`` out    1     ``clk_core``   first of the two beats of a recovered symbol
``sym_out_data``  out    256   ``clk_core``   symbol bytes, same order as the ingress
``sym_out_flow``  out    5     ``clk_core``   flow number, valid on both beats
``sym_out_sbn``   out    8     ``clk_core``   source block number, valid on both beats
``sym_out_esi``   out    16    ``clk_core``   ESI of the recovered source symbol (below K), both beats
``ahb_hsel``      in     1     ``clk_fabric`` slave select
``ahb_haddr``     in     12    ``clk_fabric`` byte address in a 4 KB window
``ahb_htrans``    in     2     ``clk_fabric`` transfer type
``ahb_hwrite``    in     1     ``clk_fabric`` write when high
``ahb_hsize``     in     3     ``clk_fabric`` transfer size, only 3'b010 (32 bits) is supported
``ahb_hwdata``    in     32    ``clk_fabric`` write data
``ahb_hready``    in     1     ``clk_fabric`` previous transfer complete
``ahb_hreadyout`` out    1     ``clk_fabric`` this slave's transfer complete
``ahb_hresp``     out    1     ``clk_fabric`` 0 OKAY, 1 ERROR
``ahb_hrdata``    out    32    ``clk_fabric`` read data
``ahb_irq``       out    1     ``clk_fabric`` level interrupt, high while an enabled status bit is set
``pt_in_valid``   in     1     ``clk_core``   host bus valid, no handshake
``pt_in_data``    in     512   ``clk_core``   host bus data
``pt_out_valid``  out    1     ``clk_core``   ``pt_in_valid`` two cycles later
``pt_out_data``   out    512   ``clk_core``   ``pt_in_data`` two cycles later
``scan_en``       in     1     shift          shift enable
``scan_mode``     in     1     shift          test mode, bypasses the reset synchronizer
``scan_in``       in     16    shift          chain inputs
``scan_out``      out    16    shift          chain outputs
================= ====== ===== ============== ===================================================


------------------------------------------------------------------------------
3  Symbol streams
------------------------------------------------------------------------------

3.1  Beats
==========

A symbol of 64 bytes is carried as exactly two beats of 256 bits. The first
beat has ``*_first`` = 1 and carries bytes 0 to 31, with byte 0 in bits 7:0.
The second beat has ``*_first`` = 0 and carries bytes 32 to 63. A beat is
transferred at a rising edge of ``clk_core`` at which valid and ready are both
1. Once valid is 1, the sender holds valid and every signal of the stream
until the beat is transferred. The two beats of a symbol may be separated by
idle cycles on the ingress. The egress sends the second beat of a symbol
before any beat of another symbol, and keeps ``sym_out_valid`` at 1 between
the two beats.

The header fields of the ingress (``sym_in_flow``, ``sym_in_sbn``,
``sym_in_esi``, ``sym_in_k``) are sampled on the first beat and ignored on the
second. Every symbol of one block must carry the same K. The engine uses the
K of the first symbol that it accepts for the block. A symbol whose ESI is
below K is a source symbol, and any other is a repair symbol. The classifier
never sends K outside 1 to 101, and the outcome of such a symbol is not
defined.

3.2  Ingress alignment
======================

After a core reset the dispatcher discards ingress beats until it sees one
with ``sym_in_first`` = 1. A second beat that arrives without a first beat
before it is taken, dropped and counted in DROP_MISALIGNED. A first beat that
arrives while a second beat is expected drops the held first beat, which is
counted in DROP_MISALIGNED, and starts a new symbol. Such a first beat is
taken and starts a symbol whatever the value of CTRL.ENABLE. A dropped beat is
always taken, so that the stream never stalls on it. A misaligned beat is
counted when the dispatcher reaches it in arrival order. In release 1.1 each
count of DROP_MISALIGNED also sets IRQ_STATUS.MISALIGNED (section 7).

``sym_in_ready`` is driven from registers and follows the reset rule of
section 1, with the ingress as the logic behind the port. After the
synchronized core reset is released it stays 0 at least until the second
``clk_core`` edge. It is also 0 while a first beat is expected and CTRL.ENABLE
is 0. A second beat is taken after its first beat was taken, whatever the
value of CTRL.ENABLE. Whether a beat is taken depends only on the dispatcher's
state, never on the beat's own signals, so the dispatcher takes a first beat
before it decodes the header, and holds ``sym_in_ready`` at 0 while a decision
waits.

3.3  Dispatch of a symbol
=========================

The dispatcher handles one symbol at a time, in arrival order. Each of the 32
flows has a record of the last finished source block number, which is empty
after a core reset. A block is finished when it completes or fails. Source
block numbers are compared in serial number arithmetic on 8 bits. Block *b*
is newer than block *a* when (*b* - *a*) mod 256 lies in 1 to 127, and *b* is
at or before *a* otherwise. At a distance of 128 each block is at or before
the other. Along a flow, each new block's SBN must be newer than the previous
block's, which the classifier ensures. A new object on a flow continues from
the flow's last SBN.

The rules for a symbol of flow *f* and block *b* are applied in the order of
the following table. The first rule that matches decides.

==== =========================================== ================================================
Rule Condition                                   Outcome
==== =========================================== ================================================
1    *b* is at or before the record of *f*       dropped, counted in DROP_LATE, IRQ_STATUS.LATE
2    an engine bound to (*f*, *b*) is in COLLECT forwarded to that engine when its row bus tap is
     or BUSY                                     empty. The ingress waits only for that engine's
                                                 input, which always drains.
3    an engine bound to (*f*, *b*) is in TAIL,   dropped, counted in DROP_LATE, IRQ_STATUS.LATE
     is being aborted or has finished
4    an engine is bound to another block *a* of  dropped, counted in DROP_LATE, IRQ_STATUS.LATE
     *f*, in any state, and *b* is at or before
     *a*
5    engines hold blocks of *f* older than *b*   the ingress waits while any of them is BUSY.
     that are not in TAIL                        Otherwise they are all aborted and fail
                                                 (section 3.5), then rule 6 applies. An older
                                                 block of *f* in TAIL is left to finish.
6    an engine is IDLE, unbound, and its tap is  *b* is bound to an IDLE engine and the symbol is
     empty                                       forwarded. Which IDLE engine is chosen is free.
7    a bound engine is in TAIL or BUSY, is being the ingress waits (``sym_in_ready`` = 0) and the
     aborted or has finished                     rules are applied again in the next cycle
8    otherwise                                   dropped, counted in DROP_NO_ENGINE,
                                                 IRQ_STATUS.NO_ENGINE
==== =========================================== ================================================

An engine counts as BUSY for these rules while it reports BUSY, while its tap
still holds a beat for it, in the cycle after its tap hands over a second
beat, and from its binding until it first leaves IDLE. Only an engine that
reports COLLECT and does not count as BUSY is aborted, for a newer block of
its flow or for the idle time-out, so no block is aborted while it holds
work that can still raise its rank. A symbol that waits under rule 5 or 7 is
checked again from rule 1 in each cycle, so it is dropped as late once the
record of its flow reaches its block.

When no decision waits, the first beat of a symbol is forwarded two
``clk_core`` cycles after its second beat is taken.

The ingress holds up to two symbols ahead of the dispatcher's decision, so
while a decision waits, up to four beats after the waiting symbol's own can
still be taken before ``sym_in_ready`` stays at 0.

A symbol that is dropped is taken whole (both beats). Each dropped symbol is
counted once.

3.4  Block completion
=====================

An engine completes its block when every lost source symbol of the block has
left the engine. It then returns to IDLE, BLOCKS_DONE counts the block, and
the record of the block's flow is set to its source block number, unless the
record already holds a newer block. A block whose source symbols were all
received completes without sending a symbol.

With the egress ready, the last beat of the last recovered symbol of a
K' = 101 block with ten lost source symbols leaves the egress at most
53,400 + 1,000 *n* ``clk_core`` cycles after the ingress takes the second beat
of the symbol that brings the block to full rank, where *n* is the number of
symbols of the block that the ingress takes after that one. Symbols of other
flows that wait ahead of it at the dispatcher under rule 5 or 7 of section 3.3
add at most 80,000 cycles in all, because the dispatcher forwards no symbol
while one waits, and every engine then reaches IDLE, or COLLECT without work,
within that time (at most 42 rows, two tails that find the rank short, a tail
and 101 recovered symbols). Typically the last beat leaves 3,300 to 3,800
cycles after that second beat. The bound adds the worst case of each part,
with the six engines sharing the egress:

=========== ===================================================================
Cycles      Part
=========== ===================================================================
100         the symbol's way from the ingress to the engine
34,000      up to 16 rows of the block held ahead of it (one in the dispatcher,
            one in the tap, two in the engine's input, seven in the row builder
            and five in the row reducer), its own row and the 17 LDPC rows. A
            row takes at most 128 reduce steps of seven cycles (four in the
            ring, three in the symbol unit for two operations and a bank
            conflict) and 100 cycles in the row builder, so at most 1,000.
1,000 *n*   the rows of the *n* later symbols
9,000       one tail that finds the rank short, which can start while the
            symbol waits in the engine's input
9,300       the tail: back-substitution of *P* pivots in at most
            *P* (*P* - 1) / 2 + 5 *P* + 16 cycles, two HDPC passes of 273
            cycles and 20 to close them, and per free column 22 cycles of
            dense solve and 29 of free-column symbols, largest with one free
            column
1,000       re-encoding and sending the ten symbols, at most 60 cycles each,
            with up to five symbols of other engines ahead of each at the
            collector
=========== ===================================================================

The recovered symbols of one block leave the egress in increasing ESI order.
Each lost source symbol (ESI below K and not received) is sent exactly once.
A source symbol that the engine took is never sent. One dropped under rule 3
is sent as recovered. The collector takes whole symbols through a chain of
merge stages, so the symbols of blocks that complete at the same time are
interleaved, and the order between engines is free. The DMA matches symbols
by flow, source block number and ESI.

3.5  Block failure
==================

A block fails when the dispatcher aborts it, for one of two reasons:

* a symbol of a newer block of the same flow arrives while the block is in
  COLLECT (rule 5 of section 3.3)
* the block has been in COLLECT for IDLE_TIMEOUT cycles of ``clk_core``
  without a symbol being forwarded to its engine, and IDLE_TIMEOUT is not 0.
  Cycles in which a symbol waits under rule 2, 5 or 7 of section 3.3 are not
  counted, because the block's next symbols may be held behind it. The abort
  is issued between IDLE_TIMEOUT and IDLE_TIMEOUT + 16 counted cycles after
  the last forwarded beat, or after the binding if no further symbol came.
  If the engine still counts as BUSY then, the abort follows once it no
  longer does. A block that returns to COLLECT from TAIL counts from its
  return.

A failed block is counted in BLOCKS_FAILED, sets IRQ_STATUS.FAILED, and sets
the record of its flow as a completed block does. Its engine sends no symbol
of it. An engine that is being aborted returns to IDLE within 16 cycles.

An engine in TAIL is never aborted. If its dense solve finds the rank short,
it returns to COLLECT and takes symbols of its block again. Symbols that
were dropped under rule 3 while it was in TAIL are not recovered. If a newer
block of the same flow was bound in the meantime, the older block is
released only by the idle timeout.

3.6  Egress
===========

``sym_out_valid`` is 0 while the core is in reset. A recovered symbol whose
first beat was taken before a core reset is not completed. The DMA discards
an incomplete symbol when a new first beat arrives. After a core reset the
first egress beat always has ``sym_out_first`` = 1.

While ``sym_out_ready`` is 0 the collector holds its beat, the engines hold
their recovered symbols, and an engine that cannot send stays in TAIL. No
recovered symbol is lost to back-pressure. Because a new binding waits for an
engine in TAIL (rule 7 of section 3.3), back-pressure on the egress can hold
the ingress.


------------------------------------------------------------------------------
4  Pass-through
------------------------------------------------------------------------------

``pt_out_valid`` and ``pt_out_data`` equal ``pt_in_valid`` and ``pt_in_data``
of exactly two ``clk_core`` cycles earlier. The bus has no handshake, so
every beat is carried. The two register stages have no reset. Their contents
are unknown for the first two cycles after ``clk_core`` starts, and neither
reset changes them. While ``scan_en`` is 1 the stages hold scan data, so
``pt_out_valid`` and ``pt_out_data`` are undefined until two cycles after
``scan_en`` returns to 0.


------------------------------------------------------------------------------
5  Scan ports
------------------------------------------------------------------------------

The cluster has two modes, given in the following table.

======== =========== ============= ========================================
Mode     ``scan_en`` ``scan_mode`` Clocks
======== =========== ============= ========================================
func     0           0             ``clk_core`` 820 MHz, ``clk_fabric`` 400 MHz
shift    1           1             both 100 MHz
======== =========== ============= ========================================

Chain *i* (0 to 15) runs from ``scan_in[i]`` to ``scan_out[i]`` through three
engine chains and a share of the top's own flip-flops. The engine chains of
top chain *i* are those with 8 *e* + *c* equal to 3 *i*, 3 *i* + 1 and
3 *i* + 2, in that order, where *e* is the engine and *c* its chain. In
``scan_mode`` the core reset synchronizer is bypassed, so that ``rst_core_n``
drives the synchronized core reset directly. In the RTL ``scan_out`` is tied
to 0, and the flow stitches the chains. Chains may invert, because the kit's
scan flip-flop has only an inverting output.

The chains hold 6,153 to 6,155 flip-flops each in release 1.0. Release 1.1
adds the nine flip-flops of IRQ_STATUS and IRQ_ENABLE bit 3 and of their
request line to chains 9 (four), 11 (four) and 12 (one), which then hold
6,158, 6,158 and 6,155 flip-flops; the longest chain takes 6,158 shift
cycles. Fraser-RQD integration notes, sections 6 and 10, list the chains.


------------------------------------------------------------------------------
6  AHB-Lite slave
------------------------------------------------------------------------------

6.1  Transfers
==============

The slave follows AHB-Lite. A transfer starts with an address phase in a
cycle in which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1
(NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY response and
have no effect. Write data is taken in the data phase. Read data is valid in
the last cycle of the data phase. ``ahb_hrdata`` is never unknown after
reset, and its value outside that cycle has no meaning.

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` = 0 and
``ahb_hresp`` = 1, the second with both 1. The following transfers get
ERROR and have no effect:

* any transfer with ``ahb_hsize`` other than 3'b010
* any transfer with ``ahb_haddr[1:0]`` other than 0
* any transfer to an address that is not in the register map of section 7
* a core-bound transfer while the core is in reset (section 6.3)

6.2  Fabric and core-bound transfers
====================================

A transfer to a register of the fabric domain completes without wait states.
A write to CTRL takes one wait state, in which the slave reads bit 1 of its
data. A write updates the register at the end of its data phase, so a read of
the same register in the next transfer returns the new value.

A core-bound transfer is one to a register of the core domain (section 7),
or a write to CTRL with bit 1 set. It is carried to the core through the
command FIFO of the control crossing, applied there, and answered through
the response FIFO. The slave inserts wait states (``ahb_hreadyout`` = 0,
``ahb_hresp`` = 0) until the response has returned, and then ends the
transfer with OKAY. A core-bound write has taken effect in the core when its
transfer ends. At most one core-bound transfer is in flight. The number of
wait states is not fixed. With both clocks at their nominal frequencies it is
at most 16.

6.3  Core reset seen from the bus
=================================

STATUS.CORE_RESET reads 1 from at most three ``clk_fabric`` cycles after
``rst_core_n`` is asserted, and returns to 0 only after the core's
synchronized reset has been released and both crossing FIFOs are empty, at
most seven ``clk_fabric`` cycles after ``rst_core_n`` is released at the
nominal frequencies. A fabric reset does not change it, so it is valid in the
first cycle after one, once ``clk_fabric`` has run for two cycles after
power-up.
While it is 1, a core-bound transfer gets ERROR without wait states beyond
the ERROR response, and nothing enters the command FIFO. A write to CTRL with
CLEAR gets the one wait state of section 6.2 before its ERROR. A core-bound
transfer that is waiting when the core reset is asserted ends with ERROR.
Whether such a write took effect before the reset is not defined. Only a
table word can keep the effect, because the reset clears every other core
register.

A core-bound transfer whose address phase falls in the first cycle in which
STATUS.CORE_RESET reads 0 is carried out and gets OKAY. Fabric registers can
be read and written while the core is in reset.

6.4  Fabric reset
=================

``ahb_hresetn`` is used directly as a synchronous reset. A transfer whose
address phase falls in the first cycle after ``ahb_hresetn`` rises is taken.
A core-bound transfer abandoned by a fabric reset is dropped if its command
is still in the FIFO, and applied whole if the core has taken it.


------------------------------------------------------------------------------
7  Register map
------------------------------------------------------------------------------

The registers are 32 bits wide at byte addresses in the 4 KB window. They are
listed in the following table for release 1.1. Release 1.0 has the same
registers at the same addresses, with the differences given in section 7.1.
Unused bits read 0 and ignore writes, and software must write them as 0. A write
to a read-only register is ignored and gets OKAY. A read of a write-only
register returns 0. Counters are 32 bits and wrap to 0.

============= ======================= ======== ====== =========== ==================================================
Address       Name                    Domain   Access Reset value Description
============= ======================= ======== ====== =========== ==================================================
0x000         ID                      fabric   RO     0x52514431  "RQD1"
0x004         CTRL                    fabric   RW     0x00000000  bit 0 ENABLE, bit 1 CLEAR (reads 0)
0x008         STATUS                  fabric   RO     see text    bit 0 CORE_RESET, bit 1 COMMAND_PENDING
0x00C         IRQ_STATUS              fabric   W1C    0x00000000  bit 0 FAILED, bit 1 NO_ENGINE, bit 2 LATE,
                                                                  bit 3 MISALIGNED (release 1.1)
0x010         IRQ_ENABLE              fabric   RW     0x00000000  bits 3:0, one for each IRQ_STATUS bit
                                                                  (bits 2:0 in release 1.0)
0x014         IDLE_TIMEOUT            core     RW     0x00000000  cycles of ``clk_core``, 0 disables the timeout
0x018         TABLE_ADDR              core     RW     0x00000000  bits 9:0 table word address, bits 9:8 table
0x01C         TABLE_DATA              core     WO     none        word for all six engines
0x020         BLOCKS_DONE             core     RO     0x00000000  blocks completed
0x024         BLOCKS_FAILED           core     RO     0x00000000  blocks failed
0x028         DROP_NO_ENGINE          core     RO     0x00000000  symbols dropped under rule 8 of section 3.3
0x02C         DROP_LATE               core     RO     0x00000000  symbols dropped under rules 1, 3 and 4
0x030         DROP_MISALIGNED         core     RO     0x00000000  beats dropped under section 3.2
0x040 + 4 *n* ENGINE_STATUS *n*       core     RO     0x00000000  STATUS of engine *n* (0 to 5), section 8.3
0x060 + 8 *n* ENGINE_BUSY *n*         core     RO     0x00000000  BUSY_CYCLES of engine *n* (0 to 5), section 8.3
0x064 + 8 *n* ENGINE_SYMBOLS *n*      core     RO     0x00000000  SYMBOLS_IN of engine *n* (0 to 5), section 8.3
============= ======================= ======== ====== =========== ==================================================

The remaining addresses (0x034 to 0x03C, 0x058 to 0x05C and 0x090 to
0xFFC) are not mapped.

CTRL.ENABLE lets the dispatcher take new symbols. It reaches the core through
a two-stage synchronizer and takes effect at the next symbol boundary, within
four ``clk_core`` cycles. A core reset does not change it. Writing 1 to
CTRL.CLEAR makes the write core-bound, and clears every counter of the
cluster and of the six engines before the transfer ends. ENABLE is written by
the same transfer when it ends with OKAY, and keeps its value when it ends
with ERROR. A counter event in the cycle of the clear is not counted.

STATUS.CORE_RESET is 1 while the core is in reset (section 6.3).
STATUS.COMMAND_PENDING is 1 while the command FIFO holds a word. STATUS reads
0x00000001 while the core is in reset, and 0x00000000 once the core runs
and no command is pending.

IRQ_STATUS bits are set by core events. FAILED is set with each count of
BLOCKS_FAILED, NO_ENGINE with each count of DROP_NO_ENGINE, LATE with each
count of DROP_LATE, and MISALIGNED with each count of DROP_MISALIGNED. A
``clk_core`` cycle that drops two misaligned beats adds 2 to DROP_MISALIGNED
and is one MISALIGNED event. A bit is set within eight ``clk_fabric`` cycles
of its event, at any event rate up to one event every ``clk_core`` cycle.
Writing 1 clears a bit. When an event and a clear meet in one cycle, the bit
stays set. Events during a fabric reset do not set the bits, but the counters
still count them. ``ahb_irq`` is 1 while any bit of IRQ_STATUS AND IRQ_ENABLE
is 1, and follows a change within one cycle.

Each event reaches the fabric domain as the rise of a request line of its
own, which is held high for three ``clk_core`` cycles and low for at least
three. Events that come while the line is busy are sent with its next rise,
so a bit can be set once for several events. The line of the core side is
reset by the core reset and by the fabric reset brought into the core
domain. The resets act on an event in flight as given in the following
table.

=========================================== ====================================================
Reset and state of the event                Effect on the IRQ_STATUS bit
=========================================== ====================================================
Core reset alone, event waiting behind a    The event is lost and never sets the bit. Its count
busy line                                   is cleared with the counters.
Core reset alone, line high for fewer than  The line falls at the first ``clk_core`` edge after
three ``clk_core`` cycles                   the reset is asserted. The bit may or may not be
                                            set, and is never set twice.
Core reset alone, rise already taken by the The bit is set as for any event. IRQ_STATUS and
fabric registers                            IRQ_ENABLE keep their values through a core reset.
Fabric reset alone, at any point            IRQ_STATUS is 0 when the reset ends. Events from
                                            the assertion of ``ahb_hresetn`` to the third
                                            ``clk_core`` edge after its release may or may not
                                            be sent, and their counts are kept.
=========================================== ====================================================

An access in the first ``clk_fabric`` cycle after either reset ends behaves
as sections 6.3 and 6.4 give. After a fabric reset, a read of IRQ_STATUS
returns the bits set since the reset and a read of IRQ_ENABLE returns 0.
After a core reset, both return the values held before the reset, with the
bits that were set during it.

7.1  Release 1.0
================

Release 1.0 has no MISALIGNED interrupt. Its IRQ_STATUS has bits 2:0 (FAILED,
NO_ENGINE and LATE), and its IRQ_ENABLE has bits 2:0. Bit 3 of both reads 0
and ignores writes, as every unused bit does. The misaligned beats are counted
in DROP_MISALIGNED in both releases. Every other register, address, reset
value and port is the same in both releases.

Software tells release 1.1 from release 1.0 by setting bit 3 of IRQ_ENABLE
and reading it back. Release 1.1 returns bit 3 set and release 1.0 returns
it clear. MISALIGNED can already be set when the test runs (after a core
reset alone, say), so the test must not raise ``ahb_irq`` or disable another
source. The sequence is as follows.

1. Read IRQ_ENABLE and keep its value *e*.
2. Write 0x8 to IRQ_STATUS, which clears MISALIGNED in release 1.1 and has no
   effect in release 1.0.
3. Write *e* OR 0x8 to IRQ_ENABLE and read it back. Bit 3 tells the release.
4. Write *e* to IRQ_ENABLE.

A misaligned beat between steps 2 and 4 raises ``ahb_irq`` in release 1.1,
as it would with MISALIGNED enabled. Software for release 1.0 that writes 1
to bit 3 of IRQ_ENABLE enables MISALIGNED on release 1.1, and a handler that
clears only bits 2:0 then leaves ``ahb_irq`` at 1. A handler clears the bits
that it read from IRQ_STATUS. ID reads 0x52514431 in both releases.

TABLE_ADDR selects a word of the four random-number tables V0 to V3, with the
table in bits 9:8 and the index in bits 7:0. Each write to TABLE_DATA writes
the word at TABLE_ADDR in all six engines and then increments TABLE_ADDR,
which wraps from 0x3FF to 0x000. A full load is one write to TABLE_ADDR and
1,024 writes to TABLE_DATA. The tables are not reset and keep their contents
through both resets. A core reset returns TABLE_ADDR to 0, so a load cut by a
core reset must be restarted.

IDLE_TIMEOUT is read by the dispatcher in every cycle. A new value applies to
the engines' running counts from the cycle in which it is written. A core
reset returns it to 0, so software writes it again after a core reset.


------------------------------------------------------------------------------
8  Engine partition
------------------------------------------------------------------------------

8.1  Ports
==========

The ports of ``rqd_engine`` are listed in the following table. Every port is
on ``clk_core`` and is registered inside the partition. The parameter
``LANES`` is 32 and is not overridden.

=============== === ===== ==============================================================
Port            Dir Width Description
=============== === ===== ==============================================================
``clk_core``    in  1     core clock
``rst_core_n``  in  1     the top's synchronized core reset, registered once, then a synchronous reset
``din_valid``   in  1     symbol beat valid
``din_ready``   out 1     symbol beat taken; 0 in reset, and in TAIL except for a second beat
``din_first``   in  1     first beat of a symbol
``din_data``    in  256   symbol bytes, same order as the cluster's ingress
``din_esi``     in  16    ESI, first beat
``din_k``       in  7     K of the block, first beat
``din_tag``     in  13    {flow[4:0], sbn[7:0]} of the block, first beat
``din_abort``   in  1     one-cycle pulse, abandon the current block
``din_state``   out 2     0 IDLE, 1 COLLECT, 2 TAIL, 3 BUSY
``dout_valid``  out 1     recovered symbol beat valid
``dout_ready``  in  1     recovered symbol beat taken
``dout_first``  out 1     first beat of a recovered symbol
``dout_data``   out 256   recovered symbol bytes
``dout_esi``    out 16    ESI of the recovered symbol, both beats
``dout_tag``    out 13    tag of the block, both beats
``ctl_valid``   in  1     control access, one per cycle, always taken
``ctl_write``   in  1     write when high
``ctl_addr``    in  12    word address, section 8.3
``ctl_wdata``   in  32    write data
``ctl_rdata``   out 32    read data
``ctl_rvalid``  out 1     read data valid, exactly two cycles after a read access
``scan_en``     in  1     shift enable
``scan_mode``   in  1     test mode
``scan_in``     in  8     chain inputs
``scan_out``    out 8     chain outputs, tied to 0 in the RTL
=============== === ===== ==============================================================

8.2  Behaviour
==============

The ``din_`` and ``dout_`` streams follow the beat rules of section 3.1. After
reset the engine discards ``din_`` beats until a first beat.

The engine is the logic behind ``din_ready`` in the reset rule of section 1,
and its reset register takes ``rst_core_n``. ``din_ready``, ``din_state`` and
``ctl_rvalid`` are driven from registers. From the edge at which the reset
register samples the reset asserted, ``din_ready`` and ``ctl_rvalid`` are 0
and ``din_state`` is IDLE. From the next edge the engine is in reset and
``dout_valid`` is 0 too. After ``rst_core_n`` is released, ``din_ready`` stays
0 at least until the second ``clk_core`` edge.

The engine states are used as follows:

* IDLE. The engine is free. The first symbol taken binds the engine to the
  block, latches ``din_tag`` and ``din_k``, and moves it to COLLECT.
* COLLECT. A symbol whose tag equals the bound tag is taken into the block.
  A symbol with another tag is taken, dropped and counted in DROP_TAG. A
  repeated ESI is taken and has no effect on the result.
* BUSY. The block is short of rank, but the engine holds accepted work that
  can still raise the rank: a buffered symbol, a second beat just taken, a
  row in the builder or the reducer, or a symbol being written. It takes
  symbols as in COLLECT. Once input stops, BUSY ends within 1,000 cycles in
  COLLECT or TAIL. BUSY or TAIL reads from the cycle after a symbol's second
  beat is taken.
* TAIL. Rank is reached and the engine finishes the block without further
  input. ``din_ready`` is 0 for first beats. A second beat whose first beat
  was taken before TAIL is still taken, and its symbol is discarded if it is
  not needed. When the last recovered symbol has left
  ``dout_``, the engine returns to IDLE. If the dense solve finds the rank
  short, the engine returns to COLLECT.

A ``din_abort`` pulse in COLLECT, BUSY or TAIL clears the block and returns the
engine to IDLE within 16 cycles. ``din_state`` stays at its old value until
then. The block is counted in BLOCKS_ABORTED and no further symbol of it is
sent. A pulse in IDLE is ignored. The dispatcher never drives ``din_valid``
in the cycle of a ``din_abort`` pulse or before ``din_state`` reads IDLE
again.

The recovered symbols of a block leave ``dout_`` in increasing ESI order,
one for each source symbol (ESI below K) that was not taken. ``dout_valid``
stays at 1 between the two beats of a symbol.

8.3  Control space
==================

The engine's control space is listed in the following table, by word
address. Addresses not listed read 0 and ignore writes. Counters are 32 bits
and wrap to 0. ``ctl_rvalid`` is 1 for one cycle, two cycles after every
read access, including one to an unlisted address.

============= ============== ====== =========== ================================================
Word address  Name           Access Reset value Description
============= ============== ====== =========== ================================================
0x000-0x3FF   TABLE          WO     not reset   table word, table in bits 9:8, index in bits 7:0
0x400         STATUS         RO     0x00000000  bits 1:0 state, bits 15:8 pivots (0 to 128),
                                                bits 22:16 K of the bound block (0 in IDLE)
0x401         BLOCKS_DONE    RO     0x00000000  blocks completed
0x402         BLOCKS_ABORTED RO     0x00000000  blocks abandoned on ``din_abort``
0x403         DROP_TAG       RO     0x00000000  symbols dropped for a tag mismatch
0x404         BUSY_CYCLES    RO     0x00000000  cycles in which the engine holds work
0x405         SYMBOLS_IN     RO     0x00000000  symbols of the bound block that the engine
                                                takes, including one discarded in TAIL
0x410         CLEAR          WO     none        any write clears 0x401 to 0x405
============= ============== ====== =========== ================================================

The pivots of STATUS are the number of pivot rows held, which is the binary
rank of the rows reduced so far. Rows in flight are not counted.

A cycle counts in BUSY_CYCLES when the engine holds any work: a buffered
beat, a row in flight, a queued symbol operation or work of the tail. The
ratio of BUSY_CYCLES to SYMBOLS_IN is the engine's cycles per received
symbol.

The top broadcasts each TABLE_DATA write as a write to the same word of all
six engines, and each CTRL.CLEAR as a write to CLEAR. A read of
ENGINE_STATUS *n*, ENGINE_BUSY *n* or ENGINE_SYMBOLS *n* is a read of STATUS,
BUSY_CYCLES or SYMBOLS_IN of engine *n*. The sum of ENGINE_BUSY over the six
engines, divided by the sum of ENGINE_SYMBOLS, is the figure
engine_cycles_per_symbol of the workload run.


------------------------------------------------------------------------------
9  Requests that meet
------------------------------------------------------------------------------

Where two requests can meet on one address or resource, the outcome is given
in the following table. Where the table says that the order is free, the
testbench must accept either order.

================================================ =============================================================
Case                                             Outcome
================================================ =============================================================
A table write and the row builder's read of the  The write goes first. The read is repeated in the next cycle
same table macro in one cycle                    and returns the new word.
A table load while engines decode                Allowed, and never stalls the engines. A block in progress may
                                                 use old and new words, so its recovered symbols are undefined,
                                                 although it still completes or fails by the rules of section 3.
                                                 Software loads the tables while CTRL.ENABLE is 0 and every
                                                 ENGINE_STATUS reads IDLE.
Two engines complete in the same cycle           Both are counted in BLOCKS_DONE and both records are set. For
                                                 one flow, the newer block stays in the record. The collector
                                                 interleaves their symbols whole, and the order is free.
A symbol for a block whose engine is in TAIL     Dropped and counted as late (rule 3 of section 3.3).
A symbol for a block that completed              Dropped and counted as late (rule 1).
A symbol of another block at an engine in        Taken, dropped and counted in DROP_TAG (section 8.2). The
COLLECT                                          dispatcher forwards only symbols of the bound block, so this is
                                                 seen only at the engine's own ports.
A symbol of a seventh flow when six engines are  The ingress waits while an engine is in TAIL or BUSY, and the symbol is
bound                                            bound when that engine is IDLE. With every engine in COLLECT
                                                 it is dropped and counted in DROP_NO_ENGINE.
A short block                                    Released as failed by the first symbol of a newer block of its
                                                 flow, or by the idle timeout (section 3.5).
A core-bound AHB transfer while the core is in   ERROR, and nothing enters the command FIFO (section 6.3).
reset
A core reset while a core-bound transfer waits   ERROR. A write may or may not have taken effect.
A fabric register transfer while the core is in  Carried out with OKAY.
reset
Back-pressure on the egress                      Nothing is lost. Engines stay in TAIL and can hold the
                                                 ingress (section 3.6).
A core reset between the two beats of an ingress The first beat is lost with the core state. A second beat
symbol                                           taken at the edge at which ``sym_in_ready`` falls is lost with
                                                 it (section 1). A second beat offered after the reset is
                                                 taken, dropped and counted in DROP_MISALIGNED.
A core reset between the two beats of an egress  The symbol is not completed. The DMA discards it at the next
symbol                                           first beat.
A counter event and a CTRL.CLEAR in one cycle    The clear wins and the event is not counted. The event still
                                                 sets its IRQ_STATUS bit.
An IRQ event and a write of 1 to its bit in one  The bit stays set.
cycle
Misaligned beats in every ``clk_core`` cycle     MISALIGNED is set within eight ``clk_fabric`` cycles of the
                                                 first count, and set again after each clear while they go on.
                                                 DROP_MISALIGNED counts every beat.
A core reset or a fabric reset while an IRQ      As given in section 7.
event is in flight
A CTRL.ENABLE change in the middle of a symbol   The symbol is completed. The change applies at the next first
                                                 beat.
An IDLE_TIMEOUT write while engines count        The new value applies from the cycle in which it is written.
The idle timeout of a block and a symbol of that The order is free. Either the symbol is forwarded and the
block in one cycle                               count starts again, or the block fails and the symbol is
                                                 dropped as late (rule 1).
An ENGINE_STATUS read while the engine changes   The value is that of the cycle in which the engine is read. The
state                                            order is free.
A core reset or a fabric reset during a table    The tables keep the words written before it. A word in flight
load                                             is written whole or not at all. The load must be restarted.
A fabric reset while the core decodes            Decoding goes on. CTRL.ENABLE is cleared, so no new symbol is
                                                 taken until software sets it again.
Pass-through beats across a core reset           Every beat is carried with its two-cycle latency.
================================================ =============================================================

