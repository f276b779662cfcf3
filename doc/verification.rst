==============================================================================
Fraser-RQD verification
==============================================================================

The cluster is verified at its ports by one self-checking testbench,
``fraser_rqd_tb``, written from Fraser-RQD ports and registers. It drives the
ingress stream, the AHB-Lite port, the pass-through bus and both resets,
checks every recovered symbol against the reference model's expected
symbols, and checks the stream, bus and reset rules of that document in
every cycle. The design is instantiated once, as ``dut``, with no parameter
override, and the testbench reads no signal inside it. The reset rule of the
partitions' ``din_ready`` can only be seen inside the design, so it is
checked by a second top, ``fraser_rqd_probe_tb``, which wraps the testbench
and probes the six partitions (section 1.5).

Each run is selected by a plusarg (``+test=NAME``), runs from the repository
root in the simulator (Verilator, ``--binary --timing``), and ends with the
line ``BENCH PASS`` or ``BENCH FAIL``. A failing check prints its name, the
cycle and what was seen. A run stops after 40 failures, and before
``BENCH FAIL`` it prints the first failure again. A watchdog fails a run
that has not ended within its cycle limit. The testbench writes no file and
uses no DPI.


------------------------------------------------------------------------------
1  Testbench
------------------------------------------------------------------------------

1.1  Structure
==============

The testbench consists of the files in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``tb/fraser_rqd_tb.sv``
     - top module: clocks, resets, AHB-Lite master, ingress driver, egress monitor and scoreboard,
       pass-through driver, runs
   * - ``tb/rqd_tb_stream_checker.sv``
     - beat rules of the egress stream
   * - ``tb/rqd_tb_ahb_checker.sv``
     - response rules of the AHB-Lite slave
   * - ``tb/rqd_tb_passthrough_checker.sv``
     - two-cycle latency of the pass-through bus
   * - ``tb/fraser_rqd_probe_tb.sv``
     - second top: the testbench with probes on the six partitions' ``din_`` ports, outside the
       sign-off bench
   * - ``tb/rqd_tb_partition_ready_checker.sv``
     - reset rule of one partition's ``din_ready``
   * - ``tb/rqd_engine_tb.sv``
     - partition bench: one ``rqd_engine`` driven at its own ports (section 5), an extra bench of the
       partition's sign-off

Inputs change 0.1 ns after the rising edge of their clock, and outputs are
sampled at the falling edge, so that no input moves at an edge and a beat
seen with valid and ready at the falling edge is the one transferred at the
next rising edge.

1.2  Clocks and resets
======================

``clk_core`` takes its period from the plusarg ``+period_ns``, which the
sign-off runner appends to every run, and is 1.219 ns without it.
``clk_fabric`` runs at 2.5 ns in every run, with a phase offset of 0.37 ns,
so that the two clocks drift against each other. The delays are written as
time literals, so they hold under any time unit whose precision is 1 ps or
finer. A simulator whose default precision is coarser needs the timescale
1ns/1ps.

Both resets are asserted from time 0. ``ahb_hresetn`` is released 0.1 ns
after a rising edge of ``clk_fabric``, as a bus reset controller does.
``rst_core_n`` is asserted and released at 20% and 30% of a ``clk_core``
cycle after the rising edge, so that both edges are asynchronous to the
clock, and the two cycles of the synchronizer's release are counted as part
of the reset. The ready run asserts and releases it at other points of the
cycle as well.

A beat may still be transferred at the first ``clk_core`` edge after the
assertion, because ``sym_in_ready`` falls only at that edge (at the second
edge when the assertion falls within the set-up time of the first, which
the testbench takes as 0.05 ns). Such a beat is lost with the core state.
Once ``sym_in_ready`` has fallen, the testbench knows whether a second beat
is still to be offered, and expects exactly that beat in DROP_MISALIGNED
after the reset.

1.3  Bus master
===============

The AHB-Lite master runs a list of transfers back to back, each address
phase in the data phase of the transfer before it, as a processor does. It
drives ``ahb_hready`` from ``ahb_hreadyout``, since the slave is alone on
the bus. One process runs every list, and the runs queue their transfers to
it. A fabric reset abandons the rest of the list. Every transfer is checked
for its response, for at most 16 wait states while both clocks run at their
nominal periods (Fraser-RQD ports and registers, section 6.2), and for known
read data. The master keeps the wait states of every transfer and the time
of the edge that ends its address phase, and it can release ``ahb_hresetn``
with the first address phase of a list, so that the list begins in the
first cycle after the fabric reset.

1.4  Stimulus and expected symbols
==================================

The runs use the reference model's cases in ``tests/cases`` (format in
Testbench cases, sections 3 to 5), read with ``$readmemh``. Every run loads the four
random-number tables from ``tables.hex`` through TABLE_ADDR and TABLE_DATA
before any symbol is sent. A scenario is sent as written, with its idle
cycles, or block by block under another flow and source block number, in
which case its expected symbols are keyed to the new block.

The scoreboard keys every expected symbol by flow, source block number and
ESI. A recovered symbol fails when it is not expected (a received source
symbol, a symbol of a failed block or of a block lost in a core reset),
when it arrives a second time, when its ESI is not above the last one of
its block, or when its data differ. A run fails when an expected symbol has
not arrived within its time limit.

Every run clears the counters with CTRL.CLEAR once the tables are loaded,
and checks that every counter and every ENGINE_BUSY and ENGINE_SYMBOLS
register reads 0 afterwards. At the end of each part of a run, the
testbench waits until every engine reads IDLE in ENGINE_STATUS, with K
and the reserved bits at 0, and then compares BLOCKS_DONE, BLOCKS_FAILED, DROP_NO_ENGINE, DROP_LATE and
DROP_MISALIGNED with the counts of the scenario and of the bench's own
additions, and IRQ_STATUS and ``ahb_irq`` with the events expected. It
reads ENGINE_BUSY and ENGINE_SYMBOLS of the six engines and checks them
against the symbols forwarded since the clear, as listed in the following
table. The checks stop after a core reset until the counters are known to
be 0 again, because the ports do not show which symbols the engines took
before the reset.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Reason
   * - the sum of ENGINE_SYMBOLS lies between *N* - *B* and *N*, where *N* is the number of
       symbols taken at the ingress and not dropped as late or for want of an engine, and *B*
       the number of blocks that completed or failed
     - a second beat taken in TAIL may be discarded, once for each block
   * - ENGINE_BUSY of an engine is at most the cycles since the clear
     - a cycle counts at most once
   * - ENGINE_BUSY of an engine is at least its ENGINE_SYMBOLS, and 0 when ENGINE_SYMBOLS is 0
     - a taken symbol is work for at least one cycle, and an engine with no symbol holds no work

It then disables the set bits of IRQ_STATUS in IRQ_ENABLE, enables them
again and clears them by writing ones to IRQ_STATUS, and checks after each
step that ``ahb_irq`` has followed within one cycle. Last, it reads STATUS
as 0.

1.5  Partition probes
=====================

