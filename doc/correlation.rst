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
date from 20 December 2026, and P5 to XT6 from the night of 20 to 21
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
SP      segment split of P and P5 (section 2.1) and the per-net fits of C
        split by layer, 03:35 to 03:43
XT5     layer RC check on T5 by the segment split
        (``make check-rc-correlation-top``), with T5's own set-up, 03:54
XP5s    layer RC check on P5 by the segment split, with P5's own set-up at
        03:57 and with the new factors of M2 to M5 at 03:54
P6      routed partition ``rqd_engine``: ``rqd_engine_final.def`` of 03:50
        and views of 03:51, made with the set-up of commit 8ca9b3d
T6      routed top ``fraser_rqd``: ``fraser_rqd_final.def`` of 04:27, with
        P6's abstract and views, made with the set-up of commit 44656b1
        and the grid of commit ce1ff8f
XP6     layer RC check on P6 (``make check-rc-correlation``), extraction at
        04:31
XT6     layer RC check on T6 (``make check-rc-correlation-top``), extraction
        at 04:33
======= ======================================================================

XP and XT extract with the kit's rules (``rcx_patterns.rules``) and the
kit's via resistance, as sign-off does. The SPEF of XP equals the sign-off
extraction of PS line for line, apart from its date. From SP on, the
extraction is the same but unmerged and with node coordinates (section 2.1).

GP and GT time the global route database in the layout tool, at the slow
corner with the functional constraints and propagated clocks, and take the
sign-off slack of each endpoint from the sign-off run's own listing, output
ports included. Each check also measures the wire length that the estimate
charges on the routed database (section 3.2).

The layer RC figures are made again by the own checks
``check-rc-correlation`` (partition) and ``check-rc-correlation-top`` (top),
and the partition's global-route figures by ``check-grt-correlation``. The
top's global-route figures come from the same script, ``scripts/stage_slack.py
grt``, given the top's layout, set-up, sign-off run and the partition's
abstract and slow view.


------------------------------------------------------------------------------
2  Layer RC
------------------------------------------------------------------------------

2.1  Method
===========

The layer RC check extracts the routed layout with OpenRCX, with the kit's
rules and via resistance, without merging resistors and with node
coordinates, so that each resistor of the SPEF is one wire segment or one
via. Resistance is fitted per net. Each net's summed R is a plain sum of its
wires and vias, and a least-squares fit over every routed net on its drawn
length per layer and its via count per cut layer gives the R per um of each
layer and the R of one via. The fit explains 1.000 of the variance of R at
both levels.

Capacitance is OpenRCX's own, laid back onto the wire segments it was
computed for. A segment's layer follows from its direction and its R per um.
OpenRCX puts half of a segment's ground C on each of its two nodes and its
coupling C on one of them, so each net's node C is split back onto its
segments from the leaves of the net inward. Vias carry no C, and a node
touches wires of one layer only, so a layer's total does not depend on how
its segments share C. The C laid on a layer over the layer's drawn length in
the DEF is the figure judged. The set-up's figure is its ``set_layer_rc``
value times the level's length factor (section 3.2).

The check fails when a judged layer's R or C is more than 5% from
extraction, and also when the split does not hold together: when the C laid
on segments differs from the nets' total C in the SPEF by more than 0.1%,
summed net by net, when the segments on a judged layer differ from the
layer's drawn length by more than 2%, or when the R fit explains less than
0.95. A net that ends on a block's pin (an SRAM, or at the top a partition)
is extracted as far as the pin. The following table gives these figures of
the split in XP6 and XT6.

=============================================== ================ ================
Figure                                          XP6              XT6
=============================================== ================ ================
Routed nets                                     85,566           57,210
Drawn wire                                      773.8 mm         1,609.1 mm
Nets' total C in the SPEF                       137,735.9 fF     288,764.1 fF
C not laid on segments, net by net              0.2 fF (0.000%)  0.4 fF (0.000%)
Nets that end on pins of blocks                 3,549            3,955
C of those nets, all laid on segments           31,084.8 fF      24,949.6 fF
Segment length against the DEF, per layer       -0.55 to +0.54%  -0.07 to +0.05%
Segments off their layer's R by more than 5%    0.08 to 2.34%    0.04 to 1.80%
=============================================== ================ ================

2.2  Partition
==============

The check took C, like R, from a per-net fit until commit e6df3af, and that
fit did not hold from one layout to the next (section 2.5). The following
table gives each layer's capacitance in fF/um on two layouts of the
partition, P and P5, by the per-net fit (XP, XP5) and by the segment split
(SP), with the change from P to P5.

