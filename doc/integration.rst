==============================================================================
Fraser-RQD integration notes
==============================================================================

Fraser-RQD is one RaptorQ decoder cluster of the packet-FEC offload chip,
delivered as a hardened block (``fraser_rqd``) that contains six copies of
the hardened engine partition (``rqd_engine``). The chip places one cluster
for each 200 Gb/s port. These notes give what the chip level must provide and
what it receives. The ports and registers are specified in Fraser-RQD ports
and registers, and the floorplan and budgets in the Fraser-RQD
specification.

Release 2.0 lays out both levels anew with release 1.1's function and
with spare cells; section 11 gives what it changes and what integration
takes again. Release 1.1 adds the MISALIGNED interrupt as a functional ECO
of the top's released routed database. Section 10 gives what it changes
and what integration takes again; every other section describes release 1.0 and
holds for release 1.1 unless section 10 says otherwise. Section 8 gives the
hand-off views as corrected after release 1.0 (the sign-off extraction as
SPEF, and the top's timing models written anew).

The figures below come from release 1.0: a clean checkout of commit
6dd0dc3 (RTL of commit b2ded08) built by ``make signoff`` from 21:45 on 21
December 2026 to 01:57 on 22 December, with an empty ``build/``. Its
layouts equal those of the earlier clean-checkout build of commit 16a8b89
(built from 16:43 on 21 December) by the databases' hashes, and its
sign-off runs measured the same figures. All times are UTC. Each figure names its
run by the label in the first column of the following table, and a figure
that neither build measured says so and names the document it comes from.

=============== ==============================================================
Run             Content
=============== ==============================================================
engine route 8  routed partition: DEF, GDS and netlist, and its views for the
                top (LEF and one timing view a corner), made at 16:46 to
                16:50 on 21 December and made again at 21:47 to 21:51 in
                the release build, equal by their hashes (the GDS but for
                its header dates). Detailed routing ended with
                no violation, and no route ECO was needed
top route 9     routed top: DEF and GDS made at 16:54 to 16:55 and made
                again at 21:52 to 21:56, with the partition's views above
PS              whole sign-off run of engine route 8 in the release build,
                in ``build/signoff/rqd_engine``, 21:56 to 22:44, SIGNOFF PASS
                (the same figures as the run of 16:55 to 17:49)
PR              sign-off run of engine route 8 under the release bars
                (``signoff run --release``), in
                ``build/signoff/rqd_engine.release``, 23:10 to 01:16,
                SIGNOFF PASS with 29 checks passed
TS              whole sign-off run of top route 9 in the release build, in
                ``build/signoff/fraser_rqd``, 22:44 to 01:10, SIGNOFF OPEN
                with 28 checks passed, open on the two throughput goals alone
                (the same figures as the run of 17:50 to 20:24)
own checks      the repository's own checks (``make own-checks
                CHECK_LAYOUT=final``, inside ``make signoff``) on engine
                route 8 and top route 9, with the netlists and parasitics of
                PS and TS, 01:10 to 01:57. All 14 passed
views           ``make views`` on engine route 8 and top route 9 in the
                release build, 02:04 to 02:17 on 22 December; every view
                equals the one written from the build of 16a8b89 (17:01 to
                17:16 on 21 December), the GDS but for its header dates
views compare   ``make views-compare`` on the views of engine route 8 in the
                release build, 02:17 to 02:50 on 22 December, with the same
                tables as the run of 17:27 to 18:02 on 21 December
release 1.1     clean checkout of commit 0de6ce0 built by ``make signoff-eco``
                from 14:35 to 16:32 on 22 December, with an empty
                ``build/``: release 1.0 rebuilt (both final databases equal
                by hash to those above), then the ECO layout (eco route 1,
                14:41 to 14:42)
PS 1.1          sign-off run of the rebuilt partition in release 1.1,
                14:42 to 15:06, SIGNOFF PASS with the figures of PS
ES              whole sign-off run of eco route 1 (``fraser_rqd_eco``), in
                release 1.1, 15:06 to 16:10, SIGNOFF OPEN with 28 checks
                passed, open on the two throughput goals alone
own checks 1.1  the seven own checks that a change of the top can move,
                on eco route 1, 16:10 to 16:32 in release 1.1. All 7 passed
flat 1.0        the flat timing check with the fix of 22 December on the
                rebuilt release 1.0 layouts in release 1.1, 17:04 to 17:23,
                with the netlist and SPEF of a run of the top's
                parasitics and slack checks alone (16:56 to 16:59)
views 1.1       ``make views-eco`` and ``make views`` in release 1.1, 17:01
                to 17:16 on 22 December: the hand-off views of both
                levels of release 1.0 with the corrections of section 8, and
                those of the ECO top
model compare   ``make views-compare-top`` on the views of views 1.1,
                17:16 to 17:20 on 22 December
workload        the testbench's sustained workload, with the six flows' block
                boundaries staggered, run on the RTL by the bench checks of
                PS and TS (Fraser-RQD verification, sections 3 and 4)
=============== ==============================================================


------------------------------------------------------------------------------
1  Outline and pins
------------------------------------------------------------------------------

1.1  Block
~~~~~~~~~~

The block's outline is 844.99 x 443.07 um (374,391 um2) in top route 9. Its
core is inset by 1.296 um at the west and east edges and by 1.08 um at the
south and north edges. Besides the six partitions, it holds 56,141
standard cells of the top's own (TS), and each partition holds 82,748
besides its 12 SRAMs (PS). Fill, tap and decap cells are not counted in
either figure. The six partitions stand in two rows of three, and the north
row is mirrored so that the pin edge of every partition faces the central
channel between the rows. Their placement is listed in the following table,
with the lower left corner of each placed outline.

============== ====== ===================== ============= ========================
Instance       Row    Lower left (um)       Orientation   ``clk_core`` pin, x (um)
============== ====== ===================== ============= ========================
``u_engine_0`` north  (11.664, 252.450)     MX            26.08
``u_engine_1`` north  (289.440, 252.450)    MX            303.85
``u_engine_2`` north  (567.216, 252.450)    MX            581.63
``u_engine_3`` south  (11.664, 11.880)      R0            26.08
``u_engine_4`` south  (289.440, 11.880)     R0            303.85
``u_engine_5`` south  (567.216, 11.880)     R0            581.63
============== ====== ===================== ============= ========================

The central channel runs from y = 190.62 to 252.45 um (61.83 um), and the
partitions' pin edges lie along its two sides. It holds the logic of the
top. The plain channels hold wires and buffers only. They are 11.66 um wide
at the west edge, 11.83 um between the partitions and at the east edge, and
11.88 um along the south and north edges, each counted to the die edge,
within the specification's 12 um (channel check of own checks).

Every signal pin of the block is on the die edge. The pin groups are listed
in the following table, with their stretch of the edge in top route 9.

===== ============================================== ==================== ====== =====
Edge  Pins                                           Stretch (um)         Layers Count
===== ============================================== ==================== ====== =====
north ``sym_in_*`` (from the classifier), ``ahb_*``, x = 409.36 to 435.73 M5, M7 386
      ``clk_core``, ``clk_fabric``, ``rst_core_n``,
      ``ahb_hresetn``
south ``sym_out_*`` (to the DMA)                     x = 416.56 to 432.30 M5, M7 288
west  ``pt_in_*`` (from the host interface),         y = 190.67 to 252.43 M4, M6 531
      ``scan_in``, ``scan_en``, ``scan_mode``
east  ``pt_out_*`` (to the encoder cluster),         y = 191.53 to 251.53 M4, M6 529
      ``scan_out``
===== ============================================== ==================== ====== =====

The north and south pins stand on M5 and M7, mostly alternating.
``clk_core`` is at x = 417.94 um and ``ahb_hresetn`` at x = 412.30 um on M7,
and ``clk_fabric`` and ``rst_core_n`` at x = 417.80 and 409.36 um on M5.
``pt_in_data`` and ``pt_out_data`` stand on M4 in bit order, bit *n* at
y = 196.332 + 0.096 *n* um on both edges, so the bus crosses the block in a
straight line. ``pt_in_valid``, ``pt_out_valid`` and some of the scan pins
are on M6. The pin shapes are 0.024 x 0.084 um on M4 and M5 and
0.032 x 0.069 um on M6 and M7.

The block uses every layer within its outline. M1 to M7 carry its signals,
and M8 and M9 carry its power mesh, so the chip routes nothing across the
block, and the block's LEF obstructs M1 to M9 over the whole outline. The
supply pins are given in section 7.

1.2  Partition
~~~~~~~~~~~~~~

