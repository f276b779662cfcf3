==============================================================================
Fraser-RQD correlation record
==============================================================================

The layout flow estimates wire resistance and capacitance from the
technology set-up's layer values until the layout is extracted. This record
compares those values with OpenRCX extraction on the routed layouts of both
levels, and the slack that the flow sees after global route with the slack
at sign-off. It gives the correlation factors and the length factor that the
set-up now carries, and the derivation of each. The limits are the
specification's (Fraser-RQD specification, section 8.2): each layer's R and C
within 5% of extraction, and the worst 1,000 endpoints after global route
within 30 ps of sign-off on average.


------------------------------------------------------------------------------
1  Runs
------------------------------------------------------------------------------

Every figure below names one of the runs in the following table. P to DP
date from 20 December 2026, and P5 to TS5 from the night of 20 to 21
December (UTC).

======= ======================================================================
Run     Content
======= ======================================================================
P       routed partition ``rqd_engine``: ``6_final.odb``, ``6_final.def``
        (the same as ``rqd_engine_final.def``), written 19:19, and its
        global route ``5_1_grt.odb``, written 19:13
PS      sign-off run of P: extraction at 19:23, timing of the functional
        mode at the slow corner written at 19:35 (setup WNS +72.5 ps)
T       routed top ``fraser_rqd``: ``6_final.odb`` and ``6_final.def`` of
        20:01 with the six partitions as abstracts of 19:20, and its global
        route ``5_1_grt.odb`` of 20:00
TS      sign-off run of T: timing of the functional mode at the slow corner
        written at 20:09 (setup WNS +63.8 ps)
XP      layer RC check on P: OpenRCX extraction at 22:23, fit at 22:24
XT      layer RC check on T: OpenRCX extraction and fit at 22:25
GP      global-route correlation check on P against PS, 22:30 to 22:32
GT      global-route correlation check on T against TS, 22:29 to 22:32
Q       an earlier routed partition: global route ``5_1_grt.odb`` of 18:13
        and final layout of 18:24, not the same placement as P
QS      timing-only sign-off run of Q, written 18:29 (setup WNS +87.2 ps)
GQ      global-route correlation check on Q against QS, 22:34 to 22:35.
        Q's routed database was not kept, so GQ has no length probe
LP      unit-value probes of the estimate on P's ``6_final.odb``, one layer
        at a time, 22:18 to 22:19, and the same on T's at 22:21 (LT)
DP      timing sessions of P's ``6_final.odb`` in the layout tool, with the
        estimate and with the sign-off SPEF of PS, 22:18 and 22:28
P5      routed partition ``rqd_engine``, engine route 5 ECO of the table of
        runs: floorplan to global route of 23:17 to 23:19, detailed route
        repaired by the route ECO and ``6_final.odb`` of 00:11, made with
        the fitted set-up
PS5     whole sign-off run of P5, from 00:40 (setup WNS +41.9 ps at SS,
        hold WNS +10.2 ps at FF)
T5      routed top ``fraser_rqd``, top route 5 of the table of runs:
        floorplan of 00:14 to ``6_final.odb`` of 00:18, with P5's abstract
        and views of 00:12, made with the fitted set-up
TS5     whole sign-off run of T5, from 00:40 (setup WNS +43.9 ps at SS,
        hold WNS +13.1 ps at FF)
XP5     layer RC check on P5 (``make check-rc-correlation``), 01:14
GP5     global-route correlation check on P5 against PS5
        (``make check-grt-correlation``), 01:15
SM      stage margin check on P5 and T5 (``make check-stage-margins``),
        01:16, run before PS5 and TS5 had written their reports
======= ======================================================================

XP and XT extract with the kit's rules (``rcx_patterns.rules``) and the
kit's via resistance, as sign-off does. The SPEF of XP equals the sign-off
extraction of PS line for line, apart from its date.

GP and GT time the global route database in the layout tool, at the slow
corner with the functional constraints and propagated clocks, and take the
sign-off slack of each endpoint from the sign-off run's own listing, output
ports included. Each check also measures the wire length that the estimate
charges on the routed database (section 3.2).

