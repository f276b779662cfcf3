.. ---------------------------------------------------------------------------
.. 2026-12-22_release_2_0_build.rst   Release 2.0 build: spare cells in both
..                                    levels and release 1.1's function
.. ---------------------------------------------------------------------------

==================================================
Release 2.0 build: spare cells and 1.1's function
==================================================

Release 2.0 re-implements both levels with release 1.1's function in the
RTL and with spare cells designed in, so that the next change can be made
in metal alone. Its outline, pins, targets and function are those of
release 1.1. This record gives the spare design, the closure work that the
re-implementation needed, and the figures of the build of 22 December on
the development checkout. The release itself, a clean-checkout run of
``make signoff``, had not been made when this record was written.

1. What changed
===============

The changes against release 1.1 are listed in the following table.

===================================  =========================================================
Item                                 Change
===================================  =========================================================
RTL and bench                        release 1.1's function in ``rtl/`` and ``tb/``; the
                                     ECO level of release 1.1 and its patches left the main
                                     line, and its method stays as scripts (``eco.mk``,
                                     ``eco_config.py``)
spare cells                          40 modules in the partition and 34 at the top, placed
                                     after global placement (section 2)
top synthesis                        the functional constraints and a 60 ps bound from
                                     ``ahb_hresetn`` to ``ahb_irq`` (section 3.1)
partitions' clock balance at the     aims 10 ps early at the tree stage, within 20 ps at
top                                  sign-off (section 3.2)
SRAM clocks in the partition         an SRAM more than 25 ps late takes its leaf buffer's
                                     input one tree level earlier (section 3.3)
top pins                             every signal pin placed from the committed table of
                                     release 1.0's pins (section 3.4)
===================================  =========================================================

2. Spare design
===============

The kinds, the cells, the threshold, the ties, the clock of each spare
flip-flop and how a spare joins a scan chain are given in the Fraser-RQD
specification, section 11. The modules as built are listed in the following
table, from the spare check (``make check-spares-engine check-spares-top``)
and ``make spare-figures`` on the routed layouts of 21:41 (partition) and
22:55 (top).

=====================================  ======================  ======================
Figure                                 Partition               Top
=====================================  ======================  ======================
modules                                40 (27 for coverage,    34, all for coverage
                                       13 among the focus
                                       registers)
cells a module                         34                      32, or 34 with the
                                                               ``clk_fabric`` pair
spare cells                            1,360                   1,104
share of the placed cells              1.64% of 83,121         1.98% of 55,744
gates, flip-flops, ties                1,120, 80, 160          884, 84, 136
spare flip-flops by clock              80 ``clk_core``         68 ``clk_core``,
                                                               16 ``clk_fabric`` (8
                                                               modules)
nearest module, Manhattan              0.4 to 45.3 um,         5.1 to 137.9 um,
                                       mean 16.6 um            mean 33.2 um
cells from their module's centre       4.5 um at most          4.6 um at most
farthest register from a module that   37.4 um, mean 15.0 um   ``clk_core`` 37.3 um,
serves its clock                                               mean 17.0 um;
                                                               ``clk_fabric`` 31.1 um,
                                                               mean 20.8 um
area                                   157.5 um2               128.8 um2
leakage at SS, TT, FF                  1.353, 0.098, 0.096 uW  1.068, 0.078, 0.072 uW
=====================================  ======================  ======================

The top with release 1.0's pins (section 3.4) was placed anew and holds
33 modules and 1,068 spare cells (1.96% of 54,445), with every
``clk_core`` register within 36.6 um (mean 16.9 um) and every
``clk_fabric`` register within 29.7 um (mean 19.2 um) of a module that
serves it.

The partition's focus modules go among the registers of the reducer, the
block control, the tail sequencer and the control port, each covering
those within 20 um, so some stand next to a coverage module (the nearest
pair 0.4 um apart). The top's modules follow its registers along the
central channel and into the plain channels where the input and output
stages stand; the one 137.9 um from its nearest neighbour serves the
pass-through's east stage. The picture ``fraser_rqd_placed.png`` marks
each module's centre with a magenta circle, and so does
``rqd_engine_placed.png``.