The partition's outline is 265.95 x 178.74 um (47,536 um2) in the LEF of
engine route 8, with its core inset by 2.16 um on every side. All 685
signal pins lie on M5 along the north edge of the LEF (R0), which faces the
central channel in both rows of the top. They are 0.024 x 0.084 um, mostly
two M5 tracks (0.096 um) apart. Their groups are listed in the following
table, by pin centre x in the LEF, which the mirrored north row keeps.

=================================== ===== ==========================
Pins                                Count x (um)
=================================== ===== ==========================
``din_*`` (from the dispatcher)     298   134.41 to 257.29
``dout_*`` (to the collector)       288   146.41 to 265.16
``ctl_*``                           79    9.13 to 146.60
``scan_*``                          18    0.78 to 232.52
``rst_core_n``                      1     133.84
``clk_core``                        1     14.41
=================================== ===== ==========================

The clock pin stands 14.41 um from the west corner, not at the middle of the
edge. The LEF obstructs M1 to M5 over the whole outline, so the top crosses a
partition only on M6 and M7. The supply pins are 49 VDD and 49 VSS straps on
M5, 0.12 um wide, a pair every 5.4 um, each running from y = 2.14 to
176.60 um.


------------------------------------------------------------------------------
2  Clocks
------------------------------------------------------------------------------

The chip provides the clocks in the following table.

============== ================== ============================ ================================================
Port           Frequency          Entry                        Requirement
============== ================== ============================ ================================================
``clk_core``   820 MHz            north edge, x = 417.94 um    also the clock of the classifier's ingress, the
                                                               DMA's egress, the host interface's bus and the
                                                               encoder cluster's input
``clk_fabric`` 400 MHz            north edge, x = 417.80 um    the AHB-Lite bus clock, asynchronous to
                                                               ``clk_core``
both           100 MHz in shift   as above                     one shift clock on both ports
============== ================== ============================ ================================================

The top's ``clk_core`` tree runs from its pin across ``u_engine_1`` to the
central channel, and there drives the six partitions' ``clk_core`` pins and
the top's own registers. Each partition has its own tree from its clock pin
to its registers and its 12 SRAMs. The top's registers are balanced to the
partitions' insertion, so that a register in the channel and the register
behind a partition port see the clock at the same time. The ``clk_fabric``
tree serves only the AHB-Lite slave, the register block and the fabric side
of the control crossing. The block has no divided clock and no generated
clock at its ports.

The clock arrival measured by sign-off is listed in the following table, in
ps from the clock port of each level to the clock pins of that level's own
registers. The mean arrival, from which the port budgets count, is given at
each corner. The spread is the latest arrival less the earliest over all
registers of the level, and the port skew is the largest distance of a
register on a port path from the mean, which sign-off holds to 5% of the
period. Both are given at the slow corner. At the top only the top's own
registers count. A partition's registers see the clock at the arrival at
its clock pin plus the partition's own insertion.

========== ============== ======= ======= ======= ======== ================== =====
Level      Clock          SS      TT      FF      Spread   Port skew (limit)  Run
========== ============== ======= ======= ======= ======== ================== =====
partition  ``clk_core``   332.2   247.9   200.9   43.3     26.8 (61.0)        PS
top        ``clk_core``   647.9   494.2   405.5   66.3     29.1 (61.0)        TS
top        ``clk_fabric`` 655.1   492.8   395.8   \-       1.4 (125.0)        TS
top        shift          648.1   494.2   405.2   66.3     29.3 (500.0)       TS
========== ============== ======= ======= ======= ======== ================== =====

The top's spread in the functional mode covers both clocks together, and
shift is the one tester clock on both ports. At the slow corner the fabric
registers see the clock 7.3 ps after the core registers, so one tester clock
on both ports in shift mode meets the budgets, which count from the mean of
all registers.

Sign-off times the partitions at the top by their timing views, so the
balance between the top's registers and the partitions' is measured by the
repository's clock tree check, which times the top flat with the netlists
and parasitics of both levels at the slow corner (own checks). In its
timing the partition's registers see the clock 337.9 ps after its clock pin
on average (320.6 to 367.4 ps), above the specification's estimate of 250
to 300 ps, and its 12 SRAM clock pins lie within 25.4 ps of the registers
around them, against a target of 30 ps. The check's means lie 5.7 ps
(partition) and 7.6 ps (top) later than those of PS and TS.

Inside the top, the registers of each partition must see the clock within
30 ps of the mean of the top's own registers, which the check puts at
655.5 ps. The mean arrival at each partition's registers is listed in the
following table, in ps at the slow corner (own checks).

============== ============ ======================== ==========
Instance       Mean arrival From the top's registers Target met
============== ============ ======================== ==========
``u_engine_0`` 678.4        +22.9                    yes
``u_engine_1`` 681.7        +26.1                    yes
``u_engine_2`` 682.4        +26.8                    yes
``u_engine_3`` 677.1        +21.5                    yes
``u_engine_4`` 681.0        +25.4                    yes
``u_engine_5`` 681.4        +25.9                    yes
============== ============ ======================== ==========

The tree builder balances a partition by the clock tree path of its timing
view, which leaves its registers early. After the tree is built, the top's
flow therefore counts each partition's registers at the arrival at its
clock pin plus the mean register insertion that the partition's slow view
records (314.7 ps over 14,851 registers in engine route 8), and puts a
``BUFx12_ASAP7_75t_L`` in front of the clock pin of each partition that is
more than 12 ps early, at most two. In top route 9 the flow's estimate on
placement wires put ``u_engine_1`` and ``u_engine_4`` 33.5 ps early and the
other four 10.9 to 11.6 ps late. The two early ones got two buffers each,
and the estimate then put every partition 10.3 to 11.6 ps after the top's
mean.

The block's port budgets count from the mean clock arrival at its own
registers. The chip balances its clock tree to that arrival, which the
Liberty views give as the insertion delay behind each clock pin
(``min_clock_tree_path`` and ``max_clock_tree_path``). The insertion of the
functional models of views is listed in the following table, in ps for a
sharp rising edge at the clock pin, earliest to latest.

========== ============== ============== ============== ==============
Level      Clock pin      SS             TT             FF
========== ============== ============== ============== ==============
partition  ``clk_core``   273.4 to 328.8 208.2 to 253.9 169.9 to 210.1
block      ``clk_core``   586.7 to 691.3 445.1 to 530.3 362.8 to 440.0
block      ``clk_fabric`` 639.8 to 655.0 480.6 to 492.5 385.5 to 395.7
========== ============== ============== ============== ==============

These arcs leave out the 5% on-chip variation derate that sign-off applies
to the clock tree (section 8.3). The partition's views for the top (engine
route 8) carry the same partition figures. The shift models of the block
carry the arcs on ``clk_core`` alone (586.7 to 701.7 ps at SS).

The tree builder balances each clock net alone, while in shift mode one
tester clock drives both clock ports. After the trees are built, the top's
flow therefore inserts buffers at the ``clk_fabric`` root until the fabric's
mean arrival is within one buffer of the core's (Closure of the first full
pass, class by class, section 4). In top route 9 the fabric tree arrived
458.8 ps before the core tree, and 18 ``BUFx4_ASAP7_75t_L`` left it 1.0 ps
before the core tree in the flow's own estimate on placement wires.


------------------------------------------------------------------------------
3  Resets and start-up
------------------------------------------------------------------------------

3.1  Resets
~~~~~~~~~~~

``rst_core_n`` may be asserted and released at any time. It is asserted
asynchronously inside and released through a two-stage synchronizer on
``clk_core``. The synchronized reset drives the top's core logic and the
``rst_core_n`` pin of every partition, and the logic behind each ready
output takes it through one more register of its own.

A ready output of the block or of a partition (``sym_in_ready``, and
``din_ready`` of each partition) changes only at a rising edge of
``clk_core``, also when the core reset is asserted, and no beat is taken by
logic in reset. Ready falls at the edge at which the register behind the
port samples the reset asserted, which is the first ``clk_core`` edge after
``rst_core_n`` is asserted, or the second when the assertion falls within the
set-up time of the first. The logic behind the port resets at the next edge.
A beat transferred at the edge at which ready falls is therefore taken by
logic that is not yet in reset, and is lost with the core state like any
other beat in progress. After the synchronized reset is released, ready
stays 0 at least until the second ``clk_core`` edge. Fraser-RQD ports and
registers gives this rule in sections 1 and 8.2.

``ahb_hresetn`` must be the AHB-Lite bus reset, asserted and released
synchronously to ``clk_fabric``, as the bus master sees it. The block uses it
directly as a synchronous reset, with no synchronizer of its own, so that it
leaves reset on the same edge as the master and takes a transfer in the first
cycle after reset. A reset that is not synchronous to ``clk_fabric`` can
put the slave into an undefined state.

