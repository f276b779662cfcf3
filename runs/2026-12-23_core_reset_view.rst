.. ---------------------------------------------------------------------------
.. 2026-12-23_core_reset_view.rst   Record of the slave's core-reset view mend
.. ---------------------------------------------------------------------------

=====================================================
Run record: the slave's view of the core reset
=====================================================

The synchronizer that gives the AHB-Lite slave and STATUS the core reset
was cleared by the bus reset. It was mended in the RTL (commit 7f859f7),
with bench cases that fail before the mend and pass after it, and both
levels were laid out again on this machine, whose ``build/`` started
empty. The same layouts were made to meet the two own checks that the
layout of commit 1d97798 had missed: the top's placement-stage margin and
the top's M6 capacitance estimate. The runs are rows [28] to [32] of the
run table.

1. Fault and mend
=================

``u_core_in_reset_sync`` in ``fraser_rqd`` was reset to 0, which means
"core running", by ``ahb_hresetn``. For two ``clk_fabric`` cycles after a
bus reset the slave took core-bound transfers into its push phase and
STATUS read 0 while the core was in reset. Where the core's fabric-side
reset synchronizer released at the edge of such a transfer, the command
FIFO, whose fabric side is reset by that synchronizer directly, took the
command while the slave ended the transfer with ERROR. The core answered
it, and every later core-bound transfer got the response of the one
before it until a reset emptied the crossing.

The synchronizer now has no reset (commit 7f859f7), so it follows the core
through every bus reset, and the slave's view and the crossing's fabric
side agree from the first cycle after a bus reset. The other synchronizers
of one domain's reset in the other domain were read again. The control
bridge's copy of the fabric reset is cleared by the core reset to "fabric
in reset", which only delays commands, and the enable and interrupt
synchronizers carry levels that their own domain's reset clears as the
register map states. None of them was changed.

The bench run ``resets`` now begins with the two cases of the verification
plan, section 9 (commit 5d2067c). They were run in the four-state simulator
and in Verilator on the RTL of commit 7e457d9 and of commit 7f859f7, with
the same results in both.

============================  ===========================================  ============================
Case                          RTL of 7e457d9                               RTL of 7f859f7
============================  ===========================================  ============================
Bus reset in a core reset     fails 12 of 12 tries: STATUS reads           passes
                              0x00000000, the core-bound transfer gets
                              ERROR after one or two wait states
Resets released apart         fails 28 of 64 tries (1.6 to 4.7 ns apart);  passes; the write is taken
                              in 23 the write gets ERROR and is applied,   at 9.5 ns and more (6
                              and TABLE_ADDR then reads 0x00001001         tries), refused in 58
============================  ===========================================  ============================

The first failing message on the old RTL was "bus reset in a core reset,
try 0, STATUS first: read of STATUS returned 0x00000000 with OKAY after 0
wait states, 0x00000001 with OKAY and no wait state expected". The twelve
bench runs passed in the sign-off bench step (20:53 to 20:56), and the
``resets`` run grew from 81,663 to 91,622 core cycles.

2. Layouts
==========

The partition's RTL and flow are unchanged by the mend. It was rebuilt
from the empty ``build/`` (routed at 19:20) and judged by a whole sign-off
run from 19:22 to 20:07: SIGNOFF PASS, setup +63.3 ps at SS, hold +10.0 ps
at FF and 73.6 mW, the figures of the partition routed at 12:25.

The top was laid out four times. The table gives each run's slack from a
sign-off run of slack and electrical checks alone, and the own checks of
section 3.

======  ======  ============================  =========  ========  ===========  ======
Run     Routed  Flow                          Setup ps   Hold ps   Place ps     M6 C
======  ======  ============================  =========  ========  ===========  ======
T9      19:26   7f859f7, M6 factor 1.203      +69.0      +15.3     +140.5       +11.0%
T10     19:52   allowance, M6 factor 1.084    +52.2      +11.0     +37.2        +8.4%
T11     20:36   allowance, M6 factor 1.000    not run    not run   +52.5        -7.3%
final   20:42   allowance, M6 factor 1.042    +64.7      +13.9     +37.5        -2.1%
======  ======  ============================  =========  ========  ===========  ======

"Place" is the worst setup slack of the placement stage at SS: timed again
by the check with ideal clocks on T9, and the flow's own record with the
clock tree allowance on the others. M6 C is the set-up's capacitance (with
the length factor) against OpenRCX's.