The spare check was seen to fail on a layout without spares (0 cells,
14,851 registers without a module) and in its tests on a module missing a
kind, a register 60 um away, a wrong cell, a tie with a load outside its
module and a share under 1%. On the first top layout with spares it failed
on two modules that had ``clk_fabric`` registers within 50 um but no
``clk_fabric`` pair, because the placement script had chosen the pairs
from registers within 40 um of the global placement. The script now looks
65 um out, and the check passes.

3. Closure
==========

3.1 The top's worst path
------------------------

The first top built from release 1.1's RTL (19:44) missed setup at SS by
6.1 ps in sign-off timing (``--only parasitics,slack``, ended at 20:05),
on the path from ``ahb_hresetn`` to ``ahb_irq``. The pins stand on the
north edge and the register block in the central channel, so the path
crosses the partition ``u_engine_1`` twice, about 190 um each way.
Synthesis had mapped the interrupt's last stage as one AO332x1 with the
bus reset on three of its legs, 50.7 ps on the path; release 1.0 had a
two-input gate there, and release 1.1's ECO kept it. The functional
constraints give the path 265 ps with no wire, so synthesis saw no reason
to keep the reset late. The top's synthesis now reads
``constraints/fraser_rqd_synth.sdc``, which bounds that path at 60 ps of
logic, and maps the last stage as an OA21 with the reset on its single B
input. The flow's route-stage setup went from -73.8 to +8.2 ps and
sign-off setup at SS from -6.1 to +57.2 ps on the next layout (20:35).

3.2 Partitions' clock balance
-----------------------------

The top's flow balanced each partition to the top's registers by the
estimate of the tree stage, and sign-off found the partitions 21.5 to
26.8 ps late in release 1.0. On the first 2.0 top (20:35) the project's
clock-tree check read +10.1 to +20.9 ps, against +1.3 to +8.0 ps at the
tree stage. About 5 ps of the difference is the 32 ps slew at the
partition's clock pin, which the partition view's insertion, taken at an
ideal edge, leaves out (317.8 ps at an ideal edge, 323.8 ps at 40 ps of
slew, in a session on the routed partition); the rest comes with the
routed tree. The tree-stage aim is now 10 ps early, and a partition gets a
BUFx12 only when it is more than 22 ps early. On the top routed at about
20:56 the check read -1.1 to +7.1 ps.

On the top routed at 21:44 the same check read -30.9 to +16.9 ps, with
the tree stage at -15.6 to +0.9 ps. The routed trunk to the east pair
(``clknet_5_1_0_clk_core``) took 51 um of M2 and 57 um of M4 in detailed
routing, where its global route lay on M4 to M7, and that stage cost
101.5 ps against 56.5 ps at the tree stage, so the pins of ``u_engine_2``
and ``u_engine_5`` came 64 ps later than estimated and the others 17 ps.
No estimate before detailed routing sees such a detour, so the balance is
now checked again on the extracted routes: a partition more than 18 ps
early gets a BUFx12 in front of its clock pin, and the nets it splits are
routed as an ECO (``flow/fraser_rqd/route_balance.tcl``). On that layout
``u_engine_0``, ``u_engine_3`` and ``u_engine_4`` took one each, and the
clock-tree check read -10.2 to +16.9 ps against the 20 ps target
(sign-off parasitics of a run of the slack checks alone, ended at 23:01).

3.3 SRAM clocks in the partition
--------------------------------

The same check failed in the partition of 20:28: the rand tables'
clocks came 30.9 and 31.9 ps after the registers that read from and write
to them, against 30 ps. Their leaf buffers stand 46 um from the SRAMs'
clock pins, because no row lies beside those pins, and the wire cost 24 ps
(buffer output 350.5 ps, pin 374.2 ps in a session on the routed
partition). Placing the buffer at the pin changed nothing, since the
legalizer put it back below the SRAM. An SRAM that is more than 25 ps late
now takes its buffer's input one tree level earlier, unless that leaves it
further off. At a limit of 15 ps reducer bank 2 (22 ps late) moved too,
came 18 ps early, and the route stage's setup fell from +73.6 to +32.8 ps
on paths of the tuple unit, so the limit is 25 ps. In the build the two
rand tables moved from +30.8 and +34.1 ps to -12.5 and -10.5 ps by the
flow's estimate.