Either reset can be applied alone. What each one does at every port is listed
in Fraser-RQD ports and registers, section 1. Neither reset reaches the
pass-through.

In ``scan_mode`` each reset synchronizer is bypassed, so that the tester
drives the resets directly from ``rst_core_n`` and ``ahb_hresetn``. The
bypass is a kept ``AO22x1_ASAP7_75t_R`` with an ``INVx1_ASAP7_75t_R`` on its
select, because synthesis had mapped it to a cell whose consensus term passed
the raw reset with ``scan_mode`` at 0. The routed netlist of top route 9 has
all three. ``scan_mode`` must change only while ``rst_core_n`` is asserted.
A change while both inputs of a bypass are high can glitch its output, which
has not been checked.

3.2  Start-up
~~~~~~~~~~~~~

After both resets the block takes no symbol until software has prepared it.
The usual sequence is:

1. read STATUS until CORE_RESET is 0
2. write 0 to TABLE_ADDR and the 1,024 words of V0 to V3 to TABLE_DATA
3. write IDLE_TIMEOUT
4. write 1 to IRQ_ENABLE bits as needed
5. write 1 to CTRL.ENABLE

After a core reset alone, steps 1 and 3 are repeated. The tables keep their
contents. After a fabric reset alone, steps 4 and 5 are repeated.


------------------------------------------------------------------------------
4  Pass-through
------------------------------------------------------------------------------

The host interface's 512-bit bus to the encoder cluster crosses the block
from west to east through two register stages on ``clk_core``. Its latency is
fixed at exactly two cycles, for ``pt_in_valid`` and ``pt_in_data`` alike.
The bus has no handshake, and the block never holds or drops a beat. The
testbench compares ``pt_out_`` with ``pt_in_`` of two cycles earlier in
every cycle of every run. In TS its 12 runs on the RTL checked 356,505
beats and its 48 runs on the final netlist 1,426,020 beats, with no error.

In top route 9 the first stage (513 flip-flops) stands in the central
channel at the west edge (x = 4.59 to 16.42 um) and the second at the east
edge (x = 828.58 to 838.19 um), so the wire between the stages is about
812 um long and stays inside the block. In TS the path between the stages
has 196.1 ps of setup slack at the slow corner, ``pt_in_`` meets its input
budget with 143.5 ps to spare and ``pt_out_`` its output budget with
290.0 ps.

The two stages have no reset. After power-up ``pt_out_valid`` is unknown
until two cycles after ``pt_in_valid`` is driven, so the encoder cluster must
not rely on it earlier. Neither reset of the block changes the stages, so the
bus keeps running through a core reset of the decoder. In shift mode the
stages are part of the scan chains, and ``pt_out_`` is undefined until two
cycles after ``scan_en`` falls.

The host interface and the encoder cluster must meet the pass-through
budgets of section 5 at the slow corner.


------------------------------------------------------------------------------
5  Timing at the boundary
------------------------------------------------------------------------------

The port budgets are the delays outside a level, each way, at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV on cells and nets, 35 ps of setup uncertainty
and 8 ps of hold uncertainty. Hold is also checked at the fast corner (FF,
0.77 V, 0 C). Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
4 fF, and every budget counts from the mean clock arrival at the level's own
registers. The minimum delay is 0 on every port in both modes.

The block's budgets are listed in the following table. They stand in its
sign-off limits and in its constraints of each mode, and ``scan_*`` covers
``scan_in``, ``scan_out``, ``scan_en`` and ``scan_mode``.

===================================== ============== ========= =============
Ports                                 Clock (func)   func      shift (10 ns)
===================================== ============== ========= =============
``sym_in_*``, with ``sym_in_ready``   ``clk_core``   550 ps    3.0 ns
``sym_out_*``, with ``sym_out_ready`` ``clk_core``   490 ps    3.0 ns
``ahb_*``, with ``ahb_hresetn``       ``clk_fabric`` 1,100 ps  3.0 ns
``pt_in_*``, ``pt_out_*``             ``clk_core``   610 ps    3.0 ns
``scan_*``                            ``clk_core``   609.5 ps  3.0 ns
``rst_core_n``                        ``clk_core``   see below 3.0 ns
===================================== ============== ========= =============

In the functional mode ``rst_core_n`` has an input delay of 0 and a maximum
delay of one ``clk_core`` period from the port, with no hold check, and
``ahb_hresetn`` also reaches the core's reset synchronizer within one
``clk_fabric`` period (2.5 ns). The control crossing inside is bounded by one
``clk_core`` period each way and needs nothing at the ports.

The partition's budgets are listed in the following table. Each side of a
partition port gets half the period, because every port is registered on
both sides. Inside the partition the SRAMs get a 10% derate, because their
timing view is typical only.

=========================================== ============== ============= ==============
Ports                                       Clock (func)   func          shift (10 ns)
=========================================== ============== ============= ==============
every port except ``clk_core``              ``clk_core``   609.5 ps      5.0 ns
=========================================== ============== ============= ==============

In PS and TS every port path meets these budgets at every corner in both
modes. At the top the tightest for setup are the path from ``ahb_hresetn``
to ``ahb_irq``, with 48.8 ps of slack at the slow corner, and the input
``sym_in_valid`` into the clock gate of the ingress's skid register
(``u_ingress.u_skid_gate``), with 98.1 ps. The first passes no register,
because ``ahb_irq`` is 0 during a fabric reset, so the AHB-Lite budgets of
both ports add up on it and leave 265 ps inside the block, of which the
path takes 216.2 ps. The clock gate's clock pin sees the clock 195 ps
before the register from which the budget counts, which is where the second
path loses its slack. The tightest hold at a port of the top is the input
``sym_in_k[3]`` into the skid register, with 16.7 ps at the slow corner and
19.5 ps at the fast corner. In the partition the tightest port paths are
the hold of ``din_data`` into the input buffer's registers, with 24.2 ps at
the fast corner, and the setup of ``dout_ready`` into the emit's data
register, with 108.0 ps at the slow corner.

The repository's flat timing times the whole block in OpenSTA with the
netlists and parasitics of both levels, in both modes at every corner. It
counts both budgets of a port-to-port path from one clock arrival, as
sign-off does, and it counts every port budget from the top's own
registers, as the constraints and sign-off do: the partitions' clock is
held while the constraints pick their reference register, and released
before any timing is reported. Every mode and corner passed on release
1.0's layouts (flat 1.0) and on release 1.1's (own checks 1.1), with the
worst slacks in the following table, in ps.

====== ====== ============= ========== ============= ==========
Mode   Corner Setup, 1.0    Hold, 1.0  Setup, 1.1    Hold, 1.1
====== ====== ============= ========== ============= ==========
func   SS     +48.8         +16.7      +47.0         +16.9
func   TT     +85.1         +16.5      +84.3         +19.2
func   FF     +105.6        +10.0      +105.3        +10.0
shift  SS     +3,173.7      +17.1      +3,155.5      +15.8
shift  TT     +3,420.2      +19.0      +3,407.5      +18.3
shift  FF     +3,558.8      +10.0      +3,549.7      +10.0
====== ====== ============= ========== ============= ==========

At SS and TT in both modes, and for setup at FF, each figure equals TS's
(release 1.0) or ES's (release 1.1) to the tenth of a ps. The worst paths
of TS and ES there are setup from ``ahb_hresetn`` to ``ahb_irq`` in the functional mode and
from ``rst_core_n`` to ``ahb_hrdata[0]`` in shift, hold of ``sym_in_k[3]``
into the ingress's skid register. Flat timing's worst hold at FF is a scan
input inside a partition, at +10.0 ps, as in PS; TS and ES time the partitions by
their models and find +12.4 ps at the top.

Before the fix, the check had counted the top's port budgets from a
register inside ``u_engine_0``, because the mean clock arrival that picks
the reference took in the partitions' registers and SRAMs, and so read the
hold of ``sym_in_k[3]`` at +37.4 ps where TS reads +16.7 ps. The trace of
that difference, path by path, is recorded in the top's hold trace of 22
December; the parasitics, the input driver and the partitions' timing views
play no part in it.


------------------------------------------------------------------------------
6  Scan
------------------------------------------------------------------------------

Every flip-flop of both levels is a scan flip-flop (``SDFHx1``, a few of them
``SDFHx2`` and ``SDFHx3``), except the six stages of the top's three reset
synchronizers, which need an asynchronous reset that no scan flip-flop of the
kit has. The kit's scan flip-flop has only an inverting output, so a chain may
invert. The chains shift on one clock at 100 MHz with ``scan_en`` and
``scan_mode`` at 1 (Fraser-RQD ports and registers, section 5).