2.1 Placement margin
--------------------

On T9 the placement stage read +140.5 ps (``ahb_irq``) and sign-off +69.0
ps (``sym_out_data[102]``), a loss of 71.5 ps against the placement margin
of 50 ps. Every port and clock-gate path lost 140 ps or more to sign-off:
port budgets count from the registers' mean arrival, about 650 ps at SS
with all registers within 25 ps of it, so the 5% derates on the clock paths
take 60 ps or more from a port path, and the clock gates' clock pins are
clocked 60 to 150 ps ahead of the registers. With ideal clocks placement
saw none of it. Endpoints of the top lost 91 ps on average from placement
to route.

The top's layout flow now reads ``constraints/fraser_rqd_flow.sdc`` from
the start, which adds 100 ps of setup uncertainty on both clocks until the
tree is built (commit b0e06da, Fraser-RQD specification, section 8.3), and
the placement finish writes its slack into the flow's stage record. On the
final top the placement stage read +37.5 ps, a loss of -27.2 ps.

2.2 M6 capacitance
------------------

The set-up's M6 factor of 1.203, fitted on the top of 21 December, read
11.0% over OpenRCX on T9, which asked for 1.084. T10, built with 1.084,
read 8.4% over and asked for 1.000; T11, built with 1.000, read 7.3% under
and asked for 1.079. M6 moved between 0.176 and 0.191 fF/um from layout to
layout while M7 stayed within 1.5 to 2.4% of its factor; 87% of T10's M6
wire lies in the channels. The factor is now 1.042, the midpoint of the
three fits (commit baccd2b), and the final top reads M6 C -2.1%.

3. Sign-off and own checks of the final layouts
===============================================

The top's whole sign-off run of the final layout, from 21:17 to 22:31
(``fraser_rqd_signoff_core_reset.txt``), ended in SIGNOFF OPEN with 28
checks passed and the two throughput goals open. The partition's run is
``rqd_engine_signoff_core_reset.txt``. The own checks ran on the same
layouts (``own_checks_core_reset.txt``), and all 17 passed.

==============================  ==========================  ==========================
Figure                          Layouts of 1d97798          Final layouts
==============================  ==========================  ==========================
top setup (SS), hold (FF)       +44.5, +14.6 ps             +64.7, +13.9 ps
top worst setup path            ``sym_in_first`` to the     pass-through stage 132
                                ingress clock gate
top fabric worst                +101.3 ps                   +97.2 ps (``ahb_hresetn``
                                                            to ``ahb_irq``)
top shift setup (SS)            +3,801.3 ps                 +3,797.2 ps
top power, IR drop              458.5 mW, 1.36%             458.8 mW, 1.36%
top cells placed, spares        56,069, 1,048               62,123, 1,210
top mutants, control            28 of 30, 16 of 20          28 of 30, 16 of 20
top placement stage, loss       +124.2 ps, +79.6 ps         +37.5 ps, -27.2 ps
top M6 C, M7 C                  +13.4%, -3.9%               -2.1%, -1.7%
own checks                      15 of 17                    17 of 17
partitions from the top         +1.6 to +13.2 ps            -9.8 to +4.2 ps
flat timing, setup and hold     +44.5, +10.0 ps             +63.3, +10.0 ps
==============================  ==========================  ==========================

The mutant survivors are 2, 4, 99, 101, 103 and 105, as before. The top's
placed cells rose by 6,054 and its cell area to 8,090 um2 (7,517 before).
Where they were added was not analysed. The SLVT share of the top is 6.7%
(limit 28%).

4. Tool row tried again
=======================

The sign-off crossings check was run again (signoff 1.6d) on the
synthesized top of commit 14432af, whose AHB-Lite slave used the core
reset's synchronizer output as data, with the configuration of this tree.
It passed (14 of 14), so the row own:reset_crossings stays, with
``make check-reset-crossings`` standing in.

5. Not done
===========

* T11 was not judged by sign-off, since its M6 estimate missed.
* The partition was not run under the release bars, the hand-off views
  were not written for these layouts, and DRC ran only on the default draw
  of windows at each level.
* The cause of M6's spread between layouts was not found. A factor within
  4.2% of three layouts can still miss on a fourth.
* The clock tree allowance is one figure for both clocks and every path.
  Clock-gate enables lose more than it, and register-to-register paths less.