3.4 Top pins
------------

The pin placer sets each pin of the top inside its region by the logic
behind it, so a new netlist moves pins. The top routed at 22:55 had the
north pins up to 0.9 um from release 1.0's (``ahb_hrdata[16]`` at
x = 411.280 um against 410.384 um), and the first 2.0 top of 19:44 had
some on M5 where release 1.0 has M7. ``flow/scripts/pin_table.py`` writes
the signal pins' layers and rectangles from release 1.0's final DEF
(rebuilt from commit 6dd0dc3, whose top database hashes as released) into
``flow/fraser_rqd/pins_release_1_0.txt``, and ``pins.tcl`` places every
signal pin from it before the placer runs, which leaves placed pins as
they are. On the top routed at 23:40 the table written back from its DEF
equals the committed one for all 1,734 signal pins. The partition's LEF,
whose pins come before the spares, equals release 1.0's in outline, pin
order and shapes (``make views-lef-compare``).

3.5 Global route
----------------

Spare placement was judged at global route before detailed routing. The
partition's global route left 19 gcell edges 20 tracks over their adjusted
capacity, the top of 22:55 80 edges 85 tracks and the top of 23:40 127
edges 132 tracks, all with free tracks left, against 87 tracks over at
release 1.0's top (the run table). The routing checks of PS 2.0 and TS
2.0 passed. The congestion maps of the 2.0 layouts were not drawn, and the
top of 23:40 was not judged for routing.

4. Runs and results
===================

The runs of this build are listed in the following table (22 December,
UTC). The layouts were built by ``make NUM_CORES=8 route-engine
abstract-engine route-top`` on commit b384be3 (the bench of commit 01807e3
was not yet in; the sign-off runs below ran the bench as it stood), and
the top was routed again with the route-stage balance of commit a7565b1
in a copy of the build folder and copied back. The first whole run of the
top, on the top routed at 21:44, was killed by the kernel at 23:07 when
memory ran out beside a DRC seed run, the own checks and trial builds,
and gave no verdict. The top with release 1.0's pins (commit bc9c7d8) was built last,
in a copy of the build folder, and judged by runs of its slack, clock-tree
and spare checks alone.

=========================================  ==================
Run                                        Time
=========================================  ==================
partition and top, floorplan to GDS        21:39 to 21:44
partition sign-off run (PS 2.0)            21:47 to 22:28
partition DRC seeds 2 and 3                21:47 to 22:24
top DRC seed 2 (stopped)                   21:47 to 23:58
top routed again with the balance          22:50 to 22:55
top sign-off run (TS 2.0)                  23:11 to 00:22
own checks (own 2.0)                       23:17 to 00:28
partition sign-off run on the rewritten    00:28 to 00:58
GDS, then the top's levels check alone     and 00:58
hand-off views (``make views``)            23:18 to 23:31
top with release 1.0's pins, floorplan     23:36 to 23:41
to GDS
its slack run                              23:43 to 23:48
=========================================  ==================

PS 2.0 ended in **SIGNOFF PASS** with 28 checks passed and frozen,
antenna, rebuilt, levels, faults and record not applicable
(``rqd_engine_signoff_2_0_build.txt``). TS 2.0 ended in **SIGNOFF FAIL** with 27 checks passed,
the two throughput goals open as in releases 1.0 and 1.1, and the levels
check failed (``fraser_rqd_signoff_2_0_build.txt``). The levels check wants
a run of the partition that judged the same GDS. The partition of the
route-balance build was copied back into ``build/`` with the top, equal by
its database's hash to the one that PS 2.0 judged, but its GDS carries new
header dates, so no partition run had judged it. The partition's whole run
on that GDS, from 00:28 to 00:58, ended in SIGNOFF PASS with PS 2.0's
figures (setup +79.3 ps, hold +10.1 ps, 73.75 mW), and the top's levels
check then passed in a run of its own (``--only levels``, 00:58). With
that, every check of the top passed in TS 2.0 or in that run but the two
throughput goals, which stay open as in releases 1.0 and 1.1.

