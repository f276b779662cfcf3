==============================================================================
Fraser-RQD design review
==============================================================================

The plan of the cluster was checked by working concrete cases through it:
area and pins against the floorplan, timing budgets across the boundaries
and corners, the clock and power plans, and the design's own hazards. Each
fault that a case could show is kept below with its failing case, its
severity, the fix that the plan adopted, and the test or run that covers it.
Rows R1 to R10 were found on the first plan. Rows S1 to S6 came from a
second reading of the plan, and the Fraser-RQD specification and Decode
algorithm and cycle budget carry their fixes. Rows T1 to T3 came from a
reading of the built engine against its throughput goals, and rows T4 to
T17 from an independent review of the whole-block decode schedule, before
any RTL of it was written.

Bench runs are named by their test argument (``+test=NAME``). The model
command runs the decoder's reference model from the repository root. The
column names the check that covers a case, not its result.


------------------------------------------------------------------------------
1  Findings
------------------------------------------------------------------------------

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The HDPC rows of K' = 101 (H = 10) carry GF(256) values over all 113
       binary columns. Reduced one by one as rows, they need scaled steps on
       rows of about 944 bits and about 1,130 scaled symbol operations
       (2,260 cycles at two cycles each), against about 1,224 cycles for
       the whole block. Left out, full rank needs
       about ten more symbols.
     - high
     - HDPC rows never enter the binary reducer. The tail applies them in
       one pass over the pivots through the MT x GAMMA recursion, which
       leaves H dense rows over the free columns, solved in GF(256).
     - model command ``python3 -m model.budget``, bench run test=hdpc
       (blocks of exactly K' symbols) and bench run test=small
   * - R2
     - With six engines bound and a seventh flow arriving, holding its
       symbol stops the in-order ingress, so no bound block can complete.
       A late repair symbol binds an engine that never reaches rank, and a
       short block holds its engine for good.
     - high
     - A bound symbol waits only for its own engine. A new binding waits
       only while an engine is in its tail, and is otherwise dropped and
       counted. Late symbols are dropped against a record for each flow.
       A short block fails on a newer block of its flow or on an idle
       timeout.
     - bench runs test=seven, test=late and test=short
   * - R3
     - A fabric reset alone in the middle of a table load clears only the
       write side of a crossing FIFO, so the core side replays stale table
       words into decoding engines. A core reset alone replays applied
       words. A write during core reset fills the FIFO and holds
       ``ahb_hreadyout`` low for good.
     - high
     - Either reset empties both FIFOs on both sides. A core-bound
       transfer gets ERROR while the core is in reset, and STATUS shows the
       core reset.
     - bench runs test=resets and test=tableload
   * - R4
     - A core reset of ten cycles clears the pass-through stages and loses
       about fourteen beats of another block's bus, which has no handshake
       and was not reset.
     - high
     - The pass-through stages have no reset, and a core reset leaves them
       running.
     - bench run test=passthrough (every beat and its two-cycle latency
       across a core reset)
   * - R5
     - A fabric reset released through a local synchronizer misses a write
       in the first cycle after reset while answering OKAY. At the
       assertion of the core reset a registered ready still takes half a
       symbol.
     - high
     - The slave uses ``ahb_hresetn`` directly, since it is already
       synchronous to ``clk_fabric``. ``sym_in_ready`` and ``din_ready``
       fall at the first edge after the core reset asserts, and the logic
       behind them resets one edge later (S6), so a half symbol taken at
       that edge is discarded by the first-beat rule (S4).
     - bench runs test=resets (a transfer in the first cycle after each
       reset, ingress held valid across the core reset) and test=ready
   * - R6
     - A row that reduces to zero frees its symbol slot while its earlier
       operations are still queued. A new symbol written to the slot is
       then corrupted by the old row's pending update.
     - high
     - Operations and slot releases go through one in-order queue, and
       the reducer stalls when the queue is full.
     - assertion in the symbol unit that no queued operation targets a
       released slot, and bench run test=backpressure
   * - R7
     - Six interleaved flows at one symbol per two cycles give each engine
       one symbol per 12 cycles, so cycles on a block over its symbols is
       at least 12 whatever the engine does.
     - high
     - The figure counts the engine's busy cycles only. The cluster's
       ingress rate is a figure of its own.
     - bench run test=workload (FIGURE engine_cycles_per_symbol and FIGURE
       ingress_cycles_per_symbol)
   * - R8
     - K' = 101 at 10% loss receives about 103 symbols, a budget of about
       1,236 cycles. At two cycles per symbol operation, forward reduction,
       the inactive solve, re-encoding and the HDPC pass need well over 618
       operations, at least 15 cycles per symbol. Forty lanes on a 256-bit
       word gain nothing.
     - high
     - The symbol unit's rate scales with ``LANES``. The model counts every
       part before the RTL, and only the lost source symbols are computed.
       A 64-lane path lies outside the accepted 32 to 40 lanes and was not
       taken, and the target stands.
     - model command ``python3 -m model.budget``, and bench run
       test=workload against the sign-off goal
       bench_engine_cycles_per_symbol
   * - R9
     - The four symbol banks hold exactly L = 128 symbols, all owned by the
       finishing block, so the next block's rows cannot overlap its tail.
     - medium
     - No overlap. The full tail counts in the budget, and a new binding
       may wait for an engine in its tail.
     - bench run test=workload (FIGURE ingress_cycles_per_symbol)
   * - R10
     - Two macro rows of 46.8 um and the 42 um table macros take 135.6 um
       of a 145 um core height, so halos of 10 um on every edge do not fit.
     - medium
     - Wide halos on the M4 pin edges only and narrow ones elsewhere. The
       outline is derived again from the first synthesis.
     - CI floorplan check (keep-outs, orientation, utilization) on the
       placed partition
   * - S1
     - K' = 101 with 101 symbols received allows 1,212 cycles. Ingress
       writes of two cycles each take 202, leaving 505 operations of two
       cycles. LT rows of mean degree 4.8 need about 485 XORs and LDPC rows
       about 305, about 677 operations beyond the pivots, and the HDPC pass
       about 360 more. The symbol unit needs about twice its budget.
     - high
     - LOAD, XOR and STORE move a whole 64-byte symbol in one cycle, reading
       both banks of a pair at once into a 512-bit accumulator. The lanes
       serve only scaled operations. The model counts each kind at its own
       cost. The budget is still missed (Decode algorithm and cycle budget,
       section 7), and the goal stays pending with its figure.
     - model command ``python3 -m model.budget``, and bench run
       test=workload
   * - S2
     - Dense rows kept in symbol slots overrun the 128 slots (130 needed
       with the HDPC rows), and the input closes while a pivot is still
       missing, which blocks the ingress of the whole cluster.
     - high
     - The tail starts at L - H pivots. The HDPC accumulators sit inside
       the symbol unit, not in slots. Rows that reduce into the PI columns
       are echelon pivots there, reduced on arrival. At most H free
       columns remain, and as many slots are free for their symbols.
     - assertion in the symbol unit that a slot is allocated only from the
       free list, bench runs test=hdpc and test=small, and model command
       ``python3 -m model.budget``
   * - S3
     - An engine in its tail takes no input. A symbol that needs a new
       binding waits for that engine at the head of the in-order ingress,
       so all six flows stop meanwhile. The engine figure
       counts busy cycles and does not show this.
     - medium
     - None in the design. The tail still holds the ingress, and FIGURE
       ingress_cycles_per_symbol measures it over the whole sustained run.
       The case stays open while that figure exceeds 2 (30.29 in the
       staggered run, 3.64 in the aligned waves).
     - bench run test=workload, staggered block boundaries (FIGURE
       ingress_cycles_per_symbol), and test=waves
   * - S4
     - A core reset between the two beats of a symbol leaves the ingress
       and egress streams one beat out of step, so every later symbol is
       split across two.
     - high
     - Both streams and the engine input carry a first-beat marker
       (``sym_in_first``, ``sym_out_first``, ``din_first``,
       ``dout_first``). After a core reset the dispatcher discards beats
       until a first beat and counts them.
     - bench run test=resets (core reset between the beats of an ingress
       and of an egress symbol)
   * - S5
     - Symbols of a block that has already failed (idle timeout, or
       aborted by a newer block of its flow) keep arriving. Taken into a
       live binding, they would corrupt another block.
     - medium
     - None needed. The flow record of Fraser-RQD ports and registers,
       section 3.5, drops them as late and counts them in DROP_LATE. The
       bench case confirms it: three failed blocks of 20 symbols, followed
       back to back by their other 81 symbols, are all counted late, no
       engine binds, and nothing of them is sent.
     - bench run test=short (late symbols of failed blocks)
   * - S6
     - ``sym_in_ready`` was gated by the reset synchronizer's output, whose
       assertion is asynchronous, so ready fell between clock edges into a
       classifier that was still running. ``din_ready`` of each partition
       did the same with the partition's reset port.
     - medium
     - The rule of Fraser-RQD ports and registers, section 1: a ready
       output changes only at a ``clk_core`` edge, and no beat is taken
       while the logic behind the port is in reset. The ingress and each
       partition take the synchronized reset through a register of their
       own, drive ready from registers only, and reset one edge after ready
       falls.
     - bench run test=ready (resets at 20%, 45%, 70% and 97% of a cycle),
       and the partition probe check ``make check-partition-ready``
   * - T1
     - The three algorithms of the first cycle budget are pivot and
       ordering rules within one architecture, online echelon elimination
       in arrival order. The best gives 29.6 model cycles per received
       symbol at K' = 101 against 12.
     - high
     - A schedule with the whole block in view: the inactivation decoding
       of RFC 6330, Section 5.4.2, over the buffered rows, with a column
       peel, a pull that keeps each symbol's inactive part as a vector,
       and the next block collected during the tail. The model gives 10.37
       at K' = 101 before review (Decode algorithm and cycle budget:
       whole-block schedule). Rows T4 to T17 review it. RTL not built.
     - model command ``python3 -m model.schedule --seed 1 --blocks 50``
       and the schedule tests of the model's test suite
   * - T2
     - The engine as built lies 56% above its own model (46.2 against
       29.6 at K' = 101): the tail's coefficient work runs one row at a
       time, and the HDPC symbol pass runs twice at half width.
     - medium
     - The whole-block schedule counts the coefficient walk at two rows a
       cycle and the HDPC stream at full width, and its RTL is to be
       measured against the model on the same workload. Open until that
       RTL exists.
     - bench run test=workload (FIGURE engine_cycles_per_symbol) against
       the model's count of the same workload
   * - T3
     - The workload's ingress figure counted only inside three aligned
       waves, so the time that every flow waits at a block boundary for an
       engine in its tail was left out.
     - high
     - A sustained run with the six flows' block boundaries staggered,
       measured from the first beat offered to the last beat taken: 30.29
       ingress cycles per symbol against 3.64 in the aligned waves, which
       stay as a run of their own. Both sign-off goals are taken from the
       staggered run.
     - bench run test=workload (staggered) and test=waves