Each partition has eight chains, from ``scan_in[c]`` to ``scan_out[c]``,
stitched by location after global placement. In engine route 8 they hold
14,851 flip-flops, 1,856 or 1,857 a chain. The block has 16 chains, from
``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge. Chain *i*
runs through the partition chains numbered 3 *i*, 3 *i* + 1 and 3 *i* + 2,
where chain *c* of ``u_engine_e`` is number 8 *e* + *c*, and then through a
share of the top's own flip-flops to its pin. The links between partition
chains are in the top's RTL. The flow stitches the top's flip-flops after
global placement, the north half of them to chains 0 to 7, which leave the
north row, and the south half to chains 8 to 15, each chain in a horizontal
band from west to east.

The chains of top route 9 are listed in the following table, where *e.c*
is chain *c* of ``u_engine_e``.

======== ============================================== ============ ==========
Chain    Partition chains in order, as *e.c*            Top share    Length
======== ============================================== ============ ==========
0        0.0, 0.1, 0.2                                  584          6,153
1        0.3, 0.4, 0.5                                  585          6,154
2        0.6, 0.7, 1.0                                  585          6,154
3        1.1, 1.2, 1.3                                  585          6,154
4        1.4, 1.5, 1.6                                  585          6,154
5        1.7, 2.0, 2.1                                  585          6,154
6        2.2, 2.3, 2.4                                  585          6,154
7        2.5, 2.6, 2.7                                  585          6,155
8        3.0, 3.1, 3.2                                  584          6,153
9        3.3, 3.4, 3.5                                  585          6,154
10       3.6, 3.7, 4.0                                  585          6,154
11       4.1, 4.2, 4.3                                  585          6,154
12       4.4, 4.5, 4.6                                  585          6,154
13       4.7, 5.0, 5.1                                  585          6,154
14       5.2, 5.3, 5.4                                  585          6,154
15       5.5, 5.6, 5.7                                  585          6,155
======== ============================================== ============ ==========

The block holds 98,464 scan flip-flops, 89,106 in the partitions and 9,358
in the top, of which 1,026 are the pass-through stages. A load of the longest
chain takes 6,155 shift cycles, 61.6 us at 100 MHz. The repository's scan
check shifted through the eight chains of a partition alone in simulation of
the netlist of PS, and through the 16 chains of the block in simulation of
the netlists of TS and PS (own checks). Every chain of both levels passed.
The stitched order is recorded in ``build/rqd_engine/scan_chains.txt`` and
``build/fraser_rqd/scan_chains.txt``, one line for each flip-flop with its
chain and position.

In release 1.1 the ECO adds nine scan flip-flops to the top, each right
after its bit-2 sibling: chain 9 gains four (top share 589, length 6,158),
chain 11 four (589, 6,158) and chain 12 one (586, 6,155). The block then
holds 98,473 flip-flops in its chains, of which 9,367 are in the top, and
a load of the longest chain takes 6,158 shift cycles, 61.6 us at 100 MHz.
Every other chain keeps its length and order. The scan check shifted
through all 16 chains of eco route 1 (own checks 1.1), and the ECO's order
is recorded in ``build/fraser_rqd_eco/scan_chains.txt``.


------------------------------------------------------------------------------
7  Power
------------------------------------------------------------------------------

7.1  Supply pins and bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has one supply, VDD with VSS, and no power domains. Its supply pins
are the straps of its M9 mesh in top route 9: 140 VDD and 141 VSS straps,
2.0 um wide and 440.9 um long, a VDD and VSS pair every 6.0 um. The M8 mesh
under them has straps of the same width and pitch. M7 straps (0.544 um) and
M6 straps (0.288 um) carry the supply down. Over each partition they stand a
pair every 5.4 um (M7) and every 2.7 um (M6), and the M6 straps drop the
supply onto the partition's M5 pins wherever they cross them. Over the
channels they stand a pair every 10.8 um (M7) and 5.4 um (M6), which leaves
tracks to the channels' wires.

The chip must provide a bump array over the block that feeds the M9 straps.
The array assumed by the block's IR budget is the one that its floorplan
script writes, listed in the following table for top route 9.

================================ ==============================================
Item                             Value
================================ ==============================================
Pads                             420 (210 VDD, 210 VSS), 15 um square
Arrangement                      28 columns by 15 rows at a pitch of 30 um,
                                 VDD and VSS alternating in both directions
Same rail                        60 um along a row or column, 42.4 um diagonally
First and last pad centre        (17.496, 11.535) and (827.496, 431.535) um
Feed points                      1,890 VDD and 1,260 VSS, on the M9 straps of
                                 each pad's net under the pad
================================ ==============================================

Sign-off takes the same feed points as the grid's sources (``power.sources``
in the top's sign-off configuration, the same points as the floorplan of top
route 9 wrote), never a feed over all straps.

7.2  IR drop
~~~~~~~~~~~~

The block's static IR drop is at most 2.5% of the supply on each rail from
the bumps to the cells. The drops of the two levels add, so the limit is
shared as in the following table (Fraser-RQD specification, section 7.3),
with the drops measured by sign-off. Drop in the package and the bumps is
outside this budget.

========== ======= ======== ============================================ ================ =====
Level      Share   At 0.7 V Path                                         Measured         Run
========== ======= ======== ============================================ ================ =====
partition  1.0%    7.0 mV   from its M5 pins to the cells and SRAMs      3.08 mV (0.44%)  PS
top        1.5%    10.5 mV  from the bumps to the partitions' M5 pins    9.49 mV (1.36%)  TS
total      2.5%    17.5 mV
========== ======= ======== ============================================ ================ =====

The measured figure is the worse of the two rails, VDD in the partition and
VSS at the top. VSS drops 2.80 mV (0.40%) in the partition, where both rails
are worst at the clock buffer of an SRAM in the symbol unit, and VDD drops
9.40 mV (1.34%) at the top, where VDD is worst at ``u_engine_0`` and VSS at
``u_engine_4``. Added rail by rail, the two levels come to 12.48 mV (1.78%)
on VDD and 12.29 mV (1.76%) on VSS, within the 17.5 mV of the budget.

Sign-off's IR check of the top feeds the grid at the bump feed points and
draws the current of the top's own cells and of each partition at the
73.4 mW that the top's sign-off configuration gives it, which PS confirms to
within 0.1 mW (section 7.3). It joins a partition's whole current to the
partition's M5 pins along the one row through the partition's centre, so the
current reaches that row through the few M6 straps and vias nearest to it,
and the top's worst drop lies on that row of a partition. The partition's
cells draw the current along the whole length of its pins, so the figure is
pessimistic for the top. The denser M6 and M7 straps over the partitions
bring it within the top's share (Drop of the top's grid with the partitions'
power, sections 2 and 3). The repository's check of the top's grid spreads
each partition's current over every node of its pins instead, and takes each
partition at the 73.5 mW of PS. On top route 9 it reads a worst drop of
3.28 mV (0.468%) on VDD, at a clock buffer of ``clk_core`` at the west end of
the central channel, and 3.18 mV (0.454%) on VSS, at a clock buffer of
``clk_core`` in the plain channel between ``u_engine_0`` and ``u_engine_1``,
and 0.088% (VDD) and 0.112% (VSS) at the pins of every partition (own
checks), each within the top's share of 1.5%.

7.3  Power
~~~~~~~~~~

Sign-off measures power on the workload run of the final netlist at the
typical corner (TT, 0.7 V) with extracted parasitics. PS gives 73.5 mW
for a partition, of which 58.1 mW is counted for its 12 SRAMs. TS gives
459.2 mW for the block, of which 440.4 mW are the six partitions at the
73.4 mW that the top's sign-off configuration gives each, and 18.8 mW the
top's own cells. That is against the specification's estimate of about
310 mW (Fraser-RQD specification, section 7.2). The SRAM figure rests on the
kit's abstract SRAM models, which give each macro about 2.3 mW on the
workload in PS, and on the power that the partition's sign-off configuration
assigns to each macro (3 mW for a 64x256, 1.5 mW for a 256x32), so it is an
estimate.


------------------------------------------------------------------------------
8  Hand-off views
------------------------------------------------------------------------------

The views of both levels are written by ``make views`` from the routed
layouts into ``build/views/rqd_engine`` and ``build/views/fraser_rqd``, and
each is read back once by a tool that would use it. The files are listed in
the following table, where ``LEVEL`` is ``rqd_engine`` or ``fraser_rqd``,
with the time at which views wrote each of them (partition, then block).

