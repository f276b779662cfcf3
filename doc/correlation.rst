==============================================================================
Fraser-RQD correlation record
==============================================================================

The layout flow estimates wire resistance and capacitance from the
technology set-up's layer values until the layout is extracted. This record
holds those values against OpenRCX extraction on the routed layouts of the
clean-checkout build at both levels, the slack that the flow sees after global
route against the slack at sign-off, and each stage's slack loss to sign-off
against its margin. A later block on this flow starts from it (Fraser-RQD
specification, section 8.4). The limits are the specification's. Each
judged layer's R and C must lie within 5% of extraction, and the worst
1,000 endpoints after global route within 30 ps of sign-off on average
(Fraser-RQD specification, section 8.2). Each stage's loss to sign-off must
be no larger than its margin (Fraser-RQD specification, section 8.3).


------------------------------------------------------------------------------
1  Clean-checkout build
------------------------------------------------------------------------------

1.1  Runs
=========

The clean-checkout build is a clean checkout of commit 14a2d36, whose layout
scripts equal those of commit 2440d49, started at 10:11 on 21 December 2026
with ``make signoff``. Every figure in sections 1 to 4 names one of the runs
in the following table. All times are UTC on 21 December 2026, and every
check ran the scripts of the same checkout.

======= ======================================================================
Run     Content
======= ======================================================================
RP      routed partition ``rqd_engine``, commit 14a2d36 (layout scripts as of
        2440d49): global route ``5_1_grt.odb`` of 10:14, ``6_final.odb``,
        ``6_final.def`` and ``rqd_engine_final.def`` of 10:16, and the
        flow's stage record ``stage_slack.txt``
RPS     whole sign-off run of RP, commit 14a2d36 (layout scripts as of
        2440d49), 10:23 to 11:09, extraction written at 10:24. SIGNOFF PASS
        with 28 checks passed and 6 not applicable, setup WNS +48.2 ps at SS
        and hold WNS +12.1 ps at FF
RT      routed top ``fraser_rqd`` with RP's abstract and views of 10:16,
        commit 14a2d36 (layout scripts as of 2440d49): global route
        ``5_1_grt.odb`` of 10:19, ``6_final.odb``, ``6_final.def`` and
        ``fraser_rqd_final.def`` of 10:21, and the flow's stage record
RTS     whole sign-off run of RT, commit 14a2d36 (layout scripts as of
        2440d49), 11:10 to 13:43. SIGNOFF OPEN with 28 checks passed, 5
        not applicable and the engine and ingress throughput goals open,
        setup WNS +30.4 ps at SS and hold WNS +13.6 ps at FF
XRP     layer RC check on RP (``scripts/rc_correlation.py`` with the
        arguments of ``check-rc-correlation``): OpenRCX extraction at 11:12,
        judged at 11:13, and judged again from the same extraction at 11:15
GRP     global-route check on RP against RPS (``check-grt-correlation``),
        10:39, run again at 11:16 with the same figures
SMP     stage-margin check on RP against RPS (the partition's half of
        ``check-stage-margins``), 11:18 to 11:19
XRT     layer RC check on RT (``scripts/rc_correlation.py`` with the
        arguments of ``check-rc-correlation-top``): OpenRCX extraction
        13:03 to 13:05, judged at 13:06
SMT     stage-margin check on RT against RTS (the top's half of
        ``check-stage-margins``), 13:47 to 13:48
GRT     global-route check on RT against RTS, by ``scripts/stage_slack.py
        grt`` with the top's layout, set-up and sign-off run and RP's slow
        and fast views, 13:47. It is not one of the project's own checks,
        which judge global route on the partition only
======= ======================================================================

XRP and XRT extract with the kit's rules (``rcx_patterns.rules``) and the
kit's via resistance, as sign-off does, but unmerged and with node
coordinates (section 5.1). GRP and GRT time the global route database in the
layout tool at the slow corner, with the functional constraints and
propagated clocks, and take the sign-off slack of each endpoint, output
ports included, from the sign-off run's own listing. Each also measures the
wire length that the estimate charges on the routed database (section 5.3).

1.2  Results
============

The following table gives each correlation target of the specification
against the clean-checkout build.