======= ======== ======== ======== ======== ======== ========
Layer   Fit P    Fit P5   Change   Split P  Split P5 Change
======= ======== ======== ======== ======== ======== ========
M2      0.1311   0.1060   -19.2%   0.1749   0.1747   -0.13%
M3      0.1746   0.1727   -1.1%    0.1584   0.1578   -0.38%
M4      0.1906   0.1931   +1.4%    0.1937   0.1939   +0.09%
M5      0.1686   0.1664   -1.3%    0.1813   0.1820   +0.33%
======= ======== ======== ======== ======== ======== ========

Judged by the split, the set-up fitted on P lay -24.9% (M2), +10.7% (M3),
-1.7% (M4) and -7.4% (M5) from extraction in P5 (XP5s), so three of the four
layers failed. The C factors of M2 to M5 were set again from the split of
P5 (commit 8ca9b3d), to 0.947, 1.025, 1.024 and 1.060 (before 0.711, 1.134,
1.006 and 0.982). The split of P asks for 0.948, 1.029, 1.023 and 1.057. The
R factors (0.643, 0.861, 0.888 and 0.984) still come from P.

P6 is the partition routed with the new factors. The following table gives
the set-up against OpenRCX in P6 (XP6). Resistance is in ohm/um and
capacitance in fF/um, and share is the layer's part of the drawn wire. The
standard error of each OpenRCX figure is at most 0.0008 ohm/um and 0.0007
fF/um.

======= ===== ========= ========= ========= ======= =======
Layer   Share Quantity  OpenRCX   Set-up    Error   Verdict
======= ===== ========= ========= ========= ======= =======
M2      16.2% R         29.7378   29.7266   -0.0%   PASS
M2            C         0.1757    0.1748    -0.5%   PASS
M3      28.8% R         31.2955   31.2759   -0.1%   PASS
M3            C         0.1589    0.1578    -0.7%   PASS
M4      27.1% R         18.0334   18.0338   +0.0%   PASS
M4            C         0.1930    0.1940    +0.5%   PASS
M5      27.9% R         18.9868   18.9917   +0.0%   PASS
M5            C         0.1845    0.1819    -1.4%   PASS
======= ===== ========= ========= ========= ======= =======

Every layer of the partition is within the specification's 5%, and the check
passes. On this third layout the split moved from P5 by +0.6% (M2), +0.7%
(M3), -0.5% (M4) and +1.4% (M5).

2.3  Top
========

The check judges M6 and M7 at the top (``make check-rc-correlation-top``).
The following table gives both layers before the new factors, in T5 with the
factors fitted per net on T (XT5), and after them, in T6 (XT6).

======= ========= ======== ======== ======== ======= ======== ======== ======= =======
Layer   Quantity  Share    OpenRCX  Set-up   Error   Share    OpenRCX  Set-up  Error
                  T5       T5       before   T5      T6       T6       after   T6
======= ========= ======== ======== ======== ======= ======== ======== ======= =======
M6      R         28.4%    11.8752  11.8738  -0.0%   24.5%    11.8743  11.8738 -0.0%
M6      C                  0.2119   0.1603   -24.3%           0.2127   0.2119  -0.4%
M7      R         9.1%     12.5067  12.5060  -0.0%   8.5%     12.5062  12.5060 -0.0%
M7      C                  0.1465   0.1379   -5.9%            0.1537   0.1464  -4.7%
======= ========= ======== ======== ======== ======= ======== ======== ======= =======

The C factors of M6 and M7 were set from the split of T5 (commit 44656b1),
to 1.203 and 0.996 (before 0.910 and 0.938). The R factors (1.001 and 0.998)
still come from T. In T6 both layers pass. M6's split moved by +0.4% from T5
to T6, but M7's by +4.9%, far more than any layer of the partition, and M7
stands 0.3 points inside the limit. The cause of that rise has not been
split.

The partitions are abstracts in the top's extraction and carry no metal, so
a top wire over a partition is extracted with nothing below it, where the
partition's own wires and grid would add capacitance. In T5, 14.4% of the M6
wire and 70% of the M7 wire run over the partitions. Both figures of the
table are therefore those of wires over empty partitions.

The top's M2 to M5 take the partition's factors with the top's length
factor and are not judged at the top. They carry 66.9% of the top's drawn
wire in T6 (18.3%, 8.2%, 33.1% and 7.3% in turn). By the per-net fit of T
the set-up lay -21.7% (M2) to +106.6% (M3) from extraction on those layers,
and no split of them at the top has been judged.

2.4  Vias
=========