=========================== ======================================= =========== ========== =============
File                        Contents                                Corner      Mode       Written
=========================== ======================================= =========== ========== =============
``LEVEL.gds``               the routed layout, merged: the          \-          \-         16:49, 16:55
                            partition with its 12 SRAM cells, the                          (copied from
                            block with its six partitions and 72                           engine route 8
                            SRAM cells                                                     and top route 9)
``LEVEL.lef``               abstract with pins, obstructions by     \-          \-         17:01, 17:03
                            layer and the supply pins (partition:
                            M5 straps, block: M9 straps)
``LEVEL_MODE_CORNER.lib``   timing model, one cell                  ``ss``,     ``func``,  17:02 to 17:03,
                                                                    ``tt``,     ``shift``  17:04 to 17:05
                                                                    ``ff``
``LEVEL.v``                 routed netlist without physical-only    \-          \-         17:01, 17:03
                            cells
``LEVEL_physical.v``        routed netlist with the fill, tap and   \-          \-         17:01, 17:03
                            decap cells, and with the supply
                            connections
``LEVEL_nom.spef``          parasitics of the routed layout         ``nom``     \-         17:01, 17:04
``LEVEL_func.sdc``,         the mode's sign-off constraints as      \-          ``func``,  17:01, 17:04
``LEVEL_shift.sdc``         committed                                           ``shift``
=========================== ======================================= =========== ========== =============

The times in the table are those of the first run, on a copy of the
layouts of the build of 16a8b89 on 21 December. The release build wrote the
same files again from 02:04 to 02:17 on 22 December (views), each equal to
the first by its hash, the GDS but for its header dates. After the
corrections of sections 8.1, 8.4 and 8.5, views 1.1 wrote them again from
the rebuilt release 1.0 layouts: the SPEF of both levels and the twelve
models are new, and every other view is written by the same scripts from
layouts equal by hash. Their hashes are listed in
``runs/release_1_1_views.txt``.

Every read-back check passed at both levels, 22 of 22 each (views). Every
view follows the layout it was written from, so they are written again with
each new layout.

The top's own flow and TS do not use these models. They time the partitions
by the partition's views for the top in ``build/rqd_engine/views``, written
with the partition's layout at 16:49 and 16:50 (engine route 8): its LEF,
which equals the hand-off LEF, and one functional model for each corner
(``rqd_engine_slow.lib``, ``rqd_engine_typical.lib``,
``rqd_engine_fast.lib``), written under the flow's constraints, which leave
the scan enable free so that the models keep their scan arcs. The slow one's
run also records the mean register insertion that the top's tree balance
uses (section 2).

The scan chains of the block are 16, from ``scan_in[i]`` to ``scan_out[i]``,
of 6,153 to 6,155 flip-flops each (section 6). The chains may invert.

8.1  Timing models
~~~~~~~~~~~~~~~~~~

Each timing view is written by a tool run of its own, with one corner's
libraries and one mode's constraints loaded. With several corners loaded, a
fast model would take the slow corner's clock-to-output and hide hold misses
at the top. The hand-off models are written this way by ``flow/views.mk``,
one run of ``flow/scripts/view_model.tcl`` for each mode and corner, and the
partition's views for the top by the repository's makefile, one run of
``flow/scripts/views.tcl`` for each corner. The logs of engine route 8 and
views show that every run read the 15 standard-cell libraries of its own
corner alone, besides the SRAMs' typical-only libraries, and that each model
of the block read the partition's model of the same mode and corner.

The constraints are the mode's sign-off SDC without ``set_driving_cell``,
because a model written with the port driver would count that driver's
delay into every arc and show hold better than flat timing does. Clock
insertion is given by the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the clock pins (section 2). The exceptions
that the writer leaves out and a clock that enters at several ports are
restored as section 8.5 describes.

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
of the kit. The kit has one set of extraction rules, which sign-off applies
at every corner, so each level has one extraction corner (``nom``), and its
SPEF serves all three.

The runs that write the block's models report the worst slacks of their
own session, and these are not figures of the models. In views 1.1 the
functional SS run reports -20.5 ps of setup (TT +33.0, FF +63.7 ps), where
TS finds +48.8, +85.1 and +105.6 ps, and +9.8 ps of hold (TT +13.9, FF
+12.4 ps) against +16.7, +16.5 and +12.4 ps. In release 1.0, with the
flow's SPEF, the same runs had reported -7.8, +45.0 and +75.2 ps. A report
of the same session (17:12 on 22 December) shows the cause of the setup
figure. Its worst path is the one from ``ahb_hresetn`` to ``ahb_irq``,
whose input and output budgets both refer to the clock pin of
``u_command_fifo.storage[74]``; the session launches it at that pin's late
arrival (688.6 ps) and captures it at its early arrival (610.8 ps) with no
reconvergence credit, which costs it 77.8 ps that sign-off, taking one
arrival for both budgets, does not count. Its worst hold path is
``sym_in_k[3]`` into the skid register, as in TS; the session counts the
input budget from another reference register (602.2 ps against 608.3 ps),
without the port driver, which the model constraints leave out, and with
other derates on the data and capture paths. The block's models were
compared with flat timing port by port (section 8.5), which is where their
arcs are judged.

The SRAM timing in the models rests on the kit's typical-only SRAM model
with a 10% derate, so timing through an SRAM is an estimate. The SDC views
source the sign-off command's SDC helper for ``at_mean_arrival``, which must
be at the same path where they are read. Their times and loads are in ps and
fF, so a run must read a standard-cell library first, since the first
library read sets the units.

8.2  Read-back
~~~~~~~~~~~~~~

Every view is read back by the check of ``make views``, which fails on a
missing, empty or unreadable view. The reading of each view and what it
found in views are listed in the following table.

===================== ================================================= ===========================================
View                  Read-back                                         Result (partition, block)
===================== ================================================= ===========================================
GDS                   KLayout: one top cell, the partitions' and SRAMs' 12 SRAM cells, empty; six partitions and
                      placements counted below it                       72 SRAM cells, empty
LEF                   OpenROAD ``read_lef``; pins against the           685 and 1,734 signal pins, as the
                      netlist's ports, supply pins on their layer,      netlists; supplies on M5 and M9
                      obstructions present
Liberty               OpenSTA ``read_liberty`` and ``report_lib_cell``; all six models of each level read and
                      OpenROAD ``read_lef`` and ``read_liberty``, and a linked, 685 and 1,734 pins
                      link of a design with one instance of the level
Netlist               OpenSTA ``read_verilog`` and ``link_design``      82,760 and 56,147 cells linked
Netlist, physical     OpenROAD ``read_verilog`` and ``link_design`` on  186,003 and 370,625 instances
                      the LEFs
SPEF                  OpenSTA timing run (netlist, ``read_spef``,       no loaded net unannotated
                      ``report_checks``) with no loaded net unannotated
SDC                   OpenSTA timing run of each mode on the netlist    func at SS: setup +65.5 and +60.6 ps,
                      and SPEF                                          hold +41.5 and +13.8 ps
===================== ================================================= ===========================================

The block's SDC runs time the partitions by their hand-off SS models. The
netlist is checked against the GDS by the sign-off run's lvs check of each
level, not by this check.

The kit's SRAMs have an abstract and no layout, so the 12 SRAM cells of each
partition are empty in both GDS files. The chip's GDS must take the SRAM
layout in their place. OpenSTA's ``report_lib_cell`` stops on the clock tree
path arcs, so the check reports each model's summary from a copy without
those two arcs, after the model itself has been read whole.

8.3  Partition model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's models are compared with flat timing of the routed
partition (netlist and SPEF of the views) under the same constraints, by
``make views-compare``. Both are timed by OpenSTA, and every figure counts
from the edge at the clock port: the latest and earliest arrival at each
input that meets setup and hold (input to register), the latest and
earliest arrival at each output from a register (register to output), the
delay from input to output, and the clock insertion. A difference larger
than the clock uncertainty (35 ps) is a finding.

The worst difference over all ports of the functional models, model minus
flat, is given in the following table in ps, with the port where it occurs.
A negative difference in the latest arrival at an input, or a positive one
in the earliest, means that the model asks more of the driver than the
layout does. The figures were made by views compare on the views of engine
route 8.