======================== ============= ======================= =======================
Target                   Limit         Partition               Top
======================== ============= ======================= =======================
Layer R and C against    within 5% per M2 to M5 within 1.3%,   M6 and M7 within 4.8%,
OpenRCX                  judged layer  PASS (XRP)              PASS (XRT)
Worst 1,000 endpoints    30 ps         34.6 ps, pessimistic,   29.5 ps, pessimistic,
after global route, mean               FAIL (GRP)              PASS (GRT)
magnitude
Stage loss to sign-off   each stage's  every stage within it,  every stage within it,
                         margin        PASS (SMP)              PASS (SMT)
======================== ============= ======================= =======================

The partition's global-route figure misses the specification's 30 ps and
stands in the list of pending items with its figure. Section 3.2 gives what
is left of the estimate's pessimism and why it was not corrected. The top
passes that limit by 0.5 ps, and its M7 capacitance passes by 0.2 points
(section 2.2).


------------------------------------------------------------------------------
2  Layer RC
------------------------------------------------------------------------------

2.1  Partition
==============

The following table gives each layer of RP against OpenRCX (XRP), with the
kit's own values before the correlation factors and the set-up's values
after them. Resistance is in ohm/um and capacitance in fF/um, and share is
the layer's part of the drawn wire. The set-up's capacitance is its
``set_layer_rc`` value times the length factor 1.172 (section 5.3), and the
kit's is its value as listed.

======= ===== ======== ================= ================ ================ =======
Layer   Share Quantity OpenRCX           Kit, error       Set-up, error    Verdict
======= ===== ======== ================= ================ ================ =======
M2      16.4% R        29.7354 +- 0.0008 46.2311 +55.5%   29.7266 -0.0%    PASS
M2            C        0.1743 +- 0.0003  0.1845  +5.9%    0.1748  +0.3%    PASS
M3      27.9% R        31.2977 +- 0.0006 36.3251 +16.1%   31.2759 -0.1%    PASS
M3            C        0.1583 +- 0.0002  0.1540  -2.7%    0.1578  -0.3%    PASS
M4      27.7% R        18.0335 +- 0.0004 20.3083 +12.6%   18.0338 +0.0%    PASS
M4            C        0.1915 +- 0.0003  0.1894  -1.1%    0.1940  +1.3%    PASS
M5      28.0% R        18.9863 +- 0.0003 19.3005 +1.7%    18.9917 +0.0%    PASS
M5            C        0.1841 +- 0.0006  0.1716  -6.8%    0.1819  -1.2%    PASS
======= ===== ======== ================= ================ ================ =======

With the kit's values five of the eight figures would lie outside the
specification's 5% (R of M2, M3 and M4, and C of M2 and M5). With the
factors every layer lies within 1.3%, and the check passes. The factors that
RP alone asks for are 0.643, 0.862, 0.888 and 0.984 for R and 0.944, 1.028,
1.011 and 1.073 for C, all within 1.3% of the set-up's factors
(section 5.2).

The check's printout on RP reads as follows (XRP).

::

    rc_correlation: 86876 nets, 763211 um of wire; the per-net fit explains 1.000 of R
    rc_correlation: M4  C set-up   0.1940 fF/um  OpenRCX   0.1915 +- 0.0003    +1.3%  PASS  ...
    rc_correlation: M5  C set-up   0.1819 fF/um  OpenRCX   0.1841 +- 0.0006    -1.2%  PASS  ...
    rc_correlation: PASS, limit 5% per layer  ...

2.2  Top
========

The following table gives M6 and M7 of RT against OpenRCX (XRT), in the
same form. The set-up's capacitance is its value times the top's length
factor 1.139.

======= ===== ======== ================= ================ ================ =======
Layer   Share Quantity OpenRCX           Kit, error       Set-up, error    Verdict
======= ===== ======== ================= ================ ================ =======
M6      24.9% R        11.8744 +- 0.0002 11.8619 -0.1%    11.8738 -0.0%    PASS
M6            C        0.2119 +- 0.0005  0.1761  -16.9%   0.2119  +0.0%    PASS
M7      8.6%  R        12.5069 +- 0.0001 12.5311 +0.2%    12.5060 -0.0%    PASS
M7            C        0.1538 +- 0.0009  0.1470  -4.4%    0.1464  -4.8%    PASS
======= ===== ======== ================= ================ ================ =======

