.. ---------------------------------------------------------------------------
.. 2026-12-23_decoder_repairs.rst   Record of the decoder repairs and their layout
.. ---------------------------------------------------------------------------

=====================================================
Run record: decoder repairs, 23 December 2026
=====================================================

Five faults of the RTL of release 2.0's build (commit 14432af) were mended
in one change of the RTL (commit 6531f2a), each with a bench case that
fails before the mend and passes after it, and both levels were laid out
anew on this machine, whose ``build/`` started empty. The layouts are those
of the partition routed at 12:25 and the top routed at 14:56 (commit
1d97798). The runs are listed in the run table as rows [24] to [26].

1. Faults and mends
===================

1.1 A K' = 101 block that never leaves TAIL
-------------------------------------------

The slot manager admitted received-symbol writes until six slots were
free. The S = 17 LDPC rows of a block enter behind the row that brings the
pivots to K', and each takes a new slot as it enters the reducer. With
eleven or more repair symbols after the rank point, 112 received symbols
and 16 LDPC rows held all 128 slots when the last LDPC row asked for one,
and the received rows behind it, which would have freed slots, could not
advance. The engine stayed in TAIL, and a new binding then waited for it
under rule 7, so the ingress stopped for good.

The slot manager now keeps a slot for each padding and LDPC row of the
block that has none yet (K' - K + S at block start), and a write is
admitted only while more than six further slots are free. The Decode
algorithm and cycle budget, section 8, gives the budget; the design review
row S2 names the case.

1.2 The idle time-out behind a held ingress
-------------------------------------------

Each engine's idle count ran in every cycle, also while the dispatcher
held the ingress for a decision that waited, so blocks whose next symbols
stood behind that decision were aborted. The count now holds while a whole
symbol waits in the decision register. Ports and registers, section 3.5,
states that cycles in which a symbol waits under rule 2, 5 or 7 are not
counted.

1.3 CTRL.ENABLE written before a CLEAR ends
-------------------------------------------

The slave wrote CTRL in the first cycle of the data phase also for a write
with CLEAR, so a held first beat was taken 9 to 11 ``clk_core`` cycles
before the transfer ended, and ENABLE was set when a core reset ended the
transfer with ERROR. Such a write now updates CTRL in the cycle in which
the transfer ends with OKAY, and not at all on ERROR.

1.4 Core-bound commands cut by a fabric reset
---------------------------------------------

The control bridge reset its command sequence and the six ``ctl_valid``
flip-flops synchronously with the fabric reset as it arrived, asserted
asynchronously, while the counter clear and the TABLE_ADDR and
IDLE_TIMEOUT updates depended on the execute step alone. A fabric reset in
the execute cycle could clear the cluster's counters and not the engines',
or advance TABLE_ADDR without the engine write. Whether a command is
carried out is now decided from one two-stage synchronized copy of the
fabric reset, which also holds the FIFO pop.

1.5 The core reset as data in the slave
---------------------------------------

The slave and STATUS used the fabric-side core reset synchronizer's output,
whose assertion is asynchronous, in the next-phase logic, the CTRL write,
the FIFO push and pop and the STATUS read data. They now take it through a
two-stage synchronizer on ``clk_fabric``. Only the control crossing's
fabric side is reset by it directly. STATUS.CORE_RESET then reads 1 at most
three ``clk_fabric`` cycles after ``rst_core_n`` is asserted (ports and
registers, section 6.3).

2. Tests
========

Each case was run on the RTL of 14432af and on that of 6531f2a, in the
simulator and in Verilator, with the same results. The table lists the
failures seen before the mend. The bench's twelve runs all pass after it
(32 s together in Verilator).

======  ==============================  =====================================================
Fault   Case (bench run)                Before the mend
======  ==============================  =====================================================
1.1     past_rank_blocks (seven)        K = 98 to 101 with 16 repairs past rank: no block done,
                                        0 of 10 lost symbols sent; the ESI 0 to 115 block sent
                                        0 of 4, and the seventh flow's symbols were held for
                                        29,020 cycles
1.2     held_ingress_timeout (short)    BLOCKS_FAILED +5, DROP_LATE +130, 2 of 7 blocks done
1.3     CTRL write cases (ready)        the waiting first beat taken 8.7 to 10.9 ns before the
                                        data phase's last cycle in 6 of 6 tries; CTRL read 1
                                        after an ERROR, and 0 where 1 was kept
1.4     fabric reset cuts (resets)      7 of 48 CLEAR cuts cleared BLOCKS_DONE but not
                                        ENGINE_SYMBOLS; TABLE_ADDR moved with a word missing in
                                        the engines (tries 16, 20, 21, 22)
1.5     check-reset-crossings (own)     102 unlisted uses of the two reset synchronizers'
                                        outputs on the synthesized top
======  ==============================  =====================================================

The window of the existing idle time-out check of run short counted the
held cycles, and failed on the mended RTL (abort at cycle 18013, window
17897 to 17946). The bench now leaves out the cycles in which its beats are
refused and allows for the waits that the ports cannot show (window 17970
to 18067); the check fails on the RTL of 14432af (abort at 17920).

The sign-off crossings check was to show fault 1.5. With the core reset's
entry narrowed to its synchronizer, it passed the synthesized tops of both
commits (``--only crossings`` on a DEF of each synthesized netlist, 41 and
47 s): it takes a reset synchronizer's asynchronously cleared stage as a
register of its own clock and does not follow its output. The own check
``make check-reset-crossings`` traces that output through combinational
cells and stands in (``signoff/pending``, row own:reset_crossings). It
fails on the netlist of 14432af (slave phase, ``ahb_hreadyout``,
``ahb_hresp``, ``ahb_hrdata``, CTRL and IRQ registers, the bridge's step,
``ctl_valid``, ``ctl_addr``, ``ctl_wdata`` and response data) and passes
on that of 6531f2a and on the routed top, with 68 listed uses.

3. Layout
=========

3.1 Partition
-------------

The partition was built from synthesis to its views from 12:18 to 12:27
(routed at 12:25)
with the flow unchanged: flow route-stage setup +45.2 ps at SS and hold
+10.2 ps. Its first whole sign-off run (12:28 to 13:25) failed the bench,
coverage, mutants and gate-level checks on run short alone, whose bench
still held the old window; every other check passed. The run on the final
bench (13:44 to 14:13) ended in SIGNOFF PASS with 28 checks passed.

3.2 Top
-------

The first top (routed at 12:34) missed setup at the flow's route stage by
55.7 ps on the path from ``ahb_hresetn`` to ``ahb_irq``, and sign-off
slack read +7.4 ps. Synthesis of the mended RTL had mapped the interrupt's
last stage as an AO332 with the bus reset on a leg (91 ps in its estimate,
against an OA21 at 31 ps for 14432af), and a tighter bound on the path in
the synthesis constraints did not change the mapping. The placer put that
gate beside the interrupt registers in the central channel, so the path
crossed ``u_engine_1`` twice, about 190 um each way.

``flow/fraser_rqd/port_gate.tcl``, run at the end of the placement finish,
moves the gate and its buffers beside the ``ahb_irq`` pin and holds them.
A trial that also removed the buffers gained 11 ps at the route stage but
missed hold at the pins by 4.6 ps in the flow, so they stay.

============================  ===================  ===================  ===================
Figure                        Top of 12:34         Port gate, 13:09     Port gate, buffers
                                                                        removed (trial)
============================  ===================  ===================  ===================
flow route setup, SS          -55.7 ps             +11.7 ps             +22.6 ps
flow route hold, FF           +14.5 ps             +4.8 ps              -4.6 ps
sign-off setup, SS            +7.4 ps              +72.7 ps             +75.4 ps
sign-off hold, FF             +14.3 ps             +15.4 ps             +14.4 ps
============================  ===================  ===================  ===================

The sign-off figures of this table come from runs of the parasitics and
slack checks alone. The top of 13:09 then failed the port-buffer item of
the electrical check: the placement repair after the move had joined the
gate to the ``ahb_hresetn`` net directly. ``port_gate.tcl`` now puts a
buffer back between them beside the pin (commit 1d97798, the make rules
made to depend on the script as well), and the top routed at 14:56 read
+18.9 ps setup at SS and +1.8 ps hold at FF at the flow's route stage. The route-stage clock balance put a BUFx12 in front of
``u_engine_0`` and ``u_engine_3``, and left the partitions -1.1 to +10.0 ps
from the top's registers on the extracted routes.

4. Sign-off
===========

Both whole runs read the bench of commit 3bd4dd7. The top's whole run on
the layout of 13:09 was stopped after 14 minutes, once its electrical check
had failed; every other check it had reached had passed. The runs on the
final layouts are summarized in the following table, and their summaries
are excerpted in ``rqd_engine_signoff_repairs.txt`` and
``fraser_rqd_signoff_repairs.txt``.

==============================  ==========================  ==========================
Figure                          Partition (13:44 to 14:13)  Top (15:01 to 16:15)
==============================  ==========================  ==========================
verdict                         SIGNOFF PASS, 28 passed     SIGNOFF OPEN, 28 passed,
                                                            the two goals open
setup SS, TT, FF (func)         +63.3 ps at SS              +44.5, +150.8, +177.1 ps
hold SS, TT, FF (func)          +10.0 ps at FF              +47.4, +29.2, +14.6 ps
shift setup at SS               not read                    +3,801.3 ps
worst path at SS                not read                    ``sym_in_first`` to the
                                                            ingress clock gate
worst fabric path at SS         --                          +101.3 ps, ``ahb_hresetn``
                                                            to ``ahb_irq``
power, IR drop                  73.6 mW, 0.44%              458.5 mW, 1.36%
cells synthesized               68,665                      22,028
lines, branches                 97.8%, 97.2%                98.0%, 97.0%
mutants (control)               28 of 30 (19 of 20)         28 of 30 (16 of 20)
DRC windows, LVS                98 of 486 pass, pass        765 of 3,825 pass, pass
==============================  ==========================  ==========================

The mutant survivors are those of the 2.0 build: 6, 27 and 108 in the
partition, and 2, 4, 99, 101, 103 and 105 at the top. The engine figures
of the workload are unchanged (49.45 engine and 30.29 ingress cycles per
symbol).

5. Own checks
=============

``make own-checks CHECK_LAYOUT=final`` ran the 17 checks from 15:48 to
16:36 (``own_checks_repairs.txt``); 15 passed. The new check
``check-reset-crossings`` passed with 68 listed uses, the partitions stand
+1.6 to +13.2 ps from the top's registers, and flat timing across the
hierarchy passed in all six mode and corner sessions (setup +44.5 ps at
SS, hold +10.0 ps at FF).

Two failed. The top's layer RC check reads M6 at 0.2119 fF/um in the
flow's set-up, which is its 0.186 fF/um times the estimate's length factor
of 1.139, against 0.1869 fF/um from OpenRCX (+13.4%, limit 5%); M7 passes
at -3.9%. The stage-margin check finds the top's placement 79.6 ps more
optimistic than sign-off (124.2 against 44.5 ps, margin 50 ps): sign-off's
worst path runs from ``sym_in_first`` to the enable of the ingress clock
gate ``u_ingress.u_main_gate``, which the placement stage times with ideal
clocks at +360.9 ps, while the gate's clock pin lies early in the tree. The
tree and route stages are inside their margins. Neither miss was mended in
this build.

6. Not done
===========

* The partition was not run under the release bars (``--release``), and
  the top was not, since its two throughput goals are open.
* The hand-off views (``make views``) and their comparisons were not
  written for these layouts, and DRC ran only on the default draw of
  windows at each level.
* The top's M6 capacitance estimate and its placement-stage margin miss
  their own checks (section 5).
* The idle count holds while any symbol waits for its decision, so under
  traffic that keeps the ingress held in most cycles a short block can take
  many times IDLE_TIMEOUT to fail. No run measures it.
* A TABLE_DATA write cut by a fabric reset that reaches some engines and
  does not move TABLE_ADDR is not seen by the bench, which then writes the
  same word again. Engines that decide apart cannot be made in a zero-delay
  simulation.
* Waits that the ports cannot show are bounded in run short by a model of
  the ingress (three symbols a pause), not measured.