The figures of release 1.1 and of this build are compared in the following
table. Release 1.1's partition is release 1.0's, and its top figures are
ES's (the ECO's run record). "Release pins" is the top routed at 23:40.

=====================================  ===========================  ===========================
Figure                                 Release 1.1                  2.0 build
=====================================  ===========================  ===========================
partition cells placed                 82,748                       83,121 (1,360 spares)
partition cell area, utilization       12,208 um2, 52.0% at start   12,275 um2, 52.0% at start
partition setup SS, TT, FF (func)      +70.4 ps at SS               +79.3, +238.5, +297.5 ps
partition hold SS, TT, FF (func)       +10.0 ps at FF               +40.5, +25.0, +10.1 ps
partition shift setup SS, TT, FF       +4,498.5 ps at SS            +4,509.2, +4,629.0, +4,688.0 ps
partition power, IR drop               73.46 mW, 0.44%              73.75 mW, 0.42%
partition DRC windows                  98 of 486 a draw, 196 in     98 of 486 a draw, 196 in
                                       three draws                  three draws
top cells placed                       56,226                       55,744 (1,104 spares);
                                                                    release pins 54,445 (1,068)
top setup SS, TT, FF (func)            +47.0, +84.3, +105.3 ps      +68.8, +155.1, +183.9 ps;
                                                                    release pins +75.4, +108.7,
                                                                    +125.7 ps
top hold SS, TT, FF (func)             +16.9, +19.2, +12.4 ps       +41.3, +27.2, +13.5 ps;
                                                                    release pins +46.6, +28.6,
                                                                    +15.1 ps
top shift setup SS, TT, FF             +3,155.5, +3,407.5,          +3,029.9, +3,315.9,
                                       +3,549.7 ps                  +3,480.5 ps
top shift hold SS, TT, FF              +15.8, +18.3, +12.4 ps       +40.2, +27.2, +13.5 ps
worst fabric path, SS                  +47.0 ps (``ahb_hresetn``    +101.5 ps; release pins
                                       to ``ahb_irq``)              +80.1 ps (the same path)
top power, IR drop                     459.19 mW, 1.36%             459.7 mW, 1.36%
partitions from the top's registers    +21.5 to +26.8 ps            -10.2 to +16.9 ps; release
                                                                    pins -8.9 to +9.4 ps
top DRC windows                        765 of 3,825 (default)       765 of 3,825 (default), pass
=====================================  ===========================  ===========================

The own checks on the 2.0 layouts are listed in
``own_checks_2_0_build.txt``. All 16 passed: the 14 of release 1.0 and the two spare
checks. Flat timing across the hierarchy gave setup +68.8 ps (func, SS) and
hold +10.1 ps (FF), the clock-tree check -10.2 to +16.9 ps with the SRAMs
within 22.0 ps, the top grid drop 0.53% (VDD) and 0.45% (VSS), and the
global-route correlation 29.2 ps against 30 ps.

5. Shift path from ``rst_core_n`` to ``ahb_hrdata[0]``
======================================================

The shift-mode setup path from ``rst_core_n`` to ``ahb_hrdata[0]`` is
the worst shift path at SS in releases 1.0, 1.1 and 2.0. In shift mode
``scan_mode`` is 1, so ``rst_core_n`` passes the bypass multiplexers of
the core reset synchronizer and of its copy in the fabric domain and
enters the read term of ``ahb_hrdata[0]``. Both ports' budgets refer to
the same register of the tree, so the clock latency cancels and the slack
is 6,965 ps less the path from port to port. Releases 1.0 and 1.1 were
rebuilt from their commits (6dd0dc3, and 0de6ce0 by ``make eco``; the
final databases hash as released: partition 96954f58, top 598e45ed, ECO
top 02f21d92) and timed by the sign-off command (``--only
parasitics,slack``), which gave the released +3,173.7 and +3,155.5 ps. The
stages were split in an OpenSTA session on each run's database, SPEF and
shift constraints, which gave the same slack within 0.1 ps.