Both layers pass. M6 lies on its factors exactly, but M7's capacitance
stands only 0.2 points inside the specification's 5%, and RT alone asks for
a C factor of 1.046 on M7 against the 0.996 fitted on T5. M7 read 0.1465
fF/um on T5, 0.1537 fF/um on T6 and 0.1538 fF/um on RT, so the rise came
with T6, the first top with the denser M6 and M7 straps over the partitions
(commit ce1ff8f), and has held since. Whether the straps cause it has not
been measured, and the M7 factor has not been set again. The kit's own M7
value lies at -4.4%, slightly nearer extraction than the set-up's.

The partitions are abstracts without metal in the top's extraction, so a top
wire over a partition is extracted with nothing below it, where the
partition's own wires and grid would add capacitance. The factors of M6 and
M7 hold for such wires. The top's M2 to M5 take the partition's factors with
the top's length factor and are not judged at the top, although they carry
66.6% of the top's drawn wire in RT (M2 17.8%, M3 8.1%, M4 33.5% and M5
7.2%). By a per-net fit on T (section 6) their capacitance departed from
the partition's by -52 to +28%, and no segment split of them at the top has
been judged.

2.3  Vias
=========

The following table gives the resistance of one via in the set-up (the
kit's values, unchanged) against the per-net fit on each level, with each
cut layer's share of the vias.

========= ========= ========= ========= ========= =========
Cut layer Set-up    XRP       Share     XRT       Share
========= ========= ========= ========= ========= =========
V1        17.20 ohm 17.62 ohm 33.3%     17.61 ohm 22.2%
V2        17.20 ohm 17.75 ohm 42.5%     17.77 ohm 34.0%
V3        17.20 ohm 17.69 ohm 15.8%     17.68 ohm 17.2%
V4        11.80 ohm 12.25 ohm 8.4%      12.25 ohm 14.1%
V5        11.80 ohm                     12.21 ohm 7.1%
V6        8.20 ohm                      8.59 ohm  5.4%
========= ========= ========= ========= ========= =========

The kit's via resistance lies 2.4 to 3.6% under OpenRCX in the partition
and up to 4.6% (V6) at the top. Vias are listed but not judged, and the
set-up leaves them at the kit's values.


------------------------------------------------------------------------------
3  Global route against sign-off
------------------------------------------------------------------------------

3.1  Result
===========

The following table gives the slack of the 1,000 worst setup endpoints after
global route against their slack at sign-off, in the functional mode at the
slow corner. The difference is sign-off slack less global-route slack, so a
positive difference is an estimate more pessimistic than sign-off. The
charged lengths are the wire over which the estimate of the routed database
charges capacitance and resistance, against the drawn wire.

=========================== ===================== =====================
Figure                      Partition (GRP)       Top (GRT)
=========================== ===================== =====================
Global route WNS            +22.1 ps              -23.4 ps
Sign-off WNS                +48.2 ps              +30.4 ps
Mean difference             +32.8 ps              +25.8 ps
Mean magnitude              34.6 ps               29.5 ps
Range                       -25.1 to +81.3 ps     -58.4 to +118.1 ps
Endpoints not at sign-off   0                     2
Charged with C              886,370 um (1.161)    1,822,830 um (1.132)
Charged with R              771,899 um (1.011)    1,650,087 um (1.025)
Drawn                       763,211 um            1,609,608 um
Length factor of the set-up 1.172                 1.139
Verdict                     FAIL                  PASS
=========================== ===================== =====================

The check's printout on RP reads as follows (GRP).

::

    stage_slack: global route WNS 22.1 ps, sign-off WNS 48.2 ps (func, SS)
    stage_slack: sign-off less global route: mean +32.8 ps, mean magnitude 34.6 ps, range -25.1 to +81.3 ps
    stage_slack: grt FAIL, mean magnitude 34.6 ps, limit 30 ps  ...

The partition's estimate is pessimistic on the critical paths and misses the
specification's 30 ps by 4.6 ps. It charges capacitance over 1.161 times
the drawn wire, where the set-up divides by 1.172, so in total its wire
capacitance lies slightly under extraction, not over it.

The top passes by 0.5 ps. Its largest differences lie on the registers of
the pass-through bus in the channels (``u_pass_through.pt_out_data``, up to
+118.1 ps), and its worst endpoint after global route is the output
``ahb_irq`` at -23.4 ps, which RTS times at +45.7 ps (section 4.2). The two
endpoints not timed at sign-off are the reset pins of
``u_fabric_reset_at_core``, which sign-off lists as recovery checks. The
estimate charges capacitance over 1.132 times the top's drawn wire, against
the factor of 1.139 that the set-up divides by.

The flow's own stage record of RP reads +28.5 ps after global route, where
GRP, timing the stored database again, reads +22.1 ps. That difference has
not been split.

3.2  What is left of the pessimism
==================================

Two changes of the layout scripts, first built in the clean checkout of
commit 2440d49 (partition routed at 09:18 on 21 December), brought the
partition from 48.8 ps (P6, section 6) to 34.6 ps. Global route now routes
every net afresh once the stock repairs are done and then repairs limits and
timing, and the partition's floorplan holds an 8 um routing channel between
the two rows of banks. RP's global route ends 778 tracks over its derated
capacity with one gcell edge short of tracks, against 7,720 tracks on P6.
The clean-checkout build repeats the 34.6 ps of
that checkout exactly. Over all 31,918 endpoints that both timings list, the
estimate lies +2.2 ps from sign-off on average, but +40.7 ps where its slack
is under 100 ps and +12.3 ps from 100 to 200 ps, so it is the critical paths
that it makes slower.

The rest was split with timing runs of the layout tool on RP and RPS (10:19
to 10:50), each figure the check's measure unless said otherwise. The results
are as follows.

* The two timers agree. RPS's netlist and SPEF timed in the layout tool give
  +47.6 ps (RPS +48.2 ps) and lie 3.1 ps from sign-off on average over the
  same endpoints.
* Over all 86,876 nets the estimate's capacitance is 0.983 and its
  resistance 0.979 times the sign-off extraction's.
* The estimate charges the 1,016 nets of the clock tree 15.4% more
  capacitance than sign-off's extraction, and the 31 nets that carry the
  tree's double-spacing rule 34.8% more. It gives a clock wire the same
  capacitance per micron as a signal wire, while extraction finds fewer
  neighbours beside it, and twice the spacing on the trunk.
* On the 584 nets of 59 of the worst paths the data nets carry 6.0% more
  capacitance than at sign-off.
* With the sign-off's parasitics of the clock nets in place of the estimate's,
  and nothing else changed, the measure falls from 34.6 ps to 27.8 ps
  (mean +25.6 ps). The clock nets are therefore the largest part that one
  change would remove.
* Timed on the layout tool's own extraction, the routed database reads
  15.0 ps more pessimistic than sign-off over its own worst 1,000
  endpoints. A stand-in
  measure against that extraction, used while the changes were tried, read
  about 11 ps lower than the check for this reason.

Two other estimate models of the layout tool, one that forecasts extraction
from the kit's rules and one that lays each route through its gcells'
centres, read 44.4 and 44.8 ps on the same global routes. Global route also
lays more of its vertical wire on M3 and less on M5 than detailed routing
(247,147 against 213,282 um on M3 on the layout of 09:18). On an earlier
trial layout with the bank channel, layer adjustments on M3 and M5 lowered
the stand-in from 20.0 to 15.5 ps but cut the partition's hold at the
routing stage from 9.7 to 5.4 ps, and they were not taken.

The set-up gives each layer one capacitance per micron for clock and signal
wires alike. A correction for the clock nets, either their own capacitance
per micron or their parasitics taken from an extraction of the routed tree,
has not been built.


------------------------------------------------------------------------------
4  Stage margins
------------------------------------------------------------------------------

The loss of a stage is its worst slack less the sign-off slack of the same
layout, for setup at the slow corner and for hold at the fast corner, both in
the functional mode (Fraser-RQD specification, section 8.3). A positive loss
means that sign-off found less slack than the stage. A stage keeps its
margin while its loss is no larger than the margin, so a negative loss, a
stage that saw less slack than sign-off, always keeps it. Hold is not
repaired before the clock tree is built, so the floorplan and placement
stages are not judged for hold. Section 5.4 gives where each stage's slack
is taken from.

4.1  Partition
==============

The following table gives the stages of RP against RPS, in ps (SMP).

========== ========= ======= ====== ========= ======= ==========
Stage      Setup WNS Loss    Margin Hold WNS  Loss    Margin
========== ========= ======= ====== ========= ======= ==========
floorplan  -339.2    -387.3  60     -10.1     -22.2   not judged
place      +74.9     +26.7   50     +0.8      -11.3   not judged
cts        +67.9     +19.7   35     +15.0     +2.9    15
grt        +28.5     -19.7   20     +12.7     +0.6    10
route      +42.5     -5.7    10     +14.2     +2.1    5
sign-off   +48.2                    +12.1
========== ========= ======= ====== ========= ======= ==========

Every stage of the partition keeps its margin. The placement stage loses
26.7 ps of its 50 ps and the clock-tree stage 19.7 ps of its 35 ps. The
trial placement of the floorplan stage, ahead of any timing repair, reads
387.3 ps below sign-off. Global route and detailed route were pessimistic,
by 19.7 and 5.7 ps.

4.2  Top
========

The following table gives the stages of RT against RTS, in ps (SMT).

========== ========= ======= ====== ========= ======= ==========
Stage      Setup WNS Loss    Margin Hold WNS  Loss    Margin
========== ========= ======= ====== ========= ======= ==========
floorplan  -61.1     -91.5   60     -6.9      -20.4   not judged
place      -6.4      -36.7   50     +9.3      -4.2    not judged
cts        -78.7     -109.1  35     +14.5     +0.9    15
grt        -23.0     -53.4   20     +13.0     -0.6    10
route      -22.4     -52.8   10     +13.6     +0.0    5
sign-off   +30.4                    +13.6
========== ========= ======= ====== ========= ======= ==========

Every stage of the top keeps its margin, and every setup loss is negative,
so each stage saw less setup slack than sign-off. In the placement stage and
after global route (GRT) the worst endpoint is the output ``ahb_irq``, on
the port path from ``ahb_hresetn``, which RTS times at +45.7 ps. On T5 the
layout tool was found to time this path's two port budgets with the late
and early derates on one shared clock path, where sign-off gives the
reconvergence credit (Second pass: layer RC, the top's grid and own checks,
section 4). That difference was not split again on RT. The floorplan's
worst endpoint is ``u_dispatcher.abort_command[3]`` at -61.1 ps. The hold
losses of the clock-tree and detailed-route stages are
+0.9 and +0.0 ps, well inside their margins.


------------------------------------------------------------------------------
5  Method
------------------------------------------------------------------------------

5.1  Layer RC check and segment split
=====================================

The layer RC check extracts the routed layout with OpenRCX, with the kit's
rules and via resistance, without merging resistors and with node
coordinates, so that each resistor of the SPEF is one wire segment or one
via. Resistance is fitted per net. Each net's summed R is a plain sum of its
wires and vias, and a least-squares fit over every routed net on its drawn
length per layer and its via count per cut layer gives the R per um of each
layer and the R of one via. The fit explains 1.000 of the variance of R at
both levels.

Capacitance is OpenRCX's own, laid back onto the wire segments it was
computed for (the segment split). A segment's layer follows from its
direction and its R per um. OpenRCX puts half of a segment's ground C on
each of its two nodes and its coupling C on one of them, so each net's node
C is split back onto its segments from the leaves of the net inward. Vias
carry no C, and a node touches wires of one layer only, so a layer's total
does not depend on how its segments share C. The C laid on a layer over the
layer's drawn length in the DEF is the figure judged. The set-up's figure is
its ``set_layer_rc`` value times the level's length factor.

The check fails when a judged layer's R or C is more than 5% from
extraction, and also when the split does not hold together: when the C laid
on segments differs from the nets' total C in the SPEF by more than 0.1%,
summed net by net, when the segments on a judged layer differ from the
layer's drawn length by more than 2%, or when the R fit explains less than
0.95. A net that ends on a block's pin (an SRAM, or at the top a partition)
is extracted as far as the pin. The following table gives these figures of
the split in XRP and XRT.

=============================================== ================ ================
Figure                                          XRP              XRT
=============================================== ================ ================
Routed nets                                     86,876           55,748
Drawn wire                                      763.2 mm         1,609.6 mm
Nets' total C in the SPEF                       135,339.2 fF     289,780.5 fF
C not laid on segments, net by net              0.2 fF (0.000%)  0.4 fF (0.000%)
Nets that end on pins of blocks                 3,594            3,965
C of those nets, all laid on segments           31,100.5 fF      20,848.4 fF
Segment length against the DEF, per layer       -0.52 to +0.51%  -0.07 to +0.04%
Segments off their layer's R by more than 5%    0.08 to 2.33%    0.05 to 1.90%
=============================================== ================ ================

5.2  Correlation factors
========================

Each layer's kit value is multiplied by a correlation factor, OpenRCX over
the kit (``LAYER_SCALE`` of the set-up script). The following table gives
the factors and the layout that each was fitted on (section 6 names the
layouts).

======= ======== ======== ======================================================
Layer   R        C        Fitted on
======= ======== ======== ======================================================
M2      0.643    0.947    R on P by the per-net fit, C on P5 by the segment split
M3      0.861    1.025    R on P by the per-net fit, C on P5 by the segment split
M4      0.888    1.024    R on P by the per-net fit, C on P5 by the segment split
M5      0.984    1.060    R on P by the per-net fit, C on P5 by the segment split
M6      1.001    1.203    R on T by the per-net fit, C on T5 by the segment split
M7      0.998    0.996    R on T by the per-net fit, C on T5 by the segment split
======= ======== ======== ======================================================

Capacitance was first fitted per net like resistance, on each net's total C
against its drawn length per layer and its vias. That fit gave M2 to M5
factors of 0.711, 1.134, 1.006 and 0.982 on P, and 0.910 and 0.938 for M6
and M7 on T. C per um differs from net to net with the neighbours, and a
net's C lies on all of its layers, so a fitted coefficient also takes up the
C of other layers that comes with the layer from net to net. On P5 the fit
put M2 19% under P, and by the segment split the set-up of that time lay
-24.9% (M2), +10.7% (M3), -1.7% (M4) and -7.4% (M5) from extraction, and at
the top -24.3% (M6) and -5.9% (M7) on T5. The segment split gave every layer
of the partition the same C per um on P and P5 within 0.4% (P asks for
0.948, 1.029, 1.023 and 1.057), so the C factors were taken from it on P5
and T5. On M2 to M5, P6 and RP, routed since, each asked for factors within
1.4% of them, while M7 at the top has moved by 5% (section 2.2).

5.3  Length factor
==================

The global-route estimate charges capacitance over more wire than is drawn
later. On the nets looked at one by one, the charged capacitance follows the
net's global-route length, which counts whole routing cells, while the
charged resistance follows a shorter path between the pins. The length that
it charges was measured by timing the global routes of P's
``6_final.odb`` with unit layer values (1 fF/um with no resistance, then
1 kohm/um with no capacitance, free vias), so that each net's total in the
written SPEF is the length charged. The following table gives the result
per layer in mm on P.

======= ================== ================== ===========
Layer   Charged with R     Charged with C     Drawn
======= ================== ================== ===========
M2      133.8              160.1              123.8
M3      258.8              298.9              222.9
M4      207.1              237.8              214.9
M5      193.3              218.4              219.6
Total   793.1              915.3              780.7
======= ================== ================== ===========

Each layer's capacitance in ``set_layer_rc`` is divided by the level's length
factor, charged over drawn (``ESTIMATE_C_LENGTH`` of the set-up script):
1.172 in the partition (915.3 over 780.7 mm on P) and 1.139 at the top
(1,864.7 over 1,636.9 mm on T). The per-layer ratio ranged from 1.13 to
1.20 on P but from 0.87 to 1.20 on T, so one factor per level is used, and
one factor per layer, tried on P6, read worse (69.8 ps). The length charged
with resistance is 1.6% (P) and 2.0% (T) over the drawn wire, and
resistance is not corrected. ``set_wire_rc``, which the placement estimates
use, keeps the correlated values without the length factor, since the factor
was measured on global routes only. The global-route checks measure the same
ratio on every routed database, and on RP it is 1.161 (section 3.1).

The following table gives the global-route figure on the layouts that the
set-up was fitted on, with the kit's values, the factors alone, and the
factors with the length factor, each timed again on the same global routes.
Q is a partition routed before P and used in no fit.

====== ====================== ========= ========= ========= ==========
Layout Set-up                 Global    Sign-off  Mean      Mean
                              route WNS WNS       diff.     magnitude
====== ====================== ========= ========= ========= ==========
P      kit values             +33.9 ps  +72.5 ps  +41.2 ps  41.2 ps
P      factors                +34.3 ps  +72.5 ps  +30.9 ps  30.9 ps
P      factors, length 1.172  +40.0 ps  +72.5 ps  +11.0 ps  12.5 ps
Q      kit values             -26.8 ps  +87.2 ps  +43.6 ps  43.6 ps
Q      factors, length 1.172  +43.6 ps  +87.2 ps  +1.6 ps   12.8 ps
T      kit values             +10.6 ps  +63.8 ps  +100.0 ps 100.4 ps
T      factors                +35.9 ps  +63.8 ps  +28.1 ps  30.5 ps
T      factors, length 1.139  +46.1 ps  +63.8 ps  +1.7 ps   13.1 ps
====== ====================== ========= ========= ========= ==========

5.4  Stage losses
=================

The clock-tree, global-route and detailed-route stages are taken from the
flow's own stage record of each layout (``stage_slack.txt``), as the flow
saw them: the placement estimate after the tree, the global routes, and the
layout tool's own extraction after detailed routing. The floorplan and
placement stages are timed again by the check from their databases, the
floorplan on a trial timing-driven placement between the placed macros. The
sign-off slack is that of the sign-off run's report. Without the report the
check times the sign-off layout itself and fails.


------------------------------------------------------------------------------
6  Earlier layouts
------------------------------------------------------------------------------

The following table gives each earlier layout that the set-up was fitted or
judged on, with what it decided. Times are UTC on 20 December 2026 for Q, P
and T and on 21 December for the others. The names in the second column are
those of the table of runs in the run records.

====== ===================== ======== ========================================
Layout Run, routed           Commit   Result
====== ===================== ======== ========================================
Q      partition, 18:24      not      global route 43.6 ps with the kit's
                             recorded values, 12.8 ps with the fitted set-up
P      engine route 3, 19:19 c15fc66  kit values; R factors of M2 to M5 and
                                      the length factor 1.172 fitted on it
T      top route 1, 20:01    81e044a  kit values; R factors of M6 and M7 and
                                      the length factor 1.139 fitted on it
P5     engine route 5 ECO,   dd58680  set-up of the per-net fit, M2 to M5 C
       00:11                          -24.9 to +10.7% by the split; C factors
                                      of M2 to M5 fitted on it; global route
                                      27.3 ps; every stage kept its margin
T5     top route 5, 00:18    dd58680  set-up of the per-net fit, M6 C -24.3%
                                      and M7 C -5.9% by the split; C factors
                                      of M6 and M7 fitted on it; every stage
                                      kept its margin against its sign-off
                                      run
P6     engine route 6, 03:50 8ca9b3d  M2 to M5 within 1.4%; global route
                                      48.8 ps, pessimistic; every stage kept
                                      its margin
T6     top route 7, 04:27    ce1ff8f  M6 C -0.4% and M7 C -4.7%; every stage
                                      kept its margin
P7     clean checkout, 09:18 2440d49  global route 34.6 ps with the fresh
                                      route and the 8 um bank channel
====== ===================== ======== ========================================

The set-up factors named in the table took effect in commits ee36fe2 (the
per-net fit), 8ca9b3d (C of M2 to M5 by the split) and 44656b1 (C of M6 and
M7 by the split). T6 used the set-up of 44656b1 with the top's grid of
ce1ff8f.


------------------------------------------------------------------------------
7  Not measured
------------------------------------------------------------------------------

The following were not measured.

* Hold, the fast and typical corners, and the shift mode in sections 2 and
  3. Every figure there is setup at the slow corner in the functional mode.
  Section 4 adds hold at the fast corner.
* The top's M2 to M5, which take the partition's factors and are not
  correlated at the top (section 2.2).
* The top's wires over the partitions with the partitions' own metal below
  them. The extraction sees the partitions as abstracts without metal.
* A correction of the global-route estimate for the clock nets. It is not
  built, and the partition's global-route figure misses the specification's
  30 ps (section 3.2).
* The difference between the flow's stage record after global route and the
  check's timing of the same database (section 3.1).
* Placement estimates, which use ``set_wire_rc``, against sign-off, beyond
  the worst slack of the placement and clock-tree stages in section 4.
* The cause of the rise of M7's capacitance from T5 to T6, which RT repeats
  (section 2.2). The M7 factor has not been fitted again.
* The worst paths of the top's clock-tree and detailed-route stages in the
  flow's stage record, and the port path of section 4.2 on RT.
* The layer RC, global-route and stage-margin checks inside the own checks
  of ``make signoff`` on the clean-checkout build, which had not reached them when
  these figures were taken. XRP, XRT, GRP, SMP and SMT ran the same scripts
  with the same arguments on the same files, outside that run.