================================= ===================== ===================== =====================
Figure                            SS                    TT                    FF
================================= ===================== ===================== =====================
Input, latest arrival for setup   -23.3 (din_data[143]) -14.5 (din_data[98])  -8.3 (din_data[143])
Input, earliest arrival for hold  +18.8 (din_data[225]) +13.8 (din_data[15])  +12.1 (din_data[96])
Output, latest arrival            +1.3 (dout_data[180]) +1.0 (dout_data[115]) +0.7 (dout_data[183])
Output, earliest arrival          -0.4 (dout_data[106]) -0.3 (dout_data[19])  -0.3 (dout_data[67])
Input to output                   none                  none                  none
Clock insertion, latest           -16.5                 -12.8                 -10.5
Clock insertion, earliest         +13.6                 +10.4                 +8.5
================================= ===================== ===================== =====================

The partition has no path from an input to an output since its reset
became registered (second-review case S6).

No difference reaches the clock uncertainty, and the comparison reported no
finding in either mode. Wherever the model is optimistic at a port, it is
by 0.1 ps at most. The clock insertion of flat timing at SS is 259.7 to
345.3 ps and that of the model's arcs 273.4 to 328.8 ps. The clock tree
path arcs of the models leave out the on-chip variation derate of 5%, which
flat timing applies to the clock tree, so their difference is mostly the
derate itself. Those arcs give the insertion that the block's clock tree
balances to. OpenSTA times no path by them, since the clock-to-output arcs
and the checks already hold the insertion.

The shift models, compared under the shift constraints by the same run,
give the same worst differences at the ports and in the clock insertion as
the functional models. No difference of either mode reaches 35 ps.

Flat timing of the whole block, with each partition's netlist and SPEF, is
checked in OpenSTA by the repository's own checks, and it is met in own
checks (section 5).


8.4  Parasitics
~~~~~~~~~~~~~~~

Each level's SPEF (``LEVEL_nom.spef``) is the extraction that sign-off
times: OpenROAD's extractor (OpenRCX, ``extract_parasitics``) run by
``flow/scripts/view_spef.tcl`` on the level's final DEF, with the ASAP7
platform's extraction rules (``rcx_patterns.rules``, one corner) and the
cut resistances of the technology set-up, as the sign-off run extracts. In
release 1.0 as first handed off, the SPEF came from the layout tool's own
extraction in the flow's final step, which gave 6 to 8% more capacitance
than sign-off's; that SPEF is withdrawn.

``make views-spef`` compares each level's hand-off SPEF with the sign-off
run's own, net by net: the same nets, pins and node names, and each net's
capacitance (ground and coupling) and resistance within a relative
difference of 1e-5, the rounding of two files that both write six
significant digits. It fails where the sign-off run has written no SPEF,
and its test (``tests/test_spef.py``) shows it failing on a capacitance or
a resistance over the tolerance, a missing net, another pin, an unparsed
line and a missing file. In views 1.1 every net was equal and
no difference was above 0, as the following table gives.

=================== ======================= ======== ================= ===================
Level               Sign-off run            Nets     Capacitance       Resistance
=================== ======================= ======== ================= ===================
``rqd_engine``      PS 1.1                  85,770   135,329 fF        33,802,300 ohm
``fraser_rqd``      top of release 1.0      59,005   293,072 fF        40,919,900 ohm
                    (``--only parasitics``)
``fraser_rqd`` 1.1  ES                      59,090   293,317 fF        40,971,100 ohm
=================== ======================= ======== ================= ===================

The read-back reads each SPEF in OpenSTA with no warning and no loaded net
unannotated. The timing models read this SPEF, so the twelve models of
release 1.0 changed with it: against the models first handed off, the
partition's moved by up to +17.5 ps of setup and +16.7 ps of hold, at
``din_data[86]``, and its LEF, GDS, netlists and SDC stayed equal by hash.
The partition's views for the top, which the top's flow and sign-off use,
are written in the flow and did not change.

8.5  Block models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's twelve models are compared with flat timing by ``make
views-compare-top``, as ``views-compare`` does for the partition (section
8.3): the same figures at every port and clock pin, model minus flat, with
the clock uncertainty (35 ps) as the limit of a finding. The models are
timed in OpenSTA, the flat block, with each partition's netlist and SPEF, in
the layout tool, which takes minutes a session where OpenSTA took hours.
The figures of a port are read from its arrivals and slacks, and a
port-to-port delay from its two ends, so the layout tool's shared-clock
reporting (section 8.1) does not enter them. The clock insertion is
compared only at a clock pin where a clock enters alone, so the shift
mode, whose clock enters at both clock ports, has no insertion figures.

The tool's model writer loses three things that the top's constraints ask
for, and ``flow/scripts/view_model.tcl`` restores them in the same session,
two of them by writing the model a second time. The steps are listed in
the following table.

====================== ============================== ==============================================
Writer's loss          Ports                          Step
====================== ============================== ==============================================
latency under a bound  ``rst_core_n``,                the registers behind a ``set_max_delay
                       ``ahb_hresetn`` (func)         -ignore_clock_latency`` clocked ideally, and
                                                      the ports' pin groups taken from it
false path to pins     ``scan_in`` (func, setup),     the checks of the exception's kind disabled at
                       ``rst_core_n`` (shift, hold)   its pins, and the ports' checks of that kind
                                                      taken from it
clock at two ports     ports on the ``clk_fabric``    none: before the first write, each further
                       tree (shift)                   port gets a clock of its own with the same
                                                      waveform and uncertainty
====================== ============================== ==============================================

Any other exception with ``-to`` or ``-through`` stops the model writing,
since the model would not carry it, except exceptions between two clocks,
which the top applies itself because the model's arcs carry no launching
clock. In the flat sessions, paths through a pin whose every arc the
mode's case analysis blocks are false, because no register captures there
and the model has no such check.

The runs of this section are listed in the following table. They ran on
22 December on a copy of a fresh build of both levels with release 1.1's
RTL, with 4 threads. Their tables are in ``build/views/fraser_rqd``
(``model_vs_flat_MODE.txt``).

=============== ======================================================= ===============
Run             Content                                                 Time
=============== ======================================================= ===============
views before    ``make views`` before the fixes, 22 of 22 read-back     20:12 to 20:18
                checks passed at each level
compare before  ``make views-compare-top`` on views before              20:19 to 20:22
compare first   the same after ``make views`` (20:32 to 20:39) with a   20:39 to 20:44
                first version of the fixes
views after     ``make views`` with the fixes, 22 of 22 read-back       21:10 to 21:18
                checks passed at each level
compare after   ``make views-compare-top`` on views after               21:18 to 21:23
=============== ======================================================= ===============

The findings of each mode and corner are given in the following table.
Compare after compared 10,341 figures of the functional models and 10,386
of the shift models over the three corners, and passed.

====== ====== ================================================ =============
Mode   Corner Compare before                                   Compare after
====== ====== ================================================ =============
func   SS     1 (``scan_in`` setup only in the model)          0
func   TT     1 (the same)                                     0
func   FF     1 (the same)                                     0
shift  SS     12 (eleven AHB port groups by +49.1 to +50.0 ps, 0
              ``rst_core_n`` hold by +83.7 ps)
shift  TT     12 (the same ports by +35.6 to +36.3 ps and      0
              +52.3 ps)
shift  FF     1 (``rst_core_n`` hold by +39.0 ps)              0
====== ====== ================================================ =============

The worst differences of compare after are given in the following table,
in ps, with the port where each occurs. The signs mean what they mean in
section 8.3.

================================= ====================== ====================== ======================
Figure                            SS                     TT                     FF
================================= ====================== ====================== ======================
func, input, latest for setup     -0.3 (ahb_haddr[5])    -0.2 (ahb_haddr[3])    -0.2 (ahb_haddr[4])
func, input, earliest for hold    +5.4 (scan_in[15])     +3.5 (scan_in[11])     +2.4 (scan_in[11])
func, output, latest              +1.1 (sym_out_data)    +1.3 (sym_out_data)    +1.4 (ahb_hrdata[1])
func, output, earliest            -1.2 (ahb_hrdata[30])  -0.8 (sym_out_data)    -0.6 (sym_out_data)
func, input to output             +0.1 (ahb_hresetn)     +0.3 (ahb_hresetn)     +0.1 (ahb_hresetn)
func, clock insertion, latest     -34.1 (clk_fabric)     -25.7 (clk_fabric)     -21.6 (clk_core)
func, clock insertion, earliest   +33.2 (clk_fabric)     +25.1 (clk_fabric)     +20.2 (clk_fabric)
shift, input, latest for setup    +4.8 (scan_in[14])     +3.2 (scan_in[11])     +2.2 (scan_in[11])
shift, input, earliest for hold   +5.4 (scan_in[15])     +3.5 (scan_in[11])     +2.4 (scan_in[11])
shift, output, latest             +1.1 (sym_out_data)    +1.3 (sym_out_data)    +1.4 (ahb_hrdata[1])
shift, input to output            +1.5 (rst_core_n)      +0.3 (ahb_hresetn)     +0.3 (rst_core_n)
================================= ====================== ====================== ======================

