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
any RTL of it was written. The fixes of T4 to T17 are those of the revised
schedule, which is not adopted: it needs more SRAMs and cells than the
requirements and the specification allow (T13), so its tests are model
tests and the bench runs named stay to be run on its RTL. Rows E1 to E11
came from an independent review of the release 1.1 ECO (the MISALIGNED
interrupt), of its interface section and its plan, before the ECO layout
and its testbench patch were made (section 2).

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
       timeout, whose count holds while a symbol waits for its decision,
       since the block's next symbols may wait behind it.
     - bench runs test=seven, test=late and test=short (a time-out of
       3,000 cycles with the ingress held 20,000 cycles behind a tail)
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
       Received-symbol writes leave free six slots plus one for each
       padding or LDPC row that has no slot yet, so a zero-symbol row never
       waits for a slot that only the rows behind it can free (Decode
       algorithm and cycle budget, section 8).
     - assertion in the symbol unit that a slot is allocated only from the
       free list, bench runs test=hdpc, test=small and test=seven
       (K' = 101 blocks with up to sixteen symbols after the rank point), and
       model command ``python3 -m model.budget``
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
       falls. On the fabric side, the AHB-Lite slave and STATUS take the
       core reset through a two-stage synchronizer after the reset
       synchronizer, which no bus reset clears, and the control bridge
       decides whether to carry out a command from a synchronized copy of
       the fabric reset.
     - bench run test=ready (resets at 20%, 45%, 70% and 97% of a cycle),
       bench run test=resets (bus resets during and beside a core reset),
       the partition probe check ``make check-partition-ready``, the own
       check ``make check-reset-crossings``, and the sign-off crossing
       check, whose reset entries list their destinations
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
   * - T4
     - The budget hides the whole collection of a block in the previous
       tail, but the next block is taken only from full rank (798.4 cycles
       after the K'-th row at K' = 101, tail end 1,042.1). At one symbol
       per 12 cycles only about 20 of the next 101 symbols land in that
       window, which gives 11.92 to 12.71 at K' = 101 and 13.37 at K' = 42.
     - high
     - The next block is bound from the K'-th row (T5) and its symbols are
       written as they arrive, 12 cycles apart. Each symbol that arrives
       after the tail is counted at its beats or its row build plus one
       cycle of counter update. The model gives 10.32 at K' = 101 and
       11.19 at K' = 42 (50 blocks), 19 symbols of a K' = 101 block late.
     - model test ``test_revised_next_block_written_at_arrival``, and bench
       run test=workload (FIGURE engine_cycles_per_symbol)
   * - T5
     - In the workload the first symbol of a flow's next block waits at the
       head of the in-order ingress until its engine reaches full rank. A
       count of the sustained dispatch gives 8.57 ingress cycles per symbol
       and 14.39 to 15.10 engine cycles per symbol.
     - high
     - The engine holds two blocks and is open from the K'-th row of the
       current one. A third symbol bank pair (two 64x256 macros and a
       128x64 vector bank, 192 slots, at most 128 for one block) gives the
       next block 64 slots at once, and a write whose pair is taken moves
       to a free slot of an idle pair. The model of the sustained scenario
       gives 2.00 ingress and 11.94 engine cycles per symbol, with no
       ingress wait. From 20% loss the buffer can fill and the ingress
       waits (224 cycles in 10 blocks at 20%).
     - model tests ``test_revised_third_pair_keeps_ingress_moving`` and
       ``test_workload_meets_goals`` (``python3 -m model.workload_budget``),
       and bench run test=workload (FIGURE ingress_cycles_per_symbol)
   * - T6
     - Kept rows help only when the engine's previous block had the same
       K'. In the workload 16 of the 24 blocks build their rows, at six
       Rand calls a row, and such blocks cost 13.87 at K' = 101 up to 21.32
       at K' = 18.
     - high
     - The tables move into four 128x64 macros, two neighbouring words a
       read, so the six Rand calls of a tuple take four cycles. The MT
       pairs of a new K' are made in the builder's free cycles during the
       collection, and lost rows at the start of the tail. The A-words keep
       the rows of two K'. Rows built cost 10.70 at K' = 101 and 14.31 at
       K' = 18, and the workload, with rows built as they fall, 11.94
       (12.61 with six-cycle builds).
     - model test ``test_workload_cold_rows_in_six_cycles_miss`` and the
       workload model, and bench run test=workload
   * - T7
     - With every condition met, the model misses 12 at every K' from 10 to
       36 (21.25 at K' = 10, 15.48 at 20, 13.25 at 32). In random order or
       with the repair symbols first a block completes before all received
       sources are in (11.47 and 14.49 at K' = 101).
     - medium
     - Two Gauss-Jordan row operations and two fold steps a cycle. The
       budget is given at all 23 K' values: 17.99 at K' = 10, 13.38 at 20,
       12.48 at 26, 12.20 at 32 and 11.57 at 36, and 10.1 to 11.2 from
       K' = 42 up. Blocks of K' = 32 or less stay over 12 on their own,
       because the fixed part of their tail is larger than 12 cycles for
       each of their few symbols. Random order gives 12.96 and repairs
       first 13.61, with more sources lost. The goal is the workload's.
     - model command ``python3 -m model.schedule --every-kprime``, model
       test ``test_revised_orders_recover_source``, and a random-order case
       in tests/cases (not yet written)
   * - T8
     - The next block's symbols take released slots in release order, so
       at K' = 42 it gets 35 of its 42 slots in pair 0 and decodes at 12.44
       against 11.68 with balanced slots.
     - medium
     - Each next-block symbol takes a free slot in the pair that has given
       the next block the fewest (14, 14 and 14 at K' = 42). The workload
       model decodes every block in the slots that its predecessor gave it.
     - model test ``test_revised_next_block_slots_balanced`` and the
       workload model
   * - T9
     - Every row number from 0 to 127 is an ISI that a K' = 101 block can
       receive, so fixed LDPC numbers meet the repairs at 20% loss, and a
       repair of ISI 128 or more arriving first has no free A-word it can
       be sure of.
     - high
     - Rows are numbered in arrival order, received and padding rows up
       from 0 and LDPC rows down from 127, with a row-to-A-word table of
       128 entries of 8 bits. A row of ISI 128 or more, or one whose
       address is taken, is built into the highest free address. The model
       numbers rows so and keeps the A-words.
     - model test ``test_revised_row_numbers_apart_from_isi`` (30% loss,
       repairs first, 13 rows moved)
   * - T10
     - A next block of another K' writes its rows into A-words that the
       current block still reads for its lost rows, so a lost symbol can be
       formed from the wrong row.
     - high
     - The A-words hold two 128-bit halves, each the rows of one K'. A next
       block of another K' uses the half that the current block does not
       use, and the model raises an error on any write of an A-word that
       the other bound block holds.
     - model test ``test_revised_rows_of_another_kprime_use_the_other_half``
       (the draft's single half raises), and bench run test=workload at 20%
       loss
   * - T11
     - The dispatcher rules and ``din_state`` assume one block an engine.
       A block bound in a tail has its symbols dropped as late under rule
       3, or an abort that names no block loses the block in progress, and
       rule 2's input no longer always drains.
     - high
     - The ports and rules of a two-block engine are written into
       Fraser-RQD ports and registers, sections 3.3 to 3.6, 8.1 to 8.3 and
       9, and the specification, section 4.2, as listed in Decode algorithm
       and cycle budget: whole-block schedule, section 4 (``din_open``,
       ``din_next_state``, ``din_abort_next``, per-block BUSY and time-out,
       binding to an open engine). Before RTL.
     - bench runs test=seven, test=late, test=short and
       test=backpressure, each with a block bound in a tail
   * - T12
     - A table word written during a row's six Rand calls clears the valid
       flags, then the row is written and marked valid, mixing old and new
       words for every later block of that K'. The MT pairs have the same
       race.
     - medium
     - A table write sets a generation bit. A row or MT pair under
       construction carries the generation at which it started and is not
       marked valid if it has changed.
     - model test ``test_revised_table_write_cancels_rows_in_construction``,
       and bench run test=tableload with a write during a row build
       followed by a block of the same K'
   * - T13
     - The added cells give about 147,500 routed cells against 136,000 and
       about 64,100 um2 against the outline goal of 47,600 um2, and the top
       grows to about 447,000 um2 against 377,200.
     - high
     - None within the goals. The revision adds three macros and about
       18,000 cells: about 170,000 routed cells, 42,300 um2 of cells and
       macros, and at 52% starting utilization a partition of 353.6 x
       237.2 um and a top die of 0.574 mm2 (estimates). The HDPC-row
       elimination by columns saves about 12,500 cells but takes the
       workload to 13.36. The goals stay pending.
     - synthesis of the engine with the schedule's registers, checked
       against cells and die_area_um2, and the CI floorplan check
   * - T14
     - The peel's pick (find-first over 113 counters, 113:1 select, in-flight
       compare, second pick) and the heaviest-row search are one cycle each,
       with no path estimate. One more cycle of turnaround gives 10.71 at
       K' = 101 and 12.17 at K' = 42.
     - medium
     - The pick is registered before the A-word address (about 26 gate
       levels, about 650 ps, estimate), so a pick sees a row's update three
       cycles after its read, and the heaviest-row search takes two cycles.
       The model counts both: 10.32 at K' = 101, 11.19 at K' = 42, 11.94 in
       the workload (11.43 with a one-cycle pick).
     - model test ``test_revised_peel_pick_pipelined``, and synthesis and
       timing of the peel pick on the first placed partition
   * - T15
     - The requirements describe a reducer that reduces each row as it
       arrives against 128 stored pivot rows, so a block completes a few
       symbols after its last. The draft stores no pivot rows, starts work
       at the K'-th row and completes 1,042 cycles later.
     - medium
     - Stated as a change of architecture in the Fraser-RQD specification,
       sections 1.2 and 3.1: rows are counted as they arrive and solved
       from the K'-th row, and a K' = 101 block completes about 985 cycles
       (82 symbol periods of its flow) after its K'-th row, because the
       online elimination needs 29.6 cycles a symbol. It needs the review
       of an architecture change.
     - review of the Fraser-RQD specification, sections 1.2, 3.1 and 6.3
   * - T16
     - At K' = 101 and 30% loss a peel can leave 33 inactive columns. The
       engine then enters TAIL, peels and returns to COLLECT while rule 3
       drops its own symbols as late.
     - low
     - The engine reports BUSY through the peel and TAIL only after the
       32-column check. It stays open for the next block and takes the
       symbols of both bound blocks by tag, so no symbol of the returning
       block is dropped. K' = 101 at 30% loss: 12.77.
     - model test ``test_revised_reports_busy_until_columns_fit``, and
       bench run test=short with a block of 33 inactive columns
   * - T17
     - A pulled row with a received symbol and no solved column has no
       symbol operation, but its vector must still be written, 13.8 rows a
       block at K' = 101, and that write meets the paired vector read of
       any access to its pair.
     - low
     - The vector write is an operation of its own (VSTORE) that takes its
       pair in the cycle after issue like a STORE, 14.2 a block at
       K' = 101, counted in the model's figures.
     - model test ``test_revised_pair_takes_one_access_a_cycle``


------------------------------------------------------------------------------
2  Release 1.1 ECO
------------------------------------------------------------------------------

The review of the MISALIGNED interrupt worked each case through the patched
RTL, the changed sections of Fraser-RQD ports and registers and the ECO plan
of the run record, and confirmed several by simulation of the patched
bridge and register block and of the release 1.0 testbench on the patched
RTL. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - The release 1.0 testbench fails three runs on the patched RTL: the
       misaligned beats of the reset and alignment cases now set IRQ_STATUS
       bit 3, which it expects at 0, and it expects IRQ_ENABLE to read 0x7
       after writing 0xF.
     - high
     - A testbench patch beside the RTL patch makes the bench expect bit 3
       with every count of DROP_MISALIGNED and adds the directed cases of
       the new bit.
     - the patched bench on the patched RTL, every run, and its new run on
       the released RTL, which must fail
   * - E2
     - The release test of section 7.1, written as a plain write of 0x8 to
       IRQ_ENABLE, raises ``ahb_irq`` when MISALIGNED is already set (after
       a core reset alone) and disables the other three sources meanwhile.
     - medium
     - Section 7.1 gives a four-step sequence that clears MISALIGNED first,
       writes the old value OR 0x8, reads it back and restores the old
       value.
     - bench run test=resets: the four steps with MISALIGNED set and
       masked, after a misaligned beat and after a core reset alone,
       ``ahb_irq`` checked at 0 in every cycle of the sequence
   * - E3
     - Release 1.0 never said that unused bits are written as 0. A 1.0
       driver that enables all bits and clears only bits 2:0 gets a level
       interrupt that it cannot clear on release 1.1.
     - medium
     - Section 7 requires unused bits to be written as 0, and section 7.1
       states the hazard and that a handler clears the bits it read.
     - document; bench run test=resets: IRQ_ENABLE written with 0xF, a
       misaligned beat, then clears of bits 2:0 alone, ``ahb_irq``
       checked at 1 in every cycle until bit 3 is cleared
   * - E4
     - The text said a read of IRQ_STATUS after either reset returns the
       bits set since the reset. IRQ_STATUS keeps its bits through a core
       reset.
     - low
     - Section 7 gives the two resets apart.
     - bench case with a bit left set across a core reset, read in the
       first access after STATUS.CORE_RESET falls
   * - E5
     - A misaligned beat in the cycle of CTRL.CLEAR is not counted but sets
       the bit (confirmed in simulation); section 9 gave no outcome for the
       bit. Bits 0 to 2 behave alike.
     - low
     - Section 9 states that such an event still sets its bit.
     - unit simulation of the review; the cluster bench can sweep, not
       force, that alignment
   * - E6
     - Section 3.2, which defines the misaligned drop, did not name the new
       interrupt.
     - low
     - Section 3.2 names it.
     - document
   * - E7
     - The plan replaced the last gate of ``ahb_irq``, which carries the
       release's worst path (+48.8 ps from ``ahb_hresetn``), with a new
       cone that reads the reset itself. A first ECO layout built that way
       lost 84 ps on the path in the flow's own timing.
     - high
     - The last gate (``remap20207``) and its reset input stay. Only the
       cone of its other input is replaced, by the new cone with the reset
       held at 1 and inverted.
     - the ECO's sign-off timing, path from ``ahb_hresetn`` to ``ahb_irq``
       at SS, and the frozen check showing the gate kept
   * - E8
     - The configuration excepted only fill from the frozen check, while
       the ECO removes cone gates and adds clock sinks, and the check wants
       names as it prints them.
     - medium
     - The removed gates and the nine new flip-flops are listed by name,
       with their reasons.
     - ``signoff run signoff/fraser_rqd_eco.toml --only frozen``
   * - E9
     - The pending rows of the throughput goals are keyed to the top's
       configuration, so the ECO's run would end in SIGNOFF FAIL.
     - medium
     - Rows keyed ``fraser_rqd_eco`` hold the same two goals.
     - the ECO's whole sign-off run
   * - E10
     - A new flip-flop that takes the clock of the nearest flip-flop could
       land on a leaf behind a clock gate and lose events.
     - low
     - Each new flip-flop takes the leaf, scan enable and chain place of
       its sibling of bit 2, and the script refuses a sibling on another
       clock root.
     - clock root check of the ECO script; gate simulation of the ECO
       netlist
   * - E11
     - The plan repaired only functional timing, while the new scan links
       sit among hops with 19 to 23 ps of hold at FF.
     - low
     - The repair of the routed ECO works on the flow's constraints, which
       time hold between both clocks and along the chains, at the routing
       stage's margins.
     - the ECO's sign-off timing in both modes at FF

The tests named in the last column were run on release 1.1 (the ECO's run
record) as follows. E1: the patched bench passed every run on the patched
RTL in ES, and its run ``resets`` failed on the released RTL (BENCH FAIL,
40 bench errors, first IRQ_ENABLE reading 0x7 after a write of 0xF). E4:
the core-reset cases of the patched bench read the bit kept across a core
reset in the first access after STATUS.CORE_RESET falls, and passed in ES.
E7: ES times the path from ``ahb_hresetn`` to ``ahb_irq`` at +47.0 ps at
SS, and its frozen check passed with ``remap20207`` outside the exception
list, so the gate stayed. E8: the frozen check passed 7 of 7 with the
exceptions by name. E9: ES ended in SIGNOFF OPEN on the two throughput
goals alone. E10: the ECO script's clock-root check passed for all nine
flip-flops, and the gate simulation of ES passed 24 of 24 items. E11: ES
holds +12.4 ps of hold at FF in both modes. E3 and E6 are met in the
document, and E5 by the review's unit simulation, which was not repeated.

The bench cases of E2 and E3 were added later to the run ``resets``, on
the release 1.1 RTL that the repository holds (Fraser-RQD verification,
section 7). E2: the four steps ran with MISALIGNED set and masked, once
after a misaligned beat and once after a core reset alone, and ``ahb_irq``
stayed 0 in every cycle, step 3 read back the old value with bit 3 set, and
IRQ_ENABLE ended at its old value. E3: after a write of 0xF and a
misaligned beat, ``ahb_irq`` stayed 1 through two clears of bits 2:0 and
fell one cycle after bit 3 was cleared. Both passed in the top's sign-off
run of the bench, coverage and mutants (21:52 to 22:06 on 22 December) and
in the partition's (22:06 to 22:16). Both failed on release 1.0's RTL,
where step 3 read back the old value without bit 3 and no misaligned beat
raised ``ahb_irq``.