The following table gives the resistance of one via in the set-up (the
kit's values, unchanged) against the per-net fit in XP6 and XT6, with each
cut layer's share of the vias.

========= ========= ========= ========= ========= =========
Cut layer Set-up    XP6       Share     XT6       Share
========= ========= ========= ========= ========= =========
V1        17.20 ohm 17.62 ohm 32.7%     17.62 ohm 22.4%
V2        17.20 ohm 17.74 ohm 42.7%     17.76 ohm 34.7%
V3        17.20 ohm 17.69 ohm 15.8%     17.69 ohm 16.4%
V4        11.80 ohm 12.25 ohm 8.7%      12.25 ohm 14.2%
V5        11.80 ohm                     12.21 ohm 6.9%
V6        8.20 ohm                      8.60 ohm  5.5%
========= ========= ========= ========= ========= =========

The kit's via resistance lies 2.4 to 3.8% under OpenRCX in the partition and
up to 4.9% (V6) at the top. Vias are listed but not judged. Until 22:23 on
20 December the check's extraction set no via resistance, and OpenRCX then
took each via as about 1 ohm. The layer figures were the same either way.

2.5  Earlier per-net fit of capacitance
=======================================

From commit ee36fe2 to commit e6df3af the check fitted each net's total C,
like its R, on its drawn length per layer and its via count, and the
set-up's C factors made the set-up equal to that fit: 0.711, 1.134, 1.006
and 0.982 for M2 to M5 from P, and 0.910 and 0.938 for M6 and M7 from T. The
fit explained 0.959 of the variance of C in P (87,822 nets, 780.7 mm of
wire) and 0.938 in T (67,008 nets, 1,636.9 mm), the latter below the
check's least of 0.95. On P5, the first partition routed with those
factors, the fit put M2 at 0.1060 fF/um, 19% under P, and the set-up 23.8%
above it, so M2 failed while the other layers passed.

C per um differs from net to net with the neighbours, and a net's C lies on
all of its layers, so a fitted coefficient also takes up the C of other
layers that comes with the layer from net to net. SP split each coefficient
of the fit by the layer on which its C lies. The M2 coefficient of P,
0.1311 fF/um, is M2's own 0.1605 with -0.0115 from M3, +0.0076 from M4 and
-0.0254 from M5. That of P5, 0.1060 fF/um, is M2's own 0.1553 with -0.0185,
+0.0040 and -0.0348. Of the fall of 0.0251 fF/um, 0.0052 is M2's own
and 0.0164 comes from M3 and M5.

Fourteen other forms of the per-net fit were tried on P and P5: a C per via
of each cut layer, terms for pins and for the segments per layer, the drawn
length with wire ends, only the nets of 20 um and more, a ridge term, and
weighting each net by the inverse square of its C. In every unweighted form
M2 still moved by 12.3 to 22.2% from P to P5. The weighted forms held M2
within 0.4%, but with P's values they put the nets' summed C in P5 8.0 to
10.9% low. The split's own per-um values explain 0.956 of the variance of
the nets' C in both layouts, against 0.959 and 0.961 for the fit, while the
set-up fitted per net summed to 3.82% (P) and 4.02% (P5) under the nets'
total C. At the top, the set-up fitted per net on T lay 24.3% (M6) and 5.9%
(M7) under the split of T5 (section 2.3).


------------------------------------------------------------------------------
3  Global route against sign-off
------------------------------------------------------------------------------

3.1  Result
===========

The figures of this section were made with the factors of the per-net fit
(section 2.5). The correlation is measured again on P6 and T6, and its
figures follow in the closure record (Closure of the first full pass, class
by class).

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
slightly optimistic on P5. The M2 capacitance of the per-net fit seemed to
lean pessimistic on P5, but by the segment split the set-up of that time
summed to 4.02% under the nets' total C (section 2.5), which is optimistic
too. What moved the mean from +11.0 ps on P to +18.2 ps on P5 has not been
split.

On P6, routed with the factors of the segment split (commit 8ca9b3d), the
check (make check-grt-correlation, run at 05:00 on P6 and its whole
sign-off run of 03:53) gives a global route WNS of +41.4 ps against
+104.3 ps at sign-off. Over the 1,000 worst endpoints the difference is
+48.2 ps on average and 48.8 ps in magnitude, from -42.3 to +131.8 ps, with
every endpoint timed at sign-off: outside the specification's 30 ps, and
pessimistic. The estimate charges capacitance over 907.8 mm and resistance
over 785.0 mm of wire, 1.173 and 1.014 times the 773.8 mm drawn. The
estimate's own charged lengths were probed per layer as in section 3.2
(with C: M2 158.7, M3 301.1, M4 233.7, M5 214.2 mm; with R: 133.4, 258.7,
204.2, 188.6 mm). With the set-up's per-um values they give 136.2 pF of
wire capacitance against 137.7 pF extracted (1.2% under) and 4% more
resistance than the drawn wire, so the set-up's wire values now match
extraction in total, and the pessimism lies elsewhere; the earlier factors,
4% low in total capacitance and 25% low on M2, had offset part of it. A
layer RC with one length factor per layer for C and for R (each layer's
charged length over its drawn length), timed on the same global routes,
gave 69.8 ps in magnitude (WNS +19.2 ps), so it was not adopted. Sign-off
finds 62.4 ps more setup slack on P6 than on P5, since placement, the tree
and global route repaired against the higher estimate. The cause of the
remaining difference was split as in section 3.3, with sessions of the
layout tool at 05:20 on P6's databases: the final netlist timed on the
sign-off SPEF gives +103.9 ps (sign-off +104.3 ps), and the same netlist
timed on the global-route estimate +38.1 ps, as does the netlist of global
route. So neither the netlist changes after global route nor the two timers
account for it: it is the estimate's wire parasitics, net by net, on the
same netlist. Since its capacitance matches extraction in total, the
estimate must charge too much on the nets of the critical paths and too
little elsewhere. Over all nets, bins of extracted capacitance show the
estimate 6.9% over on nets under 0.5 fF and 4.7% under on nets over 16 fF,
too little to explain it. On the worst path of the estimate (``dout_ready``
to ``u_symbol_unit.u_emit.dout_data[126]``, +38.1 ps against +122.0 ps on
the sign-off SPEF) one net makes most of the difference: the output of
``_117404_`` (OA332x2, fanout 1) carries 30.1 fF in the estimate against
19.2 fF extracted, so its slew is 144 ps instead of 104 ps, and the inverter
behind it takes 96.4 ps instead of 52.4 ps; the clock adds 8.7 ps (the
reference register's latency rises more than the capture register's). The
partition's global route ends with 7,720 tracks over capacity and 427 gcell
edges short of tracks, so such nets likely take detours in the global
route that detailed routing does not. Neither a lower global-route
congestion nor a correction by net length has been measured or built.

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

The stage margins were measured again on P6 and T6 by the own checks of
06:02 to 07:29 on 21 December, against PS6 (+104.3 ps setup, +12.8 ps hold)
and TS7 (+30.2 ps, +13.5 ps); section 4.3 gives the figures. Sections 4.1
and 4.2 keep those of P5 and T5.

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

4.3  Rebuilt layouts
====================

The following table gives the stages of P6 against PS6 and of T6 against
TS7, in ps (loss, then margin). P6's placement databases had been
overwritten at 04:10 while its sign-off run went on; its floorplan and
placement stages were timed on databases rebuilt at 07:32 from the same
netlist, floorplan script and set-up (record of the second pass, section 7).

========== ============== ============== ============== ==============
Stage      P6 setup       P6 hold        T6 setup       T6 hold
========== ============== ============== ============== ==============
floorplan  -405.7, 60     not judged     -99.3, 60      not judged
place      -20.3, 50      not judged     -18.1, 50      not judged
cts        -28.5, 35      +2.2, 15       -124.3, 35     +1.4, 15
grt        -51.1, 20      +0.9, 10       -32.3, 20      -2.4, 10
route      -6.3, 10       +0.4, 5        -25.1, 10      +0.5, 5
========== ============== ============== ============== ==============

Every stage of both levels keeps its margin. Every setup loss is negative:
each stage saw less slack than sign-off, the global route stage of P6 by
51.1 ps (section 3.1). The flat timing of the own checks now runs in
OpenSTA and reads the port path from ``ahb_hresetn`` to ``ahb_irq`` as
sign-off does (+82.4 ps on T6).


------------------------------------------------------------------------------
5  Not measured
------------------------------------------------------------------------------

The following were not measured.

* Hold, the fast and typical corners, and the shift mode in sections 2 and
  3. Every figure there is setup at the slow corner in the functional mode.
  Section 4 adds hold at the fast corner.
* The global-route correlation of T5. The own check runs on the partition
  only.
* The top's M2 to M5, which take the partition's factors and are not
  correlated at the top (section 2.3).
* The top's wires over the partitions with the partitions' own metal below
  them. The extraction sees the partitions as abstracts without metal
  (section 2.3).
* The cause of the 4.9% rise of M7's capacitance from T5 to T6.
* The difference between the two timers in section 3.3.
* Placement estimates, which use ``set_wire_rc``, against sign-off, beyond
  the worst slack of the placement and clock tree stages in section 4.