The clock insertion of the functional models differs from flat timing's
by up to 34.1 ps, mostly the 5% derate that flat timing applies to the
clock tree and the models' clock tree path arcs leave out, as for the
partition.

Case analysis at the reset synchronizer. In the build of release 1.0 the
model gave ``rst_core_n`` a latest arrival 57.2 ps (SS) later than flat
timing, whose worst path ended at input A1 of the core reset
synchronizer's scan bypass gate (``u_core_reset_sync.u_bypass_mux``).
``scan_mode`` is 0 by case analysis in the functional mode, so no arc
leaves that pin, and the ``set_max_delay`` from ``rst_core_n``, which has
no ``-to``, made it an endpoint. At the register the model equalled flat
timing (recovery at ``reset_stage2``). The flat session now reads the
timer's disabled arcs, keeps those that a constant on another input of
the cell blocks, and false-paths every path through a pin whose arcs are
all blocked. In compare after these are 57 pins in either mode: input A1
of the three reset synchronizers' bypass gates (``u_core_reset_sync``,
``u_core_reset_at_fabric``, ``u_fabric_reset_at_core``) in the
functional mode, their input B1 in shift, and 54 pins of the top that
constants independent of the mode block. On this build the bypass path is
not the port's worst (a report in a model-writing session at SS on views
before gives it 551.0 ps of slack, against 431.5 ps at ``reset_stage2``),
so ``rst_core_n`` setup was 431.5 ps in model and flat timing before and
after the fix. The comparison's flat sessions without the rule, run on
views after from 21:24 to 21:28, gave each of the 20,727 flat figures
within 0.01 ps of compare after's, so the rule moved no figure of this
build. The test of the comparison shows the rule on a small synchronizer,
where without it the port's figure comes from the bypass input, below the
register's by more than 35 ps.

Exceptions to pins. The writer leaves out every path exception with
``-to`` or ``-through`` (its warning in every model run), and two of the
top's bind ports. In the functional mode the setup false path to the
partitions' ``scan_in`` pins was lost, so the model kept a setup check at
the 16 ``scan_in`` ports (1,524.5 ps at SS) that flat timing does not
have. In shift the hold false path from ``rst_core_n`` to the core reset
synchronizer's stages was lost, so the model asked for an earliest
arrival 83.7 ps (SS) later than flat timing. The writing now disables the
checks of the exception's kind at the pins (48 setup checks at the
partitions' ``scan_in`` pins, 10 hold checks, removal among them, at the
two stages), writes the model again and takes the ports' checks of that
kind from it. The timer disables a check edge for all kinds between its
two pins, so compare first, which took whole pin groups, lost the
``scan_in`` hold checks as well (3 findings, ``scan_in`` hold only in
flat timing at each corner); the ports' other checks now stay those of
the first model. ``scan_in`` has no setup check on either side in the
functional mode, and ``rst_core_n`` hold in shift equals flat timing at
every corner (-35.6, +38.7 and +71.9 ps at SS, TT and FF).

Shift clock. The shift mode has one clock, ``shift``, entering at both
clock ports, and the writer referred every arc to the first of them,
``clk_core``. The arcs of registers on the ``clk_fabric`` tree therefore
carried the core tree's latest insertion, 49.7 ps more than their own at
SS in release 1.0 (739.7 against 690.0 ps), and in compare before the
eleven AHB port groups were 49.1 to 50.0 ps pessimistic at SS
(``ahb_hrdata[1]``: 1,467.5 ps against 1,417.5 ps). With a clock of its
own at ``clk_fabric`` (``shift_clk_fabric``), the fabric registers' arcs
refer to that port, and ``ahb_hrdata[1]`` gives 1,418.4 ps. Every AHB port
now agrees within 1.4 ps.

No difference over the clock uncertainty remains, so no miss is listed.
The shift models' clock insertion is not compared. The partition's
models are written as before, since the partition's constraints hold no
exception to pins and no clock on several ports, and its comparison
(``make views-compare`` on views after, 21:30 to 21:44) found no
difference over 35 ps in either mode and no pin that the case analysis
blocks. The test of the
comparison (``tests/test_compare_model.py``, 11 tests) shows it failing
on an optimistic reset check and on a missing arc, the flat rule on the
small synchronizer in both modes, and the taking of checks from a second
model, which fails on a model without the port.

------------------------------------------------------------------------------
9  Known misses
------------------------------------------------------------------------------

The block is not signed off, in either release. ES, on release 1.1's top,
passed 28 checks and ended in SIGNOFF OPEN on the two throughput goals
alone, as TS did. TS passed 28 checks, DRC, LVS, IR drop and
the levels check included, and ended in SIGNOFF OPEN on the two throughput
goals alone. The partition passed the release bars on engine route 8 (PR,
SIGNOFF PASS with 29 checks passed). They count the testbench alone, so
PR caught 26 of 30 mutants over all modules against the locked 85%: the
two that only the partition bench catches survive there (Fraser-RQD
verification plan, section 5). The top was not run under the release
bars, because they allow nothing open. What is open is listed in the following table, with its
figure and the run that made it. The two throughput goals stand in the
sign-off pending list with their figures. The clock balance of the
partitions against the top's registers is met (section 2), with every
partition 21.5 to 26.8 ps after the top's registers against 30 ps, and the
flat timing of the whole block is met at every corner in both modes
(section 5).

The global-route correlation, which missed its limit in the clean-checkout
build of commit 14a2d36 (34.6 ps), is met on engine route 8 (own checks).
Over the partition's 1,000 worst setup endpoints the global-route estimate
lies 15.7 ps from sign-off on average, against the limit of 30 ps, with a
global-route WNS of +63.6 ps against +70.4 ps in PS (Fraser-RQD correlation
record, section 3.1).

================== ===================================== ============== ============
Miss               Figure                                Goal or limit  Run
================== ===================================== ============== ============
Engine throughput  49.45 cycles per received symbol      at most 12     workload
                   (bench_engine_cycles_per_symbol)
Ingress throughput 30.29 cycles per symbol               at most 2.0    workload
                   (bench_ingress_cycles_per_symbol)
================== ===================================== ============== ============

Beside these, the comparison of the top's models with flat timing
reported 5 findings in the functional mode and 27 in shift on release
1.0's views. Each was fixed at its cause, and the comparison now finds none
(section 8.5). The partitions' registers saw the clock 21.5 to 26.8 ps
after the top's own in release 1.0, against 30 ps, because the top's flow
added balance buffers only in front of partitions that its estimate found
early (section 2); release 2.0 balances them again on the extracted routes
(section 11). The top's worst hold
at SS, 16.7 ps on ``sym_in_k[3]``, is the same in TS and in flat timing
since the flat check's fix (section 5). The 18.2 ps that the shift-mode path from ``rst_core_n`` to
``ahb_hrdata[0]`` lost at SS in release 1.1's ECO (3,155.5 ps remain) came
from two cells that the ECO hung on the reset nets of that path, a repair
buffer and an inverter (release 2.0 run record, section 5), and the ECO's
DRC ran on the default draw of windows alone. The deck's draws cover at least 196 of the
partition's 486 windows and at least 765 of the top's 3,825 (release
record of release 1.0, section 7); the rest of either layout was not
checked by the deck.

The stage margins are met on both levels (own checks). The losses of the
stages are listed in the following table, in ps, for setup at the slow
corner and hold at the fast corner in the functional mode. The loss of a
stage is its worst slack less the sign-off slack of the same layout (PS and
TS), and a positive loss means that sign-off found less slack than the
stage (Fraser-RQD correlation record, section 4). The floorplan and
placement stages are timed again from their databases of the
clean-checkout build and are not judged for hold, and the later stages come
from the flow's own record.

========== ============== ========== ========== ========== ==========
Stage      Margin (setup, Partition, Partition, Top, setup Top, hold
           hold)          setup      hold
========== ============== ========== ========== ========== ==========
floorplan  60, \-         -409.6     -20.1      -109.9     -19.2
place      50, \-         +4.5       -9.2       -60.7      -3.0
cts        35, 15         -2.5       +5.0       -151.6     +2.4
grt        20, 10         -6.8       +2.6       -78.2      +1.0
route      10, 5          -5.5       +0.5       -65.8      +0.3
========== ============== ========== ========== ========== ==========

The partition's placement stage saw 4.5 ps more setup slack than sign-off,
within its margin of 50 ps. Every other setup loss is negative. The largest
hold loss is 5.0 ps, at the partition's clock tree stage, against its 15 ps.