``fraser_rqd_probe_tb`` instantiates ``fraser_rqd_tb`` as ``bench`` and
connects one ``rqd_tb_partition_ready_checker`` to the ``rst_core_n``,
``din_valid`` and ``din_ready`` ports of each engine partition
(``bench.dut.u_engine_0`` to ``u_engine_5``). The sign-off bench may not
reach inside the design, so this top is built and run by the simulator
directly, with ``+test=ready``, from the repository root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module fraser_rqd_probe_tb \
       $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
       sim/models/*.sv tb/*.sv
   obj_dir/Vfraser_rqd_probe_tb +test=ready

The checkers act while the ready run enables its checks. A failure is added
to the wrapped testbench's count, so the run ends with ``BENCH FAIL``. Each
checker applies the rule of Fraser-RQD ports and registers, section 8.2, at
its partition, with the values taken at each rising edge before the edge's
own updates:

* ``din_ready`` changes only at the time of a rising edge of ``clk_core``
* ``din_ready`` is 0 at an edge unless the partition's ``rst_core_n`` was 1
  at both edges before it, so it is 0 from the edge at which the
  partition's reset register samples the reset asserted, and stays 0 until
  the second edge after the release


------------------------------------------------------------------------------
2  Checks in every run
------------------------------------------------------------------------------

The checks in the following table run in every cycle of every run, from the
time both resets have acted. The rules are those of Fraser-RQD ports and
registers.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Check
     - Section
   * - a recovered symbol is two beats, the first with ``sym_out_first`` = 1 and the second with 0,
       with equal flow, sbn and ESI, and ``sym_out_valid`` stays 1 between them
     - 3.1
   * - a beat is held unchanged while valid is 1 and ready is 0
     - 3.1
   * - after a core reset the first egress beat has ``sym_out_first`` = 1
     - 3.6
   * - ``sym_out_valid`` is 0 while the core is in reset
     - 3.6
   * - no beat is taken at a ``clk_core`` edge after the first that follows the assertion of
       ``rst_core_n`` (after the second when the assertion falls within 0.05 ns of the first), up to
       the synchronizer's second edge after its release, because ``sym_in_ready`` is 0 there
     - 1, 3.2
   * - no first beat is taken from the fifth cycle after CTRL.ENABLE is cleared until it is set
       again
     - 3.2, 7
   * - ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and ``ahb_irq`` is 0 during ``ahb_hresetn``
     - 1
   * - IDLE transfers and an idle bus get a zero-wait OKAY, and every ERROR response takes two cycles
     - 6.1
   * - ``pt_out_valid`` and ``pt_out_data`` equal their inputs of exactly two cycles earlier, in every
       cycle and through both resets
     - 4
   * - no control output is unknown after reset: ``sym_in_ready``, ``sym_out_valid``, ``sym_out_first``
       and the header of a valid beat, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``, ``ahb_hrdata`` of
       a read, ``pt_out_valid``
     - 2, 6.1


------------------------------------------------------------------------------
3  Runs
------------------------------------------------------------------------------

The runs are listed in the following table, with the sections of Fraser-RQD
ports and registers and the rows of Fraser-RQD design review that each one
covers.

.. list-table::
   :header-rows: 1
   :widths: 12 60 14 14

   * - Run
     - Content
     - Sections
     - Review rows
   * - ``workload``
     - Scenario sustained as written: six flows of four blocks each, sent back to back and interleaved
       symbol by symbol, with the block boundaries of the flows staggered by 17 turns. Every recovered
       symbol is checked, and the run prints the two figures of section 4 that the sign-off goals read.
     - 3.3, 3.4, 8.3
     - R7, R8, R9, S3
   * - ``waves``
     - Scenario workload as written: three waves of six interleaved blocks, K = 101, ten sources lost
       in each, so that all block boundaries are aligned. Every recovered symbol is checked, and the run
       prints the two figures of the aligned waves (section 4).
     - 3.3, 3.4, 8.3
     - R7, R8, R9
   * - ``small``
     - Scenario small: K = 1, 7, 10, 18, 33 and 42, padding rows included.
     - 3.4
     - R1
   * - ``hdpc``
     - Scenario hdpc: blocks of exactly K symbols that reach rank only through the HDPC rows, and a
       block whose dense solve finds the rank short and returns to COLLECT. ENGINE_STATUS of every
       engine is read during decoding (any of the four states, pivots, K, reserved bits). Then the
       K = 20 block again, with its last symbol held back until its engine has been seen in TAIL and
       back in COLLECT, since in the scenario the last symbol can arrive before the tail starts. Last
       a K = 10 block of zero symbols whose first ten leave the dense solve short with HDPC row 9
       already chosen; its eleventh symbol is sent once the engine is back in COLLECT (section 5).
     - 3.4, 8.2, 8.3
     - R1
   * - ``seven``
     - Scenario seven: a seventh flow's symbols are dropped while six engines collect (DROP_NO_ENGINE,
       IRQ_STATUS.NO_ENGINE). Then six K = 101 blocks, one in each engine, each of which repeats 24 of
       its symbols just before its last one, while 28 slots are free, so that every engine must return
       the slots of dependent rows to reach rank. They are held in TAIL by a stopped egress, and a
       seventh block, offered back to back, must wait for 1,000 cycles with at most six beats taken
       (its first symbol's two and the four that the ingress may hold ahead of it), and decode once an
       engine is free.
     - 3.3 rules 6 to 8, 8.2
     - R2
   * - ``seven``, past the rank point
     - Case past_rank of ``tests/cases/model_blocks``, whose generator in that folder builds the
       blocks with the reference model. K' = 101 blocks, each sent alone with the two beats of every
       symbol back to back: K = 98 to 101 at 10% loss and K = 101 with all its source symbols, each with
       16 repair symbols after the symbol that brings it to rank. All five must complete, checked by
       BLOCKS_DONE and the recovered symbols. Then a K = 101 block of ESI 0 to 115 less 3, 12, 32 and
       48, which reaches rank with ESI 104, followed back to back by one symbol of each of five K = 10
       blocks and a whole K = 20 block of a seventh flow, which waits under rule 7 for the first block's
       tail. ESI 3, 12, 32 and 48 must be sent in that order, every symbol must be taken within 30,000
       cycles, and all seven blocks must complete. A symbol after the rank point is either forwarded or
       dropped under rule 3, so DROP_LATE may rise by at most the number of such symbols.
     - 3.3 rules 3 and 7, 3.4, 3.5
     - S2
   * - ``late``
     - Scenario late: late repair symbols and an sbn wrap from 255 to 0. Then an sbn 128 apart (at or
       before), sent alone after idle cycles so that ``ahb_irq`` must rise within eight ``clk_fabric``
       cycles plus 16 ``clk_core`` cycles for the dispatcher's pipeline, an older sbn while a newer
       block of the flow collects, a symbol for a block held in TAIL, and an older sbn after
       completion. Last, 400 late symbols back to back while IRQ_STATUS.LATE is cleared 24 times and
       the counters once: LATE must read 1 afterwards, and DROP_LATE must hold the drops after the
       clear, within four on either side of the clear's transfer. Then one late drop while LATE is
       written with 1 in each of 80 ``clk_fabric`` cycles, so that its event meets a clear:
       ``ahb_irq`` must be 1 in some cycle of the burst.
     - 3.3 rules 1, 3 and 4, sections 7 and 9
     - R2
   * - ``short``
     - Scenario short: a short block aborted by a newer sbn (the interrupt not before the newer block's
       first beat is offered), a short block released by IDLE_TIMEOUT = 3,000 (the interrupt 3,000 to
       3,049 counted cycles after its last beat, where the cycles in which the bench's beats are
       refused are not counted, with an allowance for waits that the ports cannot show), six blocks that need all six engines afterwards, and late
       symbols of both failed blocks. Then five symbols of a K = 101 block and, back to back, a whole
       newer block of the flow: the newer symbol waits while the older block is busy, the older block
       fails and the newer one decodes. Then a whole K = 101 block and, back to back, a whole newer
       block of the flow: the older block holds work that reaches rank, so it is not aborted and both
       decode. Last, late symbols of failed blocks (second-review case S5): three blocks of 20 symbols of
       a K = 101 block, the first and third released by IDLE_TIMEOUT and the second aborted by a newer
       block whose first symbol is followed back to back by the other 81 symbols of the failed block.
       After each failure the rest of the block (enough to reach rank) arrives and every symbol must be
       dropped as late: DROP_LATE counts them, every engine reads IDLE afterwards, BLOCKS_DONE and
       DROP_NO_ENGINE do not move, and no symbol of a failed block is sent. The engine states are
       printed while the timeout runs.
     - 3.3 rules 1, 3 to 5, 3.5
     - R2, S5
   * - ``short``, held ingress
     - Case held_ingress of ``tests/cases/model_blocks``, with IDLE_TIMEOUT = 3,000 and
       ``sym_out_ready`` at 0 for the first 20,000 cycles: a whole K = 40 block with ten lost source
       symbols, whose engine then waits in TAIL on the egress, four symbols of each of five K = 30
       blocks, one symbol of a K = 20 block of a seventh flow, and the rest of the six blocks, all back
       to back. The seventh flow's symbol waits under rule 7, so when the egress runs again the ingress
       must still hold symbols and have been held for at least IDLE_TIMEOUT + 16 cycles. Back-pressure
       loses nothing, so all seven blocks must complete, with none failed and no symbol dropped.
     - 3.3 rule 7, 3.5, 3.6, 9
     - R2
   * - ``resets``
     - First the bus resets during and beside a core reset of section 9. Then a core reset alone in
       traffic, asserted between the two beats of a symbol with the second beat
       held valid through it: no beat taken after the edge at which ``sym_in_ready`` falls,
       STATUS.CORE_RESET, ERROR for core-bound transfers (ENGINE_BUSY and ENGINE_SYMBOLS included) and
       for a CTRL.CLEAR write, OKAY for fabric registers, CTRL kept, a core-bound write in the first
       cycle in which STATUS reads 0, the second beat counted in DROP_MISALIGNED unless it was taken at
       that edge, every counter 0 after the reset, flow records cleared (the same blocks decode again).
       Fabric reset alone in traffic: no first beat taken more than five
       cycles after the reset clears CTRL.ENABLE, a write in the first cycle after the reset, IRQ
       registers cleared, decoding goes on. A fabric reset and a core reset each in the middle of a
       table load, the second load stopping at its ERROR as software does: TABLE_ADDR shows no
       replayed word (the words written so far, or one more, after the fabric reset, and 0 after the
       core reset), no transfer hangs, and the blocks decoded at the end with the tables as the cut
       loads left them show that no word was written elsewhere. Last, a second beat alone, and a first
       beat alone followed by the first beat of another block: both beats are dropped, counted in
       DROP_MISALIGNED, and bind no engine. The run then checks the MISALIGNED interrupt (section 7),
       and last the TABLE_DATA and CTRL.CLEAR writes cut by a fabric reset (section 8).
     - 1, 3.2, 6.3, 6.4, 7, 7.1, 9
     - R3, R5, E2, E3
   * - ``tableload``
     - Slave access rules (sizes, alignment, unmapped addresses 0x034, 0x03C, 0x058, 0x05C, 0x090 and
       0xFFC, read-only and write-only registers, ENGINE_BUSY and ENGINE_SYMBOLS among them, register
       widths), TABLE_ADDR masking and wrap, a BUSY transfer (no effect) and a SEQ transfer (taken), a
       load of table V2 alone and decoding with the result, CTRL.ENABLE cleared in traffic (no first
       beat taken more than five cycles after the write), CTRL.CLEAR. Table V0 loaded again with the
       same words while two blocks decode (their symbols must be right, because old and new words are
       equal). Other words loaded into V0 while a block decodes (the block must complete or fail). V0
       restored in the order that software uses, then decoding.
     - 3.2, 6.1, 7, 9
     - R3
   * - ``backpressure``
     - Scenario backpressure (repeated symbols whose rows reduce to zero) under random egress stalls of
       up to 300 cycles, as its counts file asks, with idle cycles between and inside ingress symbols.
       Then the same blocks with the egress stopped until each of their engines holds TAIL.
     - 3.6
     - R6
   * - ``passthrough``
     - A core reset in ``scan_mode``, where ``rst_core_n`` bypasses the synchronizer. Then random
       pass-through traffic (70% valid) through a core reset between two ingress beats, a fabric
       reset, and a core reset between the two beats of a recovered symbol, after which the first
       egress beat must be a first beat and nothing of the lost blocks may appear. At least 500 beats
       are checked in the last 1,000 cycles.
     - 3.6, 4, 5
     - R4
   * - ``ready``
     - Second-review case S6. Four core resets while the blocks of scenario small stream, asserted at
       20%, 45%, 70% and 97% of a ``clk_core`` cycle and released at 30%, 85%, 60% and 5%, the second
       with a first beat taken and its second beat held back until after the reset. In every cycle of
       the run ``sym_in_ready`` may change only at the time of a rising edge of ``clk_core``, and the
       check of section 2 bounds the beats taken after the assertion. The beats taken before
       ``sym_in_ready`` falls are lost with the blocks in progress, so none of their recovered symbols
       may appear; a held second beat must be counted in DROP_MISALIGNED and no other beat; a whole
       symbol still offered is taken after the reset and counted by the engines. After each reset the
       same blocks decode again and every counter is compared. Run in ``fraser_rqd_probe_tb``, it
       also applies the partition checks of section 1.5. Last, the CTRL writes with CLEAR of section 8:
       a first beat waiting for ENABLE, and ENABLE kept when a core reset ends the write with ERROR.
     - 1, 3.2, 6.3, 7, 8.2, 9
     - R5, S6

Every run starts with both resets, reads ID, loads the tables, checks
TABLE_ADDR and STATUS afterwards and clears the counters, so these steps are
covered by each run. In the sign-off bench step, the twelve runs took
33.1 seconds of processor time together in Verilator before the hdpc run
gained its last block, which adds about 2,200 core cycles (0.2 seconds).
With that block and the release 1.1 cases of section 7, they took 33.4
seconds in the top's sign-off run of section 7.2. The cases of
``tests/cases/model_blocks`` add about 18,000 core cycles to the seven run
and 22,500 to the short run, about three seconds of processor time in
Verilator.


------------------------------------------------------------------------------
4  Figures
------------------------------------------------------------------------------

The workload run and the waves run each print two figures. The sign-off
command reads a line ``FIGURE name value`` as the figure ``bench_name``, so
the names of the waves run carry the prefix ``waves_`` and only the workload
run feeds the goals bench_engine_cycles_per_symbol and
bench_ingress_cycles_per_symbol.

``FIGURE ingress_cycles_per_symbol`` of the workload run is the number of
cycles from the first beat offered to the last beat taken, divided by the
symbols taken. The whole stream is counted, so the time that every flow
waits at a block boundary while a new binding waits for an engine in its
tail is included. This is the sustained traffic that the goal describes, in
which the flows' block boundaries do not coincide.

``FIGURE waves_ingress_cycles_per_symbol`` of the waves run is, for each of
the three waves, the number of cycles from its first beat taken to its last
beat taken, summed over the waves and divided by the symbols taken. The
tails of each wave run in the idle cycles before the next wave, which are
left out, so the figure shows almost none of the waits at block boundaries.
It is kept for comparison with earlier results.

``FIGURE engine_cycles_per_symbol`` and ``FIGURE
waves_engine_cycles_per_symbol`` are the sum of ENGINE_BUSY over the six
engines divided by the sum of ENGINE_SYMBOLS, read over the bus at the end
of the run. The counters are cleared by CTRL.CLEAR after the table load, so
each figure covers the blocks of its run and nothing else. The engine goal
takes the workload run's figure, so that both goals and the activity for
power come from one run of sustained traffic. Its blocks include the
shorter first and last blocks of the staggered flows (K = 16 to 84), while
the waves run has K = 101 blocks only.

The figures of both runs, in Verilator on the RTL, are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - Run
     - Figure
     - Value
     - Counts
   * - ``workload``
     - engine_cycles_per_symbol (goal at most 12)
     - 49.45
     - 94,642 busy cycles over 1,914 symbols, 15,554 to 16,053 cycles per engine
   * - ``workload``
     - ingress_cycles_per_symbol (goal at most 2.0)
     - 30.29
     - 1,914 symbols over 57,980 cycles, 54,152 of them with a beat offered and not taken
   * - ``waves``
     - waves_engine_cycles_per_symbol
     - 46.18
     - 83,948 busy cycles over 1,818 symbols, 13,890 to 14,083 cycles per engine
   * - ``waves``
     - waves_ingress_cycles_per_symbol
     - 3.64
     - 1,818 symbols in three waves of 1,212, 2,689 and 2,719 cycles

In the workload run the ingress takes a beat in only 3,828 of the 57,980
cycles. Each engine took 319 symbols, one flow's share, and each of the 18
block boundaries holds the whole stream while the flow's engine finishes
its tail, which takes about 3,450 cycles for a K = 101 block (from the
block's last symbol taken to its last recovered symbol). The waits at block
boundaries therefore make up most of the run.

The engine figures are above the specification's limit of 12 cycles per
symbol, and the workload run's ingress figure is above the specification's
limit of 2. These are misses of the design, which the sign-off goals
report, and the runs themselves pass.


------------------------------------------------------------------------------
5  Coverage and mutants
------------------------------------------------------------------------------

Line and branch coverage is measured in Verilator (``--coverage-line``) over
the ten runs that the testbench had before the workload run of section 4 and
the ready run were added (the waves run was then named workload), with the
testbench and the memory and clock-gate models left out. The result on the
RTL is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Measure
     - Reached
     - Share
   * - lines (statement blocks)
     - 706 of 728
     - 97.0%
   * - branches
     - 838 of 860
     - 97.4%

The points that no run reaches are listed in the following table, with the
reason. Those that no input at the cluster's ports can reach need an
exclusion in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Module and point
     - Reason
   * - ``rqd_block_control``: P1 of 3 and of 5 in the prime search
     - P is at least 10 for every K' of RFC 6330 Table 2, so no input reaches them.
   * - ``rqd_block_control``: ``din_abort`` in PARAMS, TAIL and DRAIN
     - The dispatcher aborts only an engine that reports COLLECT and does not count as BUSY, and an
       engine counts as BUSY from its binding until it first leaves IDLE (Fraser-RQD ports and
       registers, section 3.3), so no input at the cluster's ports reaches them.
   * - ``rqd_block_control``: CLEAR with the wait count at 15
     - The clear ends at a count of 12 at the latest, so no input reaches it.
   * - ``rqd_block_control``: ``tail_done`` while in COLLECT
     - Not reached. The tail ends only after it has started, which moves the engine to TAIL first.
   * - ``default`` items of ``rqd_block_control``, ``rqd_ldpc_rows``, ``rqd_lt_expand``,
       ``rqd_slot_manager`` (two) and ``rqd_tail_sequencer``
     - Unused state codes, so no input reaches them.
   * - ``rqd_merge_stage``: the offer of the fourth value with three inputs
     - The offer register skips that value, so no input reaches it.
   * - ``rqd_symbol_unit``: ``byte_range`` and the lane-select arms for lanes at or above 64
     - A constant function and arms that ``LANES`` = 32 switches off.
   * - ``rqd_symbol_unit``: the MAC operation (code 4)
     - Neither the row reducer nor the tail sequencer issues it, so no input reaches it.
   * - ``rqd_ctl_port``: the DROP_TAG count and the reads of BLOCKS_DONE, BLOCKS_ABORTED and DROP_TAG
     - The cluster's register map has no address for these words, and the dispatcher forwards only
       symbols of the bound block (Fraser-RQD ports and registers, section 9), so no input at the
       cluster's ports reaches them.
   * - ``rqd_row_reducer``: a row with no symbol that reduces to zero before its first step
     - No LDPC or padding row is zero when it enters, so such a row takes a step or an exchange before
       it can reduce to zero, and no input reaches it.
   * - ``rqd_slot_manager``: ready items 3'b101 and ``default``
     - Not reached. Whether an input can form these slot counts is not shown.
   * - ``rqd_ldpc_rows``: a start while in DONE
     - Not reached.
   * - ``rqd_tail_sequencer``: no free column after back-substitution, short rank at the first dense
       column, and the waits for queue room and for a slot grant in the dense steps
     - Not reached. They depend on the data and the queue's fill, and no scenario of the reference model
       produces them.
   * - ``rqd_ahb_slave``: a core reset while a command is pushed, and a full command FIFO
     - At most one core-bound transfer is in flight, so the FIFO is never full and the push takes one
       cycle. A reset in that cycle is not aimed at.
   * - ``rqd_ctl_bridge``: a counter read that waits for a carry, and an engine read wait
     - Not reached. A counter read must meet the carry between the counter's halves.
   * - ``rqd_dispatch_row``: a discarded first beat in a tap
     - Not reached.
   * - ``rqd_dispatcher``: the rule 5 wait while the older block is busy
     - The short run offers the case, but the older block held no work by the time the newer symbol was
       decided.

The mutant check needs each changed control bit to reach a checked output.
Besides the checks of section 2 in every cycle, every part of every run
ends with ENGINE_STATUS of all six engines (IDLE, K = 0, reserved bits 0),
the five cluster counters, ENGINE_BUSY and ENGINE_SYMBOLS of all six
engines, IRQ_STATUS, IRQ_ENABLE, ``ahb_irq`` and STATUS.

Five control mutants were made by hand and run through those ten runs in the
four-state simulator. The runs that failed are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Mutant
     - Failing runs
   * - ``rqd_regs``: a clear of IRQ_STATUS wins over an event in the same cycle
     - late
   * - ``rqd_block_control``: ``din_state`` never reports BUSY
     - short
   * - ``rqd_ctl_port``: BUSY_CYCLES never counts
     - all but passthrough
   * - ``rqd_ctl_port``: SYMBOLS_IN never counts
     - all but passthrough
   * - ``rqd_dispatcher``: the idle timeout aborts an engine that counts as BUSY
     - none

The last one survives because no run lets the idle timeout expire while an
engine reports COLLECT with a beat still in its tap. The passthrough run
ends after a core reset, so it does not compare the engine counters.

The sign-off mutant check, with its default draw, left seven survivors on
the testbench before the repeated symbols of the seven run were added. They
are given in the following table with the check that now catches each one,
or the reason why no check at the ports can. The busy counts are ENGINE_BUSY
at the end of the waves run (or the hdpc run, where named) in the sign-off
mutant bench, against 13,890 to 14,083 cycles for each engine without a
mutant.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Check or reason
   * - ``rqd_slot_manager``: a slot released in a cycle without an allocation does not return to the
       free pool (mutant 95)
     - Caught by the seven run. Each of its six K = 101 blocks repeats 24 symbols before its last one,
       which Fraser-RQD ports and registers, section 8.2, requires to have no effect. With 100 rows held
       an engine has 28 free slots, so one that keeps the slots of the dependent rows runs out of
       slots before rank. With the mutant the engine emitted wrong data for every lost symbol of its
       block, and the run failed.
   * - ``rqd_ctl_bridge``: the engine read wait count set to 1 after a TABLE_DATA write (mutant 99)
     - Changes no output. The count is read only in the engine read step, and every transfer that
       enters that step loads the count in the same cycle, so the changed value is never used.
   * - ``rqd_row_weight``: bit 1 of the upper half's count stuck at 0 (mutant 2).
       ``rqd_row_reducer``: pivot weights never written (mutant 4), and the weight of column 102 written
       on the wrong column decode (mutant 105)
     - Changes nothing that the specification defines. The pivot weights only choose between a reduce
       step and an exchange (Decode algorithm and cycle budget, section 3). Both keep the pivots in
       echelon form and spanning the same rows, so the recovered symbols, their order, the counters and
       the states are unchanged, and only the busy cycles move: the mutated engine by -55, -13 and +109
       cycles. An engine without the mutant moves by up to 168 cycles in the same run, because the
       interleaving at the ingress changes. The specification states no busy count for a block, only
       the rate of 12 cycles per symbol, which the design misses.
   * - ``rqd_symbol_unit``: every HSTEP, HADD and HLAST step reads a symbol bank (mutant 101)
     - Changes nothing that the specification defines. Only HLAST changes. Its later steps, and its first
       step when it has no symbol, now request a bank read whose data are not used, and which waits
       while a store or an ingress write holds that pair. The mutated engine took 9 cycles more.
   * - ``rqd_tail_sequencer``: the row fetch of the back-substitution leaves its hold state on the
       inverted condition (mutant 103)
     - Changes nothing that the specification defines. Every run gives the same symbols and counters,
       and the back-substitution takes a few cycles more (hdpc run, engine 1: 1,606 busy cycles against
       1,600). The specification states no length for the tail.

With the repeated symbols in the seven run, the same check caught 28 of the
30 mutants drawn over all modules and 16 of the 20 drawn in control logic,
and the six survivors are those of the table other than mutant 95. The
coverage check of that run reached 2,464 of 2,522 lines (97.7%) and 1,134 of
1,173 branches (96.7%).


After the second freeze (commit b2ded08), with the twelve runs of the
testbench, the partition's whole sign-off run (00:40 to 01:43 on 21
December) measured the figures in the following table. The whole run of the
rebuilt partition (03:53 to 04:37, ``runs/rqd_engine_signoff.txt``), with
the same bench, measured the same figures and left the same survivors.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Measure
     - Result
     - Locked limit
   * - lines
     - 97.6%
     - met
   * - branches
     - 97.0%
     - met
   * - mutants, all modules
     - 26 of 30 (86.7%)
     - met
   * - mutants, control logic
     - 18 of 20 (90.0%)
     - met

The six survivors of that draw are listed in the following table with the
check that now catches each one, or the reason why none at the ports can.
The mutants were applied one at a time to a copy of the RTL and run in
Verilator on the testbench and on the partition bench described below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Check or reason
   * - ``rqd_row_weight``: bit 24 of the next row inverted in the weight sum (mutant 6)
     - Changes nothing that the specification defines, for the reason given above for mutants 2, 4 and
       105: the weight only chooses between a reduce step and an exchange. With the mutant the twelve
       runs and the partition bench passed, and the engines of the workload run read -16 to +57 busy
       cycles against the RTL.
   * - ``rqd_ctl_port``: bit 2 of the DROP_TAG address constant inverted in the read decode (mutant 9)
     - Caught by the partition bench, where DROP_TAG read 0 after a symbol of another block and the
       unlisted word 0x407 read 1. At the cluster's ports no check can see it, because the control
       bridge reads only words 0x400, 0x404 and 0x405 of an engine and the dispatcher forwards only
       symbols of the bound block.
   * - ``rqd_engine``: ``!buffer_empty`` stuck at 0 in the busy flag of the control port (mutant 23)
     - Caught by the partition bench. A first beat whose second beat is held back for 1,000 cycles is a
       buffered beat in each of them, which BUSY_CYCLES must count (Fraser-RQD ports and registers,
       section 8.3), and the mutated engine counted 46. At the cluster's ports the dispatcher sends
       both beats of a symbol back to back, so a beat is an engine's only work for a few cycles at the
       start of a block. The mutated engines read 7 busy cycles fewer for the K = 10 block of the hdpc
       run and 58 fewer for each engine's four blocks of the workload run, which no bound of section 1.4
       can show.
   * - ``rqd_tail_sequencer``: ``state != SHORT`` stuck at 1 in the tail-active flag (mutant 27)
     - Changes nothing that the specification defines. In the one cycle of SHORT the tail keeps the
       reducer's row entry, operation port and banks, which are idle then because no row enters the
       reducer while the tail runs, and the engine reads TAIL in that cycle, so its busy flag is 1
       either way. The hdpc run, with three short dense solves, gave the same symbols and the same busy
       cycles in every engine as the RTL, and all runs and the partition bench passed.
   * - ``rqd_tail_sequencer``: the HDPC row chosen for writing never matches, for row 9 (mutant 103)
     - Caught by the hdpc run and by the partition bench. The mutant lets the dense solve take HDPC
       row 9 again as the pivot of a later column when row 9 was chosen for an earlier one and no
       other row has a non-zero coefficient there, so the engine misses a rank that is short. No block
       of the cases chose row 9 early in a short solve. The K = 10 block whose first ten symbols are
       ESIs 0, 31, 29, 22, 19, 11, 26, 30, 8 and 39 does, as the reference model finds (7 of 30,000
       random arrival sets at K = 10 did), and ESI 1 then completes it. Both benches send it with zero
       data. With the mutant the engine completed the block after ten symbols and sent eight symbols,
       ESI 1 among them, where it must return to COLLECT and send seven after ESI 1.
   * - ``rqd_row_reducer``: ``!read_started`` inverted in the count of emitted operations (mutant 108)
     - Changes nothing that the specification defines. Only a row without a symbol that took a step and
       then reduced to zero emits a second operation, an XOR of its released slot into its accumulator
       after the RELEASE. Such a row is an LDPC row, which enters once the pivot count reaches K' and
       can then be dependent (16 times in 2,000 blocks of K = 10 with random arrivals in the reference
       model). The next row of that accumulator opens it with LOAD or ZERO, so the value is never used.
       All runs and the partition bench passed with the mutant.

The partition bench ``rqd_engine_tb`` (``tb/rqd_engine_tb.sv``) drives one
``rqd_engine`` as ``dut`` at its own ports, which the cluster's dispatcher and
control bridge reach only in part. Its one run (``+test=ports``) loads the
tables through the control port and binds a K = 10 block with a first beat,
whose second beat it holds back for 1,000 cycles. It then sends a symbol of
another block, and last the rest of the block of zero symbols given in the
table. It checks BUSY_CYCLES against the hold, DROP_TAG, SYMBOLS_IN, BLOCKS_DONE
and the unlisted word 0x407, ``ctl_rvalid`` exactly two cycles after each
read, the return to COLLECT after the short dense solve, and the ESIs, tag
and zero data of the recovered symbols. The run takes 3,618 cycles and
0.03 seconds of processor time. The partition's sign-off configuration
lists it as an extra bench, so the coverage and mutant checks of the
partition run it beside the testbench; a release counts the testbench
alone. Those two checks, run alone on the rebuilt partition with the hdpc
run's new block and the partition bench (06:02 to 06:15 on 21 December,
commit 269e550, ``runs/rqd_engine_signoff.txt``), caught 28 of the 30
mutants drawn over all modules (93.3%) and 19 of the 20 in control logic
(95.0%), and covered 1,979 of 2,023 lines (97.8%) and 940 of 966 branches
(97.3%). The survivors were 6, 27 and 108. The testbench alone, which a
release counts, caught 26 and 19.

The top's whole sign-off run (00:40 to 02:47) measured 97.9% of lines and
97.0% of branches, and caught 28 of 30 mutants drawn over all modules
(93.3%) and 16 of 20 in control logic (80.0%), within the locked limits.
The whole run of the rebuilt top (05:23 to 07:07 on 21 December,
``runs/fraser_rqd_signoff.txt``), with the hdpc run's new block, measured
the same figures and drew the same mutants. Its six survivors are the
following: 2
(``rqd_row_weight``, a bit of the quad count stuck at 0), 4
(``rqd_row_reducer``, the lighter-row term of the weight update stuck at 0),
99 (``rqd_ctl_bridge``, the read wait after a TABLE_DATA write), 101
(``rqd_symbol_unit``, every HDPC step reading a bank), 103
(``rqd_tail_sequencer``, the row-start condition of the front state
inverted) and 105 (``rqd_row_reducer``, one column decode inverted in the
weight write). They are the same changes as mutants 2, 4, 99, 101, 103 and
105 of the earlier draw, for which the table above gives why none changes
what the specification defines. The sign-off command did not try whether a
survivor changes any output, because the design is too large.

The clean-checkout builds of commits 14a2d36 and 16a8b89 (same RTL and
benches) measured the figures of the following table in their whole
sign-off runs of both levels (partition 10:23 to 11:09 and 16:55 to 17:49,
top 11:10 to 13:44 and 17:50 to 20:24 on 21 December; the later in
``runs/rqd_engine_signoff.txt`` and ``runs/fraser_rqd_signoff.txt``). Both
builds gave the same figures, and every draw left the survivors named
above: 6, 27 and 108 on the partition, and 2, 4, 99, 101, 103 and 105 on
the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Measure
     - Partition
     - Top
   * - lines
     - 97.8%
     - 97.9%
   * - branches
     - 97.3%
     - 97.0%
   * - mutants, all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - mutants, control logic
     - 19 of 20 (95.0%)
     - 16 of 20 (80.0%)

The release build, a clean checkout of commit 6dd0dc3 built by ``make
signoff`` (partition run 21:56 to 22:44 and top run 22:44 to 01:10, 21 and
22 December), measured the same figures and drew the same mutants, with
the same survivors. The partition's run under the release bars
(``signoff run --release``, 23:10 to 01:16, ``runs/rqd_engine_release.txt``)
counts the testbench alone and not the partition bench. It drew the same 50
mutants and caught 26 of the 30 over all modules (86.7%, against the locked
85%) and 19 of the 20 in control logic (95.0%), and covered 97.6% of lines
and 97.0% of branches. Its survivors are 6, 9, 23, 27 and 108: mutants 9
and 23 are the two of the table above that only the partition bench
catches. The top was not run under the release bars.

------------------------------------------------------------------------------
6  Limits of the testbench
------------------------------------------------------------------------------

Verilator has two states, so the checks for unknown outputs act only when
the testbench runs in the four-state simulator, where it runs unchanged. A
netlist run in Verilator from random start values shows an unknown output
only as a wrong value.

Rule 7 of Fraser-RQD ports and registers, section 3.3, is checked at the
port: while the seventh block waits, at most six of its beats may be taken,
which is its first symbol and the two symbols that the ingress may hold
ahead of a waiting decision.

The ports do not show the cycle of a counter event, so a counter event
that meets CTRL.CLEAR in one cycle is only bounded by the count that
follows. An IRQ event is made to meet a clear by writing the clear in every
cycle around it.

The sum of ENGINE_SYMBOLS is checked within one symbol for each block,
because Fraser-RQD ports and registers, section 8.2, lets an engine in TAIL
take a second beat and discard its symbol, and does not say whether that
symbol counts in SYMBOLS_IN.

The scan ports are held at 0, except ``scan_mode`` during one core reset,
and ``scan_out`` is not checked.

The rule that a ready output changes only at a rising edge of ``clk_core``
is checked on every change of the signal, so it holds for a simulation
without delays (RTL and the netlists of the sign-off runs). It is applied in
the ready run only. The partitions' ``din_ready`` is checked only in
``fraser_rqd_probe_tb``, which the sign-off bench step does not run, and a
beat taken at a partition is not traced to that partition's ENGINE_SYMBOLS.
Whether a beat taken at the edge at which ready falls is lost is seen only
through the counters and recovered symbols after the reset, because the
ports do not show the state that the reset clears.


------------------------------------------------------------------------------
7  Release 1.1 testbench patch
------------------------------------------------------------------------------

Release 1.1 adds IRQ_STATUS and IRQ_ENABLE bit 3 MISALIGNED (Fraser-RQD
ports and registers, sections 3.2, 7 and 7.1). Its testbench change was
first made as a patch beside the ECO's RTL patch. Both are now part of the
RTL and the testbench, so the sign-off configurations of the top and of the
partition run the patched bench on the release 1.1 RTL.

In every run the patched bench expects IRQ_STATUS bit 3 to be set by each
count of DROP_MISALIGNED and to be taken back only by a clear or a fabric
reset. The run ``resets`` also runs the new checks, so that the bench keeps
its 12 runs, in the following order.

* Release detection: a write of 0x8 to IRQ_ENABLE reads back 0x8, a write
  of all ones reads back 0xF, and IRQ_STATUS reads 0 before any event.
* A second beat alone (the ingress's drop) and a first beat followed by
  another first beat (the dispatcher's drop) each set the bit within its
  time, and ``ahb_irq`` follows it with only bit 3 enabled.
* The enable: with bit 3 off the event sets the bit and leaves ``ahb_irq``
  low; bit 3 alone then drives ``ahb_irq`` whatever the other enable bits
  are, and a write of 0 to the status bit leaves it set.
* Both sources: patterns whose gaps are swept so that the dispatcher's and
  the ingress's drops come as close as the ports allow; each adds 2 to
  DROP_MISALIGNED and sets the bit.
* An event meeting a clear: one second beat alone while the bit is written
  with 1 in every fabric cycle; the bit must end set.
* The fastest event rate: 1,200 second beats alone, one in every
  ``clk_core`` cycle, cleared one write at a time and then by a burst of
  clears; DROP_MISALIGNED counts every beat, and ``ahb_irq`` rises again
  within its time after each clear.
* The release test of Fraser-RQD ports and registers, section 7.1 (design
  review E2), run as software runs it while MISALIGNED is already set and
  masked: once after a second beat alone with IRQ_ENABLE at 0x7, and once
  after a core reset alone, through which the second beat of a symbol is
  held and then dropped, with IRQ_ENABLE at 0x5. IRQ_ENABLE is read, 0x8 is written to IRQ_STATUS, the
  value read OR 0x8 is written to IRQ_ENABLE and read back, and the value
  read is written again. ``ahb_irq`` must be 0 in every ``clk_fabric``
  cycle from the first step to four cycles after the last, the read-back
  must be the old value with bit 3 set, and IRQ_ENABLE must end at its old
  value with IRQ_STATUS at 0.
* A handler of release 1.0 (design review E3): IRQ_ENABLE written with 0xF,
  a second beat alone, then two writes of 0x7 to IRQ_STATUS, 20 cycles
  apart. ``ahb_irq`` must stay 1 in every cycle after them, with IRQ_STATUS
  reading 0x8, until a write of 0x8 clears the bit, and must be 0 one cycle
  after that write.
* An event waiting behind a busy request line at a core reset: two second
  beats alone in consecutive cycles, and ``rst_core_n`` asserted at 20% of
  the cycle that begins 0 to 12 ``clk_core`` edges after the first beat's
  edge, one offset at a time, while IRQ_STATUS is written with 0x8 in every
  ``clk_fabric`` cycle, so that each setting of the bit shows as one rise of
  ``ahb_irq`` (section 7.1).
* Each reset alone in mid-traffic with misaligned beats in flight: a core
  reset at six offsets after a clear, and two with the bit already set (one
  with a beat held), and a fabric reset at three points (IRQ_ENABLE written
  first, IRQ_STATUS read first, after the stream), each followed by an
  access in the first cycle after the reset ends.

7.1  Event waiting at a core reset
==================================

Fraser-RQD ports and registers, section 7, holds each request line high for
three ``clk_core`` cycles and low for at least three, sends an event that
comes while the line is busy with the line's next rise, and loses an event
that is still waiting when a core reset alone is asserted. The second beat
of the pair is dropped one cycle after the first, while the line is high
for the first, so its event waits at least five cycles for the next rise. A
reset whose first ``clk_core`` edge falls in the low phase finds the first
rise taken, because three cycles (3.66 ns) span a ``clk_fabric`` edge, and
the second event waiting, so it must leave exactly one setting. The low
phase spans at least three edges, so at least three consecutive offsets
must give one setting, and no offset may give more than two. The last
offset falls after both rises and must give two, or the case is void. On
the RTL, offsets 0 to 12 give 0, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2 and 2
settings.

The request line of bit 3 was left out of the core reset by hand in two
ways, each in a copy of the RTL outside the repository, and the run
``resets`` was built and run in Verilator on each copy. The results are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Result
   * - ``rqd_ctl_bridge``: the line of bit 3 (request flip-flop, pending event and hold count) reset by
       the fabric reset alone
     - Caught. The line runs on through the core reset, so the waiting event is sent by the next rise,
       six cycles after the first, and sets the bit again. Every offset gave two settings, and the run
       ended in BENCH FAIL on this check alone.
   * - ``rqd_ctl_bridge``: the request flip-flop of bit 3 alone kept through the core reset, with its
       pending event and hold count still reset
     - Survives. Offsets 0 to 12 gave 0, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 2 and 2 settings, and the run
       passed. No check at the ports can catch it, for the reason below.

The second mutant still clears the pending event and the hold count, so it
sends no event that the RTL loses. It changes only how long the line stays
high when the reset finds it high. The line's register sees the synchronized
core reset, which asserts asynchronously, at the first ``clk_core`` edge
after ``rst_core_n`` falls. In the RTL the line falls there, after one or
two cycles high (1.22 or 2.44 ns). The register block takes the line through
its two-stage synchronizer on ``clk_fabric`` (2.5 ns), which only
``ahb_hresetn`` resets, and sets the bit on a rise at the second stage, so a
pulse shorter than one ``clk_fabric`` period may or may not be sampled. With
the mutant the line stays high to the end of the reset and is always
sampled. Fraser-RQD ports and registers, section 7, gives this case as a bit
that may or may not be set and is never set twice, which is why offset 7
gives two settings instead of one and still passes.

After the release, counted from the edge R at which the reset
synchronizer's second stage releases the core, the mutated line falls at
R + 1, stays low at R + 2 and R + 3, and can rise again at R + 4. The
ingress's reset register leaves reset at R + 1, ``sym_in_ready`` rises after
R + 2, and the first beat that can be dropped is taken at R + 3, so its
event reaches the line at R + 4, when the line is free as in the RTL. Three
cycles low (3.66 ns) are longer than a ``clk_fabric`` period, so the fabric
side sees the fall before any later rise. The mutant therefore changes
nothing at the ports that the specification defines, and it stays listed as
a survivor.

7.2  Results
============

In ES (release 1.1) the patched bench passed every run on the patched RTL,
reached 97.9% of lines and 97.0% of branches, and caught 28 of 30 mutants
(93.3%) and 16 of 20 in control logic (80%), with the survivors of release
1.0's top (section 5). Run on the released RTL, the run ``resets`` of the
patched bench fails (BENCH FAIL, 40 bench errors, IRQ_ENABLE reading 0x7
after a write of 0xF), as it must; the released bench passes its 12 runs on
the released RTL (the ECO's run record, section 8).

With the cases of design review E2 and E3 and of section 7.1 added, the
bench was run on the release 1.1 RTL by the sign-off command with the checks
lock, design, bench, coverage and mutants, for the top (21:52 to 22:06 on 22
December) and for the partition (22:06 to 22:16). Both ended in SIGNOFF
PARTIAL with those five checks passed, and measured the figures in the
following table. The twelve runs passed and took 33.4 seconds of processor
time together in the top's run, 4.1 seconds of it in the run ``resets``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Measure
     - Partition
     - Top
     - Locked limit
   * - lines
     - 97.8% (1,979 of 2,023)
     - 97.9% (2,481 of 2,533)
     - 90%
   * - branches
     - 97.3% (940 of 966)
     - 97.0% (1,140 of 1,175)
     - 90%
   * - mutants, all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 85%
   * - mutants, control logic
     - 19 of 20 (95.0%)
     - 16 of 20 (80.0%)
     - 70%

The draws and survivors are those of section 5: 2, 4, 99, 101, 103 and 105
at the top, and 6, 27 and 108 at the partition, where the testbench alone,
which a release counts, covers 97.6% of lines and 97.0% of branches and
catches 26 of 30 (86.7%) and 19 of 20 (95.0%). The sign-off command did not
try whether a survivor changes any output, because the design is too large.

The bench was also built in Verilator on release 1.0's RTL (the three top
files of commit 0d8a470 in a copy of the RTL) and its run ``resets`` was run
to its end (``+error_limit=100000``). It ended in BENCH FAIL with 99 bench
errors, and each new case failed. The release test found IRQ_STATUS at 0
before its first step and read back 0x7 and 0x5 in step 3, where 0xF and
0xD are expected of release 1.1. The handler case saw no rise of
``ahb_irq`` for the misaligned beat and IRQ_STATUS at 0 after the clears of
bits 2:0. The sweep of section 7.1 gave no setting at any offset, so its
check of the pair failed as void. A copy of the bench with steps 2 and 3 of
the release test swapped, the order that design review E2 faults, failed
both release tests on the release 1.1 RTL with ``ahb_irq`` at 1 during the
test.

7.3  Limits
===========

An event from both sources in one cycle cannot be made at the ports, so the
OR of the two sources is checked by the equivalence of the ECO netlist to
the patched RTL and not by the bench. The release test is run with every
other status bit at 0, so ``ahb_irq`` shows that MISALIGNED is not raised
and the other enable bits are seen only in the read-back of IRQ_ENABLE. The
sign-off's mutants are drawn over the whole design and not aimed at the new
logic, and of the two hand mutants of the request line one survives
(section 7.1).


------------------------------------------------------------------------------
8  Control writes ended or cut by a reset
------------------------------------------------------------------------------

The runs ``ready`` and ``resets`` end with the cases in the following table.
They apply the rules of Fraser-RQD ports and registers, sections 1, 6.3,
6.4 and 7, to CTRL writes with CLEAR and to core-bound writes cut by a
reset. Their blocks are copies of the shortest blocks of scenario small
under flows 24 to 29, each with a new source block number.

.. list-table::
   :header-rows: 1
   :widths: 16 10 60 14

   * - Case
     - Run
     - Check
     - Sections
   * - CLEAR and ENABLE while a first beat waits
     - ``ready``
     - CTRL is written with 0, a first beat (K = 1 block) is offered and held with ``sym_in_ready`` at 0
       for 100 cycles, and 0x3 is written to CTRL. The transfer must end with OKAY. The beat must be
       taken after the ``clk_fabric`` edge that begins the last cycle of the data phase, and within
       five ``clk_core`` periods of the end of the transfer (four for the synchronizer of ENABLE, one
       for the edge that takes the beat). Six tries, each at another sixteenth of the ``clk_core``
       period.
     - 7
   * - CLEAR and ENABLE ended by a core reset
     - ``ready``
     - CTRL at 0 with a first beat held, 0x3 written, and ``rst_core_n`` asserted 0.9 ns after the
       second ``clk_fabric`` edge of the data phase, while the transfer waits for its response. The
       transfer must end with ERROR, CTRL must read 0 during the reset and after it, and the held beat
       must not be taken in the 100 cycles after the reset.
     - 6.3, 7
   * - CLEAR alone ended by a core reset
     - ``ready``
     - The same with CTRL at 1 and 0x2 written, so CTRL must read 1.
     - 6.3, 7
   * - TABLE_DATA cut by a fabric reset
     - ``resets``
     - A table word is loaded with its complement, TABLE_ADDR is set back to it, and its own value is
       written by a TABLE_DATA write that ``ahb_hresetn`` cuts. The reset is asserted at the second
       ``clk_fabric`` edge after the edge that ends the address phase (16 tries, one in each
       sixteenth of the ``clk_core`` period), or at the first or the third (4 tries each), and is held
       for three to five cycles. TABLE_ADDR must then read the word's address, after which the word is
       written again as software restarts a load, or one more. After each twelve tries, six blocks of
       K = 1, one in each engine, must recover their lost symbols. Both outcomes must occur in the 24
       tries, or the case is void.
     - 1, 6.4, 7, 9
   * - CTRL.CLEAR cut by a fabric reset
     - ``resets``
     - BLOCKS_DONE, DROP_MISALIGNED and the six ENGINE_SYMBOLS are above 0, 0x3 is written to CTRL, and
       ``ahb_hresetn`` is asserted at the third ``clk_fabric`` edge after the edge that ends the address
       phase and held for three, four or five cycles, in each of the sixteen phases (48 tries). Four
       more tries each assert it a cycle earlier and a cycle later. After the release the eight
       counters are read. Every counter that was above 0 must read 0, or every one must read as before,
       and an OKAY before the reset requires 0. Both outcomes must occur, or the case is void.
     - 1, 6.4, 7

Twelve words of the tables are read by every row of every block. Rand of
RFC 6330, sections 5.3.3.3 and 5.3.5.4, reads word *i* of V1, V2 and V3 for
an ISI below 256, and every row reads it with *i* from 4 to 7 (a1 and b1
of its tuple, and the HDPC columns). The cut writes these twelve words, so
that a word which moved TABLE_ADDR without reaching an engine changes the
rows of that engine's block, and its recovered symbol differs from the
source.

The ports show whether a clear was applied only through counters above 0,
so every applied clear must be followed by new counts. A decoded block
takes about 1,000 cycles, and with the repaired RTL every one of the 48
tries applies the clear. Each engine therefore holds a K = 7 block in
COLLECT during the case, and its first symbol is sent again after each
clear. A repeated ESI has no effect on the result (section 8.2 of Fraser-RQD
ports and registers) and is counted in ENGINE_SYMBOLS. A second beat alone
counts in DROP_MISALIGNED. BLOCKS_DONE, which the table cuts' blocks set,
takes part until the first clear. The held blocks get their other symbols
at the end and must recover their lost symbol.

Whether the core has taken the command when the reset arrives depends on
the phase of ``clk_fabric`` against ``clk_core``. Before each try the
testbench waits for a ``clk_fabric`` edge in a given sixteenth of the
``clk_core`` period after a ``clk_core`` edge. At the nominal periods the
phase moves by 0.062 ns in each ``clk_fabric`` cycle, so each sixteenth
(0.076 ns) comes within 20 cycles. At other periods the tries a cycle
earlier and later still give both outcomes.

8.1  Results
============

The cases were run in the four-state simulator and in Verilator on the RTL
of commit 14432af and on the repaired RTL of commit 6531f2a, with the same
results in both. The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - 14432af
     - 6531f2a
   * - CLEAR and ENABLE while a first beat waits
     - Fails in six of six tries: the beat was taken 8.7 to 10.9 ns before the last cycle of the data
       phase.
     - Passes: the beat was taken 3.9 to 4.9 ns after the transfer ended.
   * - CLEAR and ENABLE ended by a core reset
     - Fails: ERROR, but CTRL reads 0x1, and the held beat is taken after the reset.
     - Passes.
   * - CLEAR alone ended by a core reset
     - Fails: ERROR, but CTRL reads 0x0.
     - Passes.
   * - TABLE_DATA cut by a fabric reset
     - Fails: TABLE_ADDR moved in 6 tries and stayed in 18, and after the second twelve tries the
       blocks of all six engines recovered wrong symbols (64 of 64 bytes differ).
     - Passes: TABLE_ADDR moved in 20 tries and stayed in 4, and every symbol was right.
   * - CTRL.CLEAR cut by a fabric reset
     - Fails in 7 of the 48 tries (phases 11 to 13 of the sixteen): BLOCKS_DONE and DROP_MISALIGNED
       read 0 while every ENGINE_SYMBOLS kept its count. 4 tries applied the clear and 45 dropped it.
     - Passes: 52 tries applied the clear and 4 dropped it (those a cycle earlier).

In Verilator the cases add 0.3 seconds of processor time to the run
``ready`` (1.48 to 1.78 seconds) and 1.1 seconds to the run ``resets``
(3.38 to 4.48 seconds), measured one after the other on the same machine.
The run ``ready`` now takes 31,286 core cycles and the run ``resets``
81,663.

8.2  Limits
===========

The simulation has no delays, so an asynchronous reset edge is sampled in
one place. A fabric reset that reaches the core's flip-flops at different
times, or the core reset taken by the slave without a synchronizer, shows
nothing here, and the crossing check of the sign-off covers them.

A word that did not move TABLE_ADDR is written again with the same value,
so a cut write that reached some engines but did not move TABLE_ADDR is
not seen.


------------------------------------------------------------------------------
9  Bus reset during and beside a core reset
------------------------------------------------------------------------------

The run ``resets`` begins, once the tables are loaded and with no traffic,
with the cases in the following table. They apply Fraser-RQD ports and
registers, sections 1, 6.1, 6.3, 6.4 and 7, to the transfers from the first
cycle after a fabric reset while the core is in reset or leaving it. Each
list of transfers starts in the cycle in which ``ahb_hresetn`` rises, and
every transfer is checked for its response, its wait states and its read
data.

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - Case
     - Check
     - Sections
   * - Bus reset in a core reset
     - ``rst_core_n`` is asserted and held, and 10 to 30 ``clk_core`` cycles later ``ahb_hresetn`` is
       asserted for three to seven ``clk_fabric`` cycles. A read of STATUS and a core-bound transfer (a
       read of BLOCKS_DONE or a write of 0 to IDLE_TIMEOUT) follow back to back, in either order.
       STATUS must read 0x00000001 with OKAY and no wait state, and the core-bound transfer must get
       ERROR with no wait state before the two cycles of the response. After ``rst_core_n`` is
       released, a write of IDLE_TIMEOUT and reads of TABLE_ADDR, IDLE_TIMEOUT and BLOCKS_DONE must
       get OKAY and their own values. Twelve tries, three for each order and kind of transfer.
     - 1, 6.3, 6.4, 7
   * - Resets released apart
     - Both resets are asserted, and ``rst_core_n`` is released 1.6 to 7.1 ns before ``ahb_hresetn``
       in steps of 0.1 ns, each try at another sixteenth of the ``clk_core`` period, then at 7.5 to
       14.5 ns in steps of 1 ns (64 tries). A write of 0x00001001 to IDLE_TIMEOUT is followed back to
       back by reads of IDLE_TIMEOUT, TABLE_ADDR, IDLE_TIMEOUT, BLOCKS_DONE and TABLE_ADDR. A transfer
       that gets ERROR must have no wait state before it, must not follow one that got OKAY, and must
       have its address phase end within seven ``clk_fabric`` cycles of the release of ``rst_core_n``.
       A read that gets OKAY must return its own register: IDLE_TIMEOUT 0x00001001 if the write got
       OKAY and 0 otherwise, TABLE_ADDR and BLOCKS_DONE 0. The write must get ERROR in some tries and
       OKAY in others, and some list must pass from ERROR to OKAY, or the case is void.
     - 6.1, 6.2, 6.3, 7

STATUS.CORE_RESET falls once after the release of ``rst_core_n`` and then
stays 0, so in one list a core-bound ERROR may only come before the first
OKAY. The address phase of the write ends 4.0 to 9.5 ns after ``rst_core_n``
rises in the fine steps, and 9.9 to 16.9 ns in the coarse ones.

9.1  Limits
===========

The bus cannot read STATUS in the cycle of another transfer, so a
core-bound ERROR in the second case is judged by the order of the responses
and by the bound of seven cycles, and not by STATUS itself. The write of 0
to IDLE_TIMEOUT in the first case cannot show an effect, because the core
reset also returns the register to 0. That nothing enters the command FIFO
is seen only in the responses of the transfers after the reset.
