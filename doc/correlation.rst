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

Every figure below names one of the runs in the following table. All date
from 20 December 2026 (UTC).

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

The P rows come from GP, the Q rows from GQ and the T rows from GT. With
the new set-up both levels are inside the 30 ps. Q was not used in any fit,
so its rows test the set-up on a second layout of the partition. Before, global route was pessimistic on every
one of the partition's 1,000 endpoints. The figure of 41.1 ps that the
check gave before left out four output ports, which it now reads.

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


------------------------------------------------------------------------------
5  Not measured
------------------------------------------------------------------------------

The following were not measured.

* Hold, the fast and typical corners, and the shift mode. Every figure is
  setup at the slow corner in the functional mode.
* A layout made with the new set-up. The factors were fitted on P and T and
  tested on Q, all three made with the kit's values. A layout repaired with
  the new values will see less wire delay, so its slack at global route and
  at sign-off will move, and its correlation must be measured again. The top
  has no second layout to test on.
* The top's M2 to M5 capacitance, whose fit is too loose to set factors from
  (section 2.3), and a fit of capacitance by routing density.
* The difference between the two timers in section 3.3.
* Placement and clock-tree estimates, which use ``set_wire_rc``, against
  sign-off.