The global-route estimate is still pessimistic on average, since sign-off
finds 8.6 ps more slack than it over the partition's 1,000 worst setup
endpoints (own checks), so the flow repairs some timing against slack that
sign-off does not find. The sign-off figures of these notes are timed on
extracted parasitics and do not depend on it.

The engine's throughput miss comes from the algorithm. The online echelon
reducer of Decode algorithm and cycle budget meets fill-in that grows with
the block, and its best figure in the model is 25 to 27 cycles per received
symbol at K' = 69 to 101 (Fraser-RQD specification, section 1.2). A schedule
that chooses the elimination order with the whole block in view is designed
and reviewed (Decode algorithm and cycle budget, section 7.2, and rows T4 to
T17 of Fraser-RQD design review). Its model gives 10.32 cycles per received
symbol at K' = 101, and 11.94 engine and 2.00 ingress cycles per symbol in
the sustained workload. These model figures were not measured again by the
clean-checkout build. The schedule is not built in RTL, because it needs 90 SRAMs
in the cluster against the specification's 72, and about 170,000 cells in
the partition against the specification's limit of 136,000. The ingress
miss follows from the dispatch rules. The in-order ingress stops at every
block boundary while the flow's engine finishes its tail (Fraser-RQD design
review, row S3), and in the workload run it took a beat in only 3,828 of
57,980 cycles.

At the workload run's figure the six engines together take one symbol every
8.2 cycles, about a quarter of the ingress rate, and in that run the cluster
took one symbol every 30.29 cycles.


------------------------------------------------------------------------------
10  Release 1.1
------------------------------------------------------------------------------

10.1  What changes
~~~~~~~~~~~~~~~~~~

Release 1.1 adds bit 3 MISALIGNED to IRQ_STATUS and IRQ_ENABLE, with the
rules of bits 0 to 2, and ``ahb_irq`` covers it (Fraser-RQD ports and
registers, sections 3.2, 7 and 7.1, which give the register map of both
releases and how software tells them apart). No port, pin, register
address, reset value or other bit changes. The change is a functional ECO
of the top's released routed database (eco route 1), recorded in the ECO's
run record with its method and figures. The partition, its layout and its
views are not changed, and the ECO top holds the released partition.

ES ended in SIGNOFF OPEN on the two throughput goals alone, as TS did, and
all seven own checks that a change of the top can move passed on eco route
1 (own checks 1.1). Every port budget of section 5 is met, with the same
worst paths: setup from ``ahb_hresetn`` to ``ahb_irq`` at +47.0 ps (SS;
+48.8 ps in release 1.0), and hold of ``sym_in_k[3]`` at +16.9 ps (SS) and
of a pass-through chain link at +12.4 ps (FF). Flat timing passes at every
corner in both modes (own checks 1.1; section 5). The clock arrival at the
partitions, +21.5 to +26.8 ps after the top's registers, the power of
459.2 mW and the IR drop of 1.36% are those of release 1.0 (ES, own checks
1.1).

10.2  What integration takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of release 1.1 are written by ``make views-eco`` of commit 0de6ce0 into
``build/views_eco/fraser_rqd``, read back by the checks of section 8.2 (22
of 22 passed in views 1.1), and their SPEF is compared with ES's
extraction (59,090 nets equal within 1e-5). Their SHA-256 hashes, and
those of release 1.0's views as corrected in section 8, are listed in the
release manifest (``runs/release_1_1_views.txt``, a copy of ``make
views-manifest``). What integration takes again and what stays is listed
in the following table.

=============================== =========================== =================================
View                            Release 1.1                 Integration
=============================== =========================== =================================
``fraser_rqd.gds``              new: 79 ECO cells and 11    take again
                                repair buffers in the rows
``fraser_rqd.v``,               new: 56,232 cells; 370,711  take again
``fraser_rqd_physical.v``       instances with 314,479
                                physical-only
``fraser_rqd_nom.spef``         new, equal to ES's          take again
                                extraction
``fraser_rqd_MODE_CORNER.lib``  new (six)                   take again
``fraser_rqd.lef``              equal by hash to release    stays
                                1.0's
``fraser_rqd_func.sdc``,        equal by hash to release    stays
``fraser_rqd_shift.sdc``        1.0's
``rqd_engine`` views            release 1.0's (the          stay, with the SPEF and models
                                partition's layout is       of section 8.4 in place of those
                                equal by hash)              first handed off with 1.0
scan chains 9, 11, 12           6,158, 6,158 and 6,155      regenerate the test patterns of
                                flip-flops (section 6)      these chains
register map                    IRQ_STATUS and IRQ_ENABLE   software: the release test of
                                bit 3                       Fraser-RQD ports and registers,
                                                            section 7.1
=============================== =========================== =================================

The nine new flip-flops are scan flip-flops in the chains of their bit-2
siblings: four in chain 9 (the control bridge's request line), four in
chain 11 (the register block's synchronizer, edge and status bits) and one
in chain 12 (the enable bit), each right after its sibling. The order of
every other flip-flop in every chain is that of release 1.0. The scan
shift simulation passed through all 16 chains of eco route 1 (own checks
1.1).

The ECO is not metal-only: the released layouts hold no spare cells, so
the new cells stand in the rows where fill and decap cells gave way, and
the base layers change there. A chip that has taken release 1.0's GDS
takes the whole ``fraser_rqd.gds`` of release 1.1 again.


------------------------------------------------------------------------------
11  Release 2.0
------------------------------------------------------------------------------

11.1  What changes
~~~~~~~~~~~~~~~~~~

Release 2.0 has the function, ports, pins, pin order, outline, register
map and targets of release 1.1. Both levels are laid out anew from RTL
that holds release 1.1's function, with spare cells for changes in metal
alone (Fraser-RQD specification, section 11): 40 modules of 34 cells in
the partition and 34 modules at the top. The top's synthesis keeps the
bus reset at the last gate of ``ahb_irq``, and the partitions' clock
balance is checked again on the extracted routes (release 2.0 run record,
section 3). The figures of this section come from the build of 22 December
on the development checkout (the run record, section 4); the release's
clean-checkout run was not made at the time of writing, and every figure
of this section is to be taken from it once it is.

The partition's hand-off LEF equals release 1.0's in outline (265.95 x
178.74 um), pin order and every pin shape (``make views-lef-compare``,
against the LEF written from a rebuild of release 1.0's partition whose
final database equals the released one by hash), so a 2.0 partition drops
in where a 1.0 or 1.1 partition stands.

11.2  What integration takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every view of both levels is written again from the new layouts by ``make
views``. What integration takes again and what stays is listed in the
following table.

=============================== =============================== =================================
View                            Release 2.0                     Integration
=============================== =============================== =================================
``fraser_rqd.gds``,             new layouts of both levels,     take again, both levels
``rqd_engine.gds``              with the spare cells
``LEVEL.v``,                    new netlists, with the spares   take again
``LEVEL_physical.v``            as unconnected instances
``LEVEL_nom.spef``              new, equal to the sign-off      take again
                                extraction
``LEVEL_MODE_CORNER.lib``       new (twelve)                    take again
``rqd_engine.lef``              equal to release 1.0's in       the partition's place and pins
                                outline, pins and pin order     stay
``fraser_rqd.lef``              outline and pins of release     the block's place and pins stay
                                1.0
``LEVEL_func.sdc``,             the committed constraints of    stay
``LEVEL_shift.sdc``             both modes, unchanged
scan chains                     16 chains of 6,154 to 6,156     regenerate the test patterns of
                                flip-flops, stitched anew       every chain
                                (partition chains of 1,856 or
                                1,857, top shares of 585 or
                                586)
register map                    release 1.1's                   stays
=============================== =============================== =================================

No spare flip-flop is on a chain, so the chains hold exactly the design's
flip-flops, as in release 1.0. A later change that uses a spare flip-flop
and puts it on a chain changes that chain's length and, past the spare,
its polarity.

11.3  A metal-only change after release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change that the spares can take keeps every base layer of both levels.
The partition's spares serve a change inside an engine, and the top's a
change in the dispatcher, the collector, the register block, the crossing
or the pass-through stages. Every register of either level has a module
with every kind within 50 um, and every ``clk_fabric`` register one with a
``clk_fabric`` flip-flop pair. The clock tree holds the spare flip-flops
as sinks, so a change that uses them does not rebalance the tree; the
partitions' registers lie within 20 ps of the top's own registers at SS
(section 2), which leaves 10 ps of the specification's 30 ps for such a
change. A change of the top's GDS alone keeps the partition's views, and
integration then takes ``fraser_rqd.gds`` and the top's netlist, SPEF and
models again.