The partition's figures are made again by the own checks
``check-rc-correlation`` and ``check-grt-correlation``. The top's come from
the same scripts, ``scripts/rc_correlation.py`` and ``scripts/stage_slack.py
grt``, given the top's layout, set-up, sign-off run and the partition's
abstract and slow view.


------------------------------------------------------------------------------
2  Layer RC
------------------------------------------------------------------------------

2.1  Fit
========

The layer RC check takes each net's drawn length on every layer and its via
count on every cut layer from the layout, and its total C and summed R from
the extraction. A least-squares fit over all routed nets gives the R and C
per um of each layer, and the R of a via on each cut layer. In P the fit
explains 1.000 of the variance of R and 0.959 of C (87,822 nets, 780.7 mm of
wire). In T it explains 1.000 of R and 0.938 of C (67,008 nets, 1,636.9 mm),
which is below the check's least of 0.95, so the top's capacitance figures
are weaker than the partition's.

The correlation factor of a layer is the fitted value over the kit's. R and
C of M2 to M5 are taken from P, and those of M6 and M7 from T. The R of
M2 to M5 agrees between P and T within 0.2%.

2.2  Partition
==============

The following table gives the set-up's values against OpenRCX in P, before
the fit (the kit's values, XP on the set-up of the committed tree) and
after it (XP on the new set-up). Resistance is in ohm/um and capacitance in
fF/um. Share is the layer's part of the drawn wire.

======= ===== ========= ========= ======== ========= ======== ======= =====
Layer   Share Quantity  OpenRCX   Before   Error     After    Error   Scale
======= ===== ========= ========= ======== ========= ======== ======= =====
M2      15.8% R         29.729    46.231   +55.5%    29.727   -0.0%   0.643
M2            C         0.1311    0.1845   +40.7%    0.1312   +0.1%   0.711
M3      28.6% R         31.292    36.325   +16.1%    31.276   -0.1%   0.861
M3            C         0.1746    0.1540   -11.8%    0.1746   -0.0%   1.134
M4      27.5% R         18.033    20.308   +12.6%    18.034   +0.0%   0.888
M4            C         0.1906    0.1894   -0.6%     0.1906   +0.0%   1.006
M5      28.1% R         18.988    19.301   +1.6%     18.992   +0.0%   0.984
M5            C         0.1686    0.1716   +1.8%     0.1685   -0.0%   0.982
======= ===== ========= ========= ======== ========= ======== ======= =====

The C after the fit is the set-up's per-um value, that is the value in
``set_layer_rc`` times the length factor of section 3.2.

2.3  Top
========

The following table gives M6 and M7 in T, in the same form (XT).

======= ===== ========= ========= ======== ========= ======== ======= =====
Layer   Share Quantity  OpenRCX   Before   Error     After    Error   Scale
======= ===== ========= ========= ======== ========= ======== ======= =====
M6      23.8% R         11.872    11.862   -0.1%     11.874   +0.0%   1.001
M6            C         0.1604    0.1761   +9.8%     0.1603   -0.0%   0.910
M7      8.7%  R         12.506    12.531   +0.2%     12.506   -0.0%   0.998
M7            C         0.1379    0.1470   +6.6%     0.1379   -0.0%   0.938
======= ===== ========= ========= ======== ========= ======== ======= =====

The top's own fit of M2 to M5 capacitance does not agree with the
partition's. After the fit the set-up lies -21.7% (M2), +106.6% (M3),
+31.2% (M4) and +40.7% (M5) from XT on those layers. Most top wires on M3
to M5 run in sparse channels and over the partitions, where they couple to
little, and a few long nets on M7 run densely side by side (about 0.27
fF/um). One value per layer cannot follow both, and the set-up keeps the
partition's values, where most of the design's wire is.

2.4  Vias
=========

The following table gives the resistance of one via in the set-up (the
kit's values, unchanged) against the fit in XP.

========= ========= ========= ===============
Cut layer Set-up    OpenRCX   Share of vias
========= ========= ========= ===============
V1        17.20 ohm 17.62 ohm 32.9%
V2        17.20 ohm 17.74 ohm 42.0%
V3        17.20 ohm 17.70 ohm 16.2%
V4        11.80 ohm 12.24 ohm 8.9%
========= ========= ========= ===============

Until 22:23 the check's extraction set no via resistance, and OpenRCX then
took each via as about 1 ohm. The layer figures are the same either way.

2.5  Partition made with the fitted set-up
==========================================

P5 is the first partition routed with the fitted set-up. The following
table gives the set-up's values against OpenRCX in P5 (XP5), in the form of
section 2.2. The fit explains 0.961 of the variance of C and 1.000 of R
(85,884 nets, 780.5 mm of wire).

======= ===== ========= ========= ======== ========= =====================
Layer   Share Quantity  OpenRCX   Set-up   Error     Verdict
======= ===== ========= ========= ======== ========= =====================
M2      16.4% R         29.740    29.727   -0.0%     within 5%
M2            C         0.1060    0.1312   +23.8%    fails
M3      28.1% R         31.294    31.276   -0.1%     within 5%
M3            C         0.1727    0.1746   +1.1%     within 5%
M4      27.3% R         18.031    18.034   +0.0%     within 5%
M4            C         0.1931    0.1906   -1.3%     within 5%
M5      28.2% R         18.987    18.992   +0.0%     within 5%
M5            C         0.1664    0.1685   +1.3%     within 5%
======= ===== ========= ========= ======== ========= =====================

Every layer but one is within the specification's 5%. The capacitance of M2,
which XP found at 0.1311 fF/um in P, is 0.1060 fF/um in P5, 19% lower on a
later layout of the partition with its own synthesis and placement. One
factor for M2 therefore does not hold from one layout to the next, and the
set-up's M2 capacitance is 23.8% above extraction in P5. The via resistances
are those of section 2.4 within 0.1 ohm.


------------------------------------------------------------------------------
3  Global route against sign-off
------------------------------------------------------------------------------

3.1  Result
===========

The following table gives the slack of the 1,000 worst setup endpoints
after global route against their slack at sign-off, for the set-up before
the fit, with the correlation factors alone, and with the factors and the
length factor. The difference is sign-off slack less global-route slack.

===== ===================== ========= ========= ======= ========= =================== ========
Level Set-up                Global    Sign-off  Mean    Mean      Range               Not at
                            route WNS WNS       diff.   magnitude                     sign-off
===== ===================== ========= ========= ======= ========= =================== ========
P     kit values            +33.9 ps  +72.5 ps  +41.2   41.2 ps   +5.0 to +284.5      0
P     factors               +34.3 ps  +72.5 ps  +30.9   30.9 ps   +4.5 to +225.8      0
P     factors, length 1.172 +40.0 ps  +72.5 ps  +11.0   12.5 ps   -27.6 to +121.7     0
Q     kit values            -26.8 ps  +87.2 ps  +43.6   43.6 ps   -4.2 to +179.7      0
Q     factors, length 1.172 +43.6 ps  +87.2 ps  +1.6    12.8 ps   -30.9 to +90.9      0
T     kit values            +10.6 ps  +63.8 ps  +100.0  100.4 ps  -28.9 to +286.0     2
T     factors               +35.9 ps  +63.8 ps  +28.1   30.5 ps   -32.8 to +212.1     2
T     factors, length 1.139 +46.1 ps  +63.8 ps  +1.7    13.1 ps   -88.3 to +125.1     2
===== ===================== ========= ========= ======= ========= =================== ========

The P rows come from GP, the Q rows from GQ and the T rows from GT. With the
new set-up both levels are inside the 30 ps. Q was not used in any fit, so
its rows test the set-up on a second layout of the partition. Before, global
route was pessimistic on every one of the partition's 1,000 endpoints. The
figure of 41.1 ps that the check gave before left out four output ports,
which it now reads.

On P5, routed with the fitted set-up, GP5 gives a global route WNS of
-18.6 ps against +41.9 ps at sign-off (PS5). Over the 1,000 worst endpoints
the difference is +18.2 ps on average and 27.3 ps in magnitude, from -32.4
to +105.8 ps, with every endpoint timed at sign-off. That is inside the
specification's 30 ps, but with less room than on P and Q. The estimate of
P5's routed database charges capacitance over 902.4 mm and resistance over
784.9 mm of wire, 1.156 and 1.006 times the 780.5 mm drawn, against the
length factor of 1.172 that the set-up divides by. That factor leans
slightly optimistic on P5, and the M2 capacitance of section 2.5 leans
pessimistic. Which of the two moved the mean from +11.0 ps on P to +18.2 ps
on P5 has not been split.

3.2  Source of the pessimism left after the fit
===============================================

With the factors alone the partition stayed 30.9 ps pessimistic. Three parts
of the estimate were measured against the drawn wire of P: layer
assignment, via resistance and wire length. The estimate was probed on the
global routes of P's ``6_final.odb`` with unit layer values (1 fF/um with no
resistance, then 1 kohm/um with no capacitance, free vias), so that each
net's total in the written SPEF is the length that the estimate charges.
The following table gives the result per layer in mm (LP, whose totals GP
repeats).

======= ================== ================== ===========
Layer   Charged with R     Charged with C     Drawn
======= ================== ================== ===========
M2      133.8              160.1              123.8
M3      258.8              298.9              222.9
M4      207.1              237.8              214.9
M5      193.3              218.4              219.6
Total   793.1              915.3              780.7
======= ================== ================== ===========

Layer assignment shifts wire from M5 to M2 and M3 against the drawn wire.
With the fitted values this raises the estimate's mean R per um by 2.6% and
lowers its mean C per um by 0.3%. The vias below more than offset the R, so
layer assignment is left as it is.

The estimate places 849,959 vias, 7.5% fewer than the 918,467 drawn, at the
kit's via resistance, which is 2 to 4% under OpenRCX (section 2.4). Via
resistance is therefore slightly optimistic, not pessimistic, and is left as
it is.

The length charged with resistance is 1.6% over the drawn wire, so detours
add little. The length charged with capacitance is 17.2% over it. On the
nets looked at one by one, the capacitance follows the net's global-route
length, which counts whole routing cells, while the resistance follows a
shorter path between the pins. With the fitted per-um values the estimate
gave 155.3 pF of net capacitance in P, against 138.3 pF extracted (12.3%
over), and 31% over on the clock nets (LP).

The set-up corrects this by dividing each layer's capacitance in
``set_layer_rc`` by the level's length factor, charged length over drawn
length: 1.172 in P (915.3 over 780.7 mm) and 1.139 in T (1,864.7 over
1,636.9 mm). The per-layer ratio of the two charged lengths ranged from 1.13
to 1.20 in P but from 0.87 to 1.20 in T, so one factor per level is used.
Resistance is not corrected. ``set_wire_rc``, which the placement estimates
use, keeps the correlated values without the length factor, since the
factor was measured on global routes only.

3.3  What remains
=================

The remaining +11.0 ps in P was split with timing sessions of P's final
netlist (DP). The netlist changes after global route account for +0.4 ps (the
same estimate on ``5_1_grt.odb`` and on ``6_final.odb``). The estimate
against the sign-off SPEF, both timed in the layout tool, accounts for
+1.7 ps on average and 6.6 ps in magnitude. The rest, +9.8 ps, lies between
the layout tool's timing of the sign-off SPEF and the sign-off timing
itself. Its median is +1.1 ps, and it reaches +57 ps on registers of the row
reducer's weight array (``u_row_reducer.weight[*]``), so it is a difference
between the two timers on a few register groups, not a wire estimate.


------------------------------------------------------------------------------
4  Stage margins
------------------------------------------------------------------------------

Each stage repairs timing to its own margin, which covers the slack that the
later steps take away before sign-off (Fraser-RQD specification, section
8.3). The loss of a stage is its worst slack less the sign-off slack of the
same layout, for setup at the slow corner and for hold at the fast corner,
both in the functional mode. A positive loss means that sign-off found less
slack than the stage, and a stage keeps its margin while its loss is no
larger than the margin. A negative loss is a stage that saw less slack than
sign-off did. Hold is not repaired before the clock tree is built, so the
floorplan and placement stages are not judged for hold.

The clock tree, global route and detailed route stages are taken from the
flow's own stage record of each layout (``stage_slack.txt``), as the flow
saw them: the placement estimate after the tree, the global routes, and the
layout tool's own extraction after detailed routing. The floorplan and
placement stages are timed again by SM from their databases, the floorplan
on a trial timing-driven placement between the placed macros. The losses are
taken against the sign-off slack of PS5 and TS5, from their timing checks.

SM ran before PS5 and TS5 had written their reports, so it timed the two
sign-off layouts again itself, and by its rule it then fails. Its own
sign-off figures are +41.3 ps and +9.9 ps for P5 and -29.2 ps and +13.1 ps
for T5.

4.1  Partition
==============

The following table gives the stages of P5 against PS5, in ps.

========== ========= ======= ======== ========= ======= ==========
Stage      Setup WNS Loss    Margin   Hold WNS  Loss    Margin
========== ========= ======= ======== ========= ======= ==========
floorplan  -275.4    -317.3  60       -10.1     -20.3   not judged
place      +78.2     +36.3   50       +1.2      -9.0    not judged
cts        +63.2     +21.3   35       +15.0     +4.8    15
grt        +7.7      -34.2   20       +13.2     +3.0    10
route      +30.7     -11.2   10       +13.6     +3.4    5
sign-off   +41.9                      +10.2
========== ========= ======= ======== ========= ======= ==========

Every stage of the partition keeps its margin, also against SM's own
sign-off timing, which lies 0.6 ps (setup) and 0.3 ps (hold) below PS5. The
placement stage loses 36.3 ps of its 50 ps and the clock tree stage 21.3 ps
of its 35 ps. The trial placement of the floorplan stage, ahead of any
timing repair, reads 317.3 ps below sign-off. Global route and detailed
route were pessimistic, by 34.2 ps and 11.2 ps. The global route figure is
the worst endpoint as the flow saw it, while GP5 timed the same database
again at -18.6 ps (section 3.1).

4.2  Top
========

The following table gives the stages of T5 against TS5, in ps, with the loss
against SM's own sign-off timing of T5 in a column of its own.

========== ========= ======= ========= ======== ========= ======= ==========
Stage      Setup WNS Loss    Loss, SM  Margin   Hold WNS  Loss    Margin
========== ========= ======= ========= ======== ========= ======= ==========
floorplan  -16.3     -60.2   +12.9     60       -6.9      -20.0   not judged
place      +13.4     -30.5   +42.6     50       +8.6      -4.5    not judged
cts        -64.6     -108.5  -35.4     35       +15.0     +1.9    15
grt        -0.1      -44.0   +29.1     20       +12.7     -0.4    10
route      -6.7      -50.6   +22.5     10       +14.0     +0.9    5
sign-off   +43.9             -29.2              +13.1
========== ========= ======= ========= ======== ========= ======= ==========

Against TS5 every stage of the top keeps its margin. From the clock tree on,
the worst path of every stage is the one from ``ahb_hresetn`` to
``ahb_irq``, which passes no register and has 265 ps inside the block
between the two AHB-Lite port budgets. The flow read it at -64.6 ps after
the tree, -0.1 ps after global route and -6.7 ps after detailed route, and
TS5 at +49.9 ps. The worst path of TS5 is the input ``sym_in_first`` into
the ingress's clock gate, at +43.9 ps.

SM's own timing of T5 reads the same port path at -29.2 ps. It times the
clock arrival from which each of the two budgets counts with the late derate
at the input (707.8 ps) and the early derate at the output (628.7 ps), while
sign-off counts both from one arrival, and the 79.1 ps between them is the
whole difference. Against that figure the global route and detailed route
stages of the top exceed their margins, by 9.1 ps and 12.5 ps. The
repository's flat timing of the whole block reads the path at -29.2 ps in
the same way.


------------------------------------------------------------------------------
5  Not measured
------------------------------------------------------------------------------

The following were not measured.

* Hold, the fast and typical corners, and the shift mode in sections 2 and
  3. Every figure there is setup at the slow corner in the functional mode.
  Section 4 adds hold at the fast corner.
* The layer RC and the global-route correlation of T5. The own checks run on
  the partition only, and the top's factors of M6 and M7 rest on T alone,
  which was made with the kit's values.
* The top's M2 to M5 capacitance, whose fit is too loose to set factors from
  (section 2.3), and a fit of capacitance by routing density, which the M2
  figure of P5 (section 2.5) calls for.
* The difference between the two timers in section 3.3.
* Placement estimates, which use ``set_wire_rc``, against sign-off, beyond
  the worst slack of the placement and clock tree stages in section 4.