Release 1.1 keeps every cell and wire of release 1.0's path. It lost
18.2 ps to two loads that the ECO hung on the path's reset nets. The
routed repair put a BUFx2 (``load_slew41637``) on the output of
``u_core_reset_sync.u_bypass_mux``, in front of the inverter of the core
reset for the new core-domain flip-flops, which raised the net from 1.21
to 1.82 fF and cost 6.3 ps (the multiplexer 4.0 ps, the buffer behind it
2.3 ps through the slower slew). The ECO's inverter ``eco_27443_`` for the
new cone in front of ``u_regs.irq_enable[3]`` went on the output of
``u_core_reset_at_fabric.u_bypass_mux``, 2.7 um from the path's own
inverter; the rerouted net rose from 2.19 to 3.16 fF and the multiplexer's
output slew from 35.7 to 45.1 ps, which cost 11.9 ps. No wire of the path
grew by more than 0.5 ps.

Release 2.0 synthesizes the new bit with the rest of the register block.
Its synchronizer section is 15 ps faster than release 1.0's, because the
reset inverter is folded into the read gate, but the path lost 143.8 ps at
both ends, as the following table gives (ps, SS, shift mode, cell delay
with the wire to the next pin; 2.0 from the shift timing of the build's
first top run, which read the same path on the layout before the
route-stage balance).

=============================================  =======  =======  =======
Stage                                          1.0      1.1      2.0
=============================================  =======  =======  =======
``rst_core_n`` and its feed buffers            290.9    290.9    330.7
first bypass multiplexer (AO22x1)              46.6     50.6     42.6
buffer between the multiplexers                39.5     41.8     26.7
second bypass multiplexer (AO22x1)             53.9     60.0     55.8
reset inverter                                 37.0     41.5     0.0
read gate                                      22.2     22.9     22.8
last gate                                      60.1     60.5     91.5
output buffers to ``ahb_hrdata[0]``            241.2    241.4    365.1
port to port                                   791.3    809.5    935.2
slack                                          3,173.7  3,155.5  3,029.9
=============================================  =======  =======  =======

In 2.0 the reset feed from the north pin has seven buffers instead of six
(+39.8 ps), the last gate is an AO21x1 driving 9.1 fF with a 145 ps slew,
and five buffers instead of three carry the result back over the partition
to the pin, one a BUFx10 on a 181 um wire (51.3 ps of wire). The path has
3 ns of slack against the shift clock's 10 ns, and no change was made for
it. Hold, the functional mode and the other corners of this path were not
split.

6. Failed or unchecked
======================

* The release run of 2.0 (``make signoff`` on a clean checkout) was not
  made, and neither was the partition's run under the release bars. The
  figures here come from development runs beside other work.
* The top with release 1.0's pins, the layout that the committed scripts
  build, was judged only by its slack, clock-tree and spare checks. Its
  whole sign-off run, its own checks and its views are the release run's.
* The first whole run of the top was killed for memory and gave no
  verdict; the second ran on the top routed at 22:55, whose pins the pin
  placer had set (up to 0.9 um from release 1.0's on the north edge).
* The own checks' global-route correlation passed at 29.2 ps against 30 ps
  (release 1.0: 15.7 ps). The estimate is pessimistic by 27.5 ps on
  average, and the cause of the change was not traced.
* The top's DRC seeds were not completed. Both ran on the top routed at
  21:44, which the route-stage balance and the pin table replaced. Seed 3
  was stopped for memory at 21:52, started again at 22:22, and ended
  without a verdict after drawing its windows at 22:32 (cause not found);
  seed 2 had judged about 420 of its 765 windows when it was stopped at
  23:58 to give the top's whole run the machine. Only the default draw of
  TS judged a 2.0 top (765 of 3,825 windows).
* The spare modules were checked by count, kinds, ties and distance. No
  metal-only change was made with them, so their use was not tried.
* The partition's focus modules can stand beside a coverage module (two
  modules 0.4 um apart), which crowds spares there rather than spreading
  them.
* The shift-mode path from ``rst_core_n`` to ``ahb_hrdata[0]`` was traced
  at SS in setup only.
