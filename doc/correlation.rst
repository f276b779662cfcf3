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

The clean-checkout build is a clean checkout of commit 16a8b89, started at
16:43 on 21 December 2026 with ``make signoff``. It differs from the build
of commit 14a2d36 that this record gave before in the global-route step
alone: the clock nets' capacitance factors (section 3.2) at both levels and
the partition's layer shares (section 3.3). Every figure in sections 1 to 4
names one of the runs in the following table. All times are UTC on 21
December 2026, and every check ran the scripts of the same checkout.

======= ======================================================================
Run     Content
======= ======================================================================
RP      routed partition ``rqd_engine``, commit 16a8b89: global route
        ``5_1_grt.odb`` of 16:47, ``6_final.odb``, ``6_final.def`` and
        ``rqd_engine_final.def`` of 16:49, and the flow's stage record
        ``stage_slack.txt``
RPS     whole sign-off run of RP, commit 16a8b89, 16:55 to 17:49, extraction
        written at 16:56. SIGNOFF PASS with 28 checks passed and 6 not
        applicable, setup WNS +70.4 ps at SS and hold WNS +10.0 ps at FF
RT      routed top ``fraser_rqd`` with RP's abstract and views of 16:50,
        commit 16a8b89: global route ``5_1_grt.odb`` of 16:53,
        ``6_final.odb``, ``6_final.def`` and ``fraser_rqd_final.def`` of
        16:54, and the flow's stage record
RTS     whole sign-off run of RT, commit 16a8b89, 17:50 to 20:24, extraction
        written at 17:51. SIGNOFF OPEN with 28 checks passed, 5
        not applicable and the engine and ingress throughput goals open,
        setup WNS +48.8 ps at SS and hold WNS +12.4 ps at FF
XRP     layer RC check on RP (``check-rc-correlation``): OpenRCX
        extraction and verdict 18:32 to 18:35
XRT     layer RC check on RT (``check-rc-correlation-top``): OpenRCX
        extraction and verdict 18:35 to 18:37
GRP     global-route check on RP against RPS (``check-grt-correlation``),
        18:37 to 18:38
SMP     stage-margin check on RP against RPS (the partition's half of
        ``check-stage-margins``), 20:24 to 20:25
SMT     stage-margin check on RT against RTS (the top's half of
        ``check-stage-margins``), 20:25
GRT     global-route check on RT against RTS, by ``scripts/stage_slack.py
        grt`` with the top's layout, set-up and sign-off run and RP's slow
        and fast views, 19:16 to 19:17. It is not one of the project's own
        checks, which judge global route on the partition only
======= ======================================================================

XRP, XRT, GRP, SMP and SMT are the build's own checks, which ran in groups
beside the top's sign-off run (Clean-checkout build with the corrected
estimate, section 3).

The release build (a clean checkout of commit 6dd0dc3, whose scripts and
RTL are those of 16a8b89, built by ``make signoff`` from 21:45 on 21
December to 01:57 on 22 December) made RP and RT again, equal by their
databases' hashes. Its sign-off runs gave the figures of RPS and RTS, and
its own checks, run inside that command from 01:10 to 01:57, gave the
figures of XRP, XRT, GRP, SMP and SMT (Release 1.0: clean-checkout build
and release, sections 2 and 3). GRT was not run again.

XRP and XRT extract with the kit's rules (``rcx_patterns.rules``) and the
kit's via resistance, as sign-off does, but unmerged and with node
coordinates (section 5.1). GRP and GRT time the global route database in the
layout tool at the slow corner, with the functional constraints, propagated
clocks and the set-up's clock-net factors, as the flow's global-route step
does, and take the sign-off slack of each endpoint, output ports included,
from the sign-off run's own listing. Each also measures the wire length
that the estimate charges on the routed database (section 5.3).

1.2  Results
============

The following table gives each correlation target of the specification
against the clean-checkout build.

======================== ============= ======================= =======================
Target                   Limit         Partition               Top
======================== ============= ======================= =======================
Layer R and C against    within 5% per M2 to M5 within 2.5%,   M6 and M7 within 2.8%,
OpenRCX                  judged layer  PASS (XRP)              PASS (XRT)
Worst 1,000 endpoints    30 ps         15.7 ps, pessimistic,   12.7 ps, pessimistic,
after global route, mean               PASS (GRP)              PASS (GRT)
magnitude
Stage loss to sign-off   each stage's  every stage within it,  every stage within it,
                         margin        PASS (SMP)              PASS (SMT)
======================== ============= ======================= =======================

The partition's global-route figure, 34.6 ps on the build of 14a2d36, now
lies at 15.7 ps, inside the specification's 30 ps (section 3).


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
M2      16.4% R        29.7355 +- 0.0008 46.2311 +55.5%   29.7266 -0.0%    PASS
M2            C        0.1753 +- 0.0003  0.1845  +5.2%    0.1748  -0.3%    PASS
M3      29.0% R        31.2961 +- 0.0005 36.3251 +16.1%   31.2759 -0.1%    PASS
M3            C        0.1612 +- 0.0003  0.1540  -4.5%    0.1578  -2.1%    PASS
M4      27.4% R        18.0333 +- 0.0004 20.3083 +12.6%   18.0338 +0.0%    PASS
M4            C        0.1918 +- 0.0004  0.1894  -1.3%    0.1940  +1.1%    PASS
M5      27.1% R        18.9864 +- 0.0003 19.3005 +1.7%    18.9917 +0.0%    PASS
M5            C        0.1865 +- 0.0007  0.1716  -8.0%    0.1819  -2.5%    PASS
======= ===== ======== ================= ================ ================ =======

With the kit's values five of the eight figures would lie outside the
specification's 5% (R of M2, M3 and M4, and C of M2 and M5). With the
factors every layer lies within 2.5%, and the check passes. The factors that
RP alone asks for are 0.643, 0.862, 0.888 and 0.984 for R and 0.950, 1.047,
1.013 and 1.087 for C, within 2.5% of the set-up's factors (section 5.2).
The layer shares moved wire from M5 to M3 (M3 219.8 mm and M5 205.4 mm,
against 213.2 and 213.8 mm on the build of 14a2d36), and the capacitance
per micron of M3 and M5 rose by 1.8 and 1.3%.

The check's printout on RP reads as follows (XRP).

::

    rc_correlation: 85770 nets, 757000 um of wire; the per-net fit explains 1.000 of R
    rc_correlation: M3  C set-up   0.1578 fF/um  OpenRCX   0.1612 +- 0.0003    -2.1%  PASS  ...
    rc_correlation: M5  C set-up   0.1819 fF/um  OpenRCX   0.1865 +- 0.0007    -2.5%  PASS  ...
    rc_correlation: PASS, limit 5% per layer  ...

2.2  Top
========

The following table gives M6 and M7 of RT against OpenRCX (XRT), in the
same form. The set-up's capacitance is its value times the top's length
factor 1.139.

======= ===== ======== ================= ================ ================ =======
Layer   Share Quantity OpenRCX           Kit, error       Set-up, error    Verdict
======= ===== ======== ================= ================ ================ =======
M6      26.0% R        11.8746 +- 0.0002 11.8619 -0.1%    11.8738 -0.0%    PASS
M6            C        0.2142 +- 0.0006  0.1761  -17.8%   0.2119  -1.0%    PASS
M7      8.8%  R        12.5066 +- 0.0001 12.5311 +0.2%    12.5060 -0.0%    PASS
M7            C        0.1506 +- 0.0007  0.1470  -2.4%    0.1464  -2.8%    PASS
======= ===== ======== ================= ================ ================ =======

Both layers pass. RT alone asks for C factors of 1.216 (M6) and 1.024 (M7)
against the 1.203 and 0.996 fitted on T5. M7 read 0.1465 fF/um on T5,
0.1537 fF/um on T6, 0.1538 fF/um on the top of the build of 14a2d36 and
0.1506 fF/um on RT, so it has stood 3 to 5% over T5 since T6, the first
top with the denser M6 and M7 straps over the partitions (commit ce1ff8f).
Whether the straps cause it has not been measured, and the M7 factor has
not been set again.

The partitions are abstracts without metal in the top's extraction, so a top
wire over a partition is extracted with nothing below it, where the
partition's own wires and grid would add capacitance. The factors of M6 and
M7 hold for such wires. The top's M2 to M5 take the partition's factors with
the top's length factor and are not judged at the top. By a per-net fit on
T (section 6) their capacitance departed from the partition's by -52 to
+28%, and no segment split of them at the top has been judged.

2.3  Vias
=========

The following table gives the resistance of one via in the set-up (the
kit's values, unchanged) against the per-net fit on each level, with each
cut layer's share of the vias.

========= ========= ========= ========= ========= =========
Cut layer Set-up    XRP       Share     XRT       Share
========= ========= ========= ========= ========= =========
V1        17.20 ohm 17.62 ohm 32.9%     17.61 ohm 23.0%
V2        17.20 ohm 17.74 ohm 42.8%     17.76 ohm 34.0%
V3        17.20 ohm 17.69 ohm 16.0%     17.69 ohm 16.7%
V4        11.80 ohm 12.25 ohm 8.3%      12.25 ohm 13.8%
V5        11.80 ohm                     12.21 ohm 7.0%
V6        8.20 ohm                      8.59 ohm  5.5%
========= ========= ========= ========= ========= =========

The kit's via resistance lies 2.4 to 3.7% under OpenRCX in the partition
and up to 4.5% (V6) at the top.

Vias are listed but not judged, and the set-up leaves them at the kit's
values.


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
Global route WNS            +63.6 ps              -29.7 ps
Sign-off WNS                +70.4 ps              +48.8 ps
Mean difference             +8.6 ps               +3.2 ps
Mean magnitude              15.7 ps               12.7 ps
Range                       -34.2 to +63.4 ps     -48.8 to +147.7 ps
Endpoints not at sign-off   0                     0
Charged with C              884,594 um (1.169)    1,837,514 um (1.134)
Charged with R              761,624 um (1.006)    1,660,367 um (1.025)
Drawn                       757,000 um            1,620,483 um
Length factor of the set-up 1.172                 1.139
Verdict                     PASS                  PASS
=========================== ===================== =====================

The check's printout on RP reads as follows (GRP).

::

    stage_slack: global route WNS 63.6 ps, sign-off WNS 70.4 ps (func, SS)
    stage_slack: sign-off less global route: mean +8.6 ps, mean magnitude 15.7 ps, range -34.2 to +63.4 ps
    stage_slack: grt PASS, mean magnitude 15.7 ps, limit 30 ps  ...

By family of registers, the partition's largest groups among the 1,000
read: accumulators (``u_symbol_unit.g_acc``, 290 endpoints) -3.2 ps on
average, the emitter's output registers (226) +19.8 ps, the tail
sequencer's next-row register (115) +25.3 ps and its dense rows (100)
+10.7 ps. On the build of 14a2d36 the accumulators were 600 of the 1,000,
at +41.7 ps.

The top reads 12.7 ps, against 29.5 ps on the build of 14a2d36. Its
worst endpoint after global route is the output ``ahb_irq``, on the port
path from ``ahb_hresetn``, at -29.7 ps, which RTS times at +48.8 ps
(section 4.2). The largest differences lie on the pass-through bus's
second stage in the channels (``u_pass_through.pt_out_data``, 21
endpoints, +66.8 ps on average and up to +147.7 ps). Every endpoint of the
1,000 is timed at sign-off. The estimate charges capacitance over 1.134
times the top's drawn wire, against the factor of 1.139 that the set-up
divides by.

The flow's own stage record of RP reads +63.6 ps after global route, as GRP
does; on the build of 14a2d36 the two read +28.5 and +22.1 ps, and that
difference was not split.

3.2  Clock nets
===============

On the build of 14a2d36 the estimate matched the sign-off extraction in
total (capacitance 0.983 and resistance 0.979 times the sign-off SPEF's over
all 86,876 nets), but charged the 1,016 clock nets 15.4% more capacitance,
and the 31 nets with the tree's double-spacing rule 34.8% more: it gives a
clock wire the capacitance per micron of its layer, as a signal wire, while
extraction finds fewer neighbours beside it, and twice the spacing on the
trunk. Substituting the sign-off's clock parasitics in the estimate brought
the measure from 34.6 to 27.8 ps there.

The set-up now gives the global-route estimate a capacitance factor for the
clock nets with the non-default rule and one for the other clock nets
(``clock_rc.tcl``). ``flow/scripts/grt_estimate.tcl`` writes the estimate
as SPEF, scales each clock net's capacitances by its factor
(``flow/scripts/clock_estimate.py``) and reads those nets back over the
estimate. The flow's own hook of the global-route step and the stage
timing of GRP, GRT, SMP and SMT use it; the stock step before the hook
still repairs on the plain estimate. The factors are the sign-off extraction's net
capacitance over the estimate's on the build of 14a2d36
(``scripts/clock_rc_fit.py``): 0.742 and 0.870 on the partition (31 and
1,000 nets), 0.841 and 0.849 at the top (214 and 475 nets). Signal nets
keep the estimate (1.025 and 0.974 over all of them). On that build's
global routes the factors alone took the measure from 35.0 to 33.0 ps in
a session like the check's, with the clock arrivals of the worst
accumulator path within 5 ps of sign-off and its data path still 105.6 ps
slower.

3.3  Layer shares
=================

The rest sat on the data nets of the paths through the channels between
the banks. Global route holds back the platform's share of 0.25 of the
tracks on every layer; it ended 778 tracks over that capacity there and led
the nets round, while detailed routing, with every track, drew them
straight. On the worst accumulator path every one of the ten nets was
estimated 16 to 55% heavier than extracted. The partition now holds back
0.25 on M2, for pin access, and 0.15, 0.10 and 0.05 on M3, M4 and M5.
Global route ends 7 tracks over, and the same path's nets are estimated
0.83 to 1.20 times their extraction. Four trial layouts from the build's
clock-tree database, each timed by a sign-off run of slack alone, decided
the shares (Global-route estimate against the sign-off, section 7): holding
more back on M3 (0.35 and 0.45) made the measure worse (47.3 and 35.9 ps),
0.10 on M3 to M5 read 26.8 ps and 0.15, 0.10 and 0.05 read 15.7 ps, which
the clean-checkout build repeats to the database's hash. The top keeps the
platform's shares, with 0.10 on M6 and M7.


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
floorplan  -339.2    -409.6  60     -10.1     -20.1   not judged
place      +74.9     +4.5    50     +0.8      -9.2    not judged
cts        +67.9     -2.5    35     +15.0     +5.0    15
grt        +63.6     -6.8    20     +12.6     +2.6    10
route      +64.9     -5.5    10     +10.5     +0.5    5
sign-off   +70.4                    +10.0
========== ========= ======= ====== ========= ======= ==========

Every stage of the partition keeps its margin. Placement and the clock tree
are unchanged from the build of 14a2d36, whose sign-off slack was 22.2 ps
lower, so their losses fell by as much. Global route and detailed route
are pessimistic by 6.8 and 5.5 ps. The hold loss of detailed routing is
0.5 ps of its 5 ps.

4.2  Top
========

The following table gives the stages of RT against RTS, in ps (SMT).

========== ========= ======= ====== ========= ======= ==========
Stage      Setup WNS Loss    Margin Hold WNS  Loss    Margin
========== ========= ======= ====== ========= ======= ==========
floorplan  -61.1     -109.9  60     -6.9      -19.2   not judged
place      -11.9     -60.7   50     +9.4      -3.0    not judged
cts        -102.8    -151.6  35     +14.8     +2.4    15
grt        -29.4     -78.2   20     +13.4     +1.0    10
route      -17.0     -65.8   10     +12.7     +0.3    5
sign-off   +48.8                    +12.4
========== ========= ======= ====== ========= ======= ==========

Every stage of the top keeps its margin, and every setup loss is negative,
so each stage saw less setup slack than sign-off. After global route the
worst endpoint is the output ``ahb_irq``, on the port path from
``ahb_hresetn`` (section 3.1), which RTS times at +48.8 ps as its worst
setup path. On T5 the layout tool was found to time this path's two port
budgets with the late and early derates on one shared clock path, where
sign-off gives the reconvergence credit (Second pass: layer RC, the top's
grid and own checks, section 4). That difference was not split again on
RT. The hold losses of the clock-tree and detailed-route stages are +2.4
and +0.3 ps, well inside their margins.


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
M6      1.001    1.042    R on T by the per-net fit, C the midpoint of T9 to T11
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
ratio on every routed database, and on RP it is 1.169 (section 3.1).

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
layout tool's own extraction after detailed routing. The top's placement
stage is taken from the record too, as its placement finish times it with
the clock tree allowance of Fraser-RQD specification, section 8.3. The
floorplans and the partition's placement are timed again by the check from
their databases, the floorplan on a trial timing-driven placement between
the placed macros. The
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
P8     engine route 7, 10:16 14a2d36  global route 34.6 ps again; the clock
                                      nets' factors of the partition fitted
                                      on it, and the trial layouts of the
                                      layer shares run from its clock tree
T8     top route 8, 10:21    14a2d36  global route 29.5 ps; the clock nets'
                                      factors of the top fitted on it
T9     top, 19:26 on 23      7f859f7  built with the M6 C factor of T5
       December                       (1.203): M6 C +11.0%, which asked for
                                      1.084
T10    top, 19:52 on 23      b0e06da  built with 1.084: M6 C +8.4%, which
       December                       asked for 1.000
T11    top, 20:36 on 23      b0e06da  built with 1.000: M6 C -7.3%, which
       December                       asked for 1.079. The factor 1.042,
                                      the midpoint of the three, took effect
                                      in baccd2b; the top built with it
                                      (routed 20:42) read M6 C -2.1% and M7
                                      C -1.7%
====== ===================== ======== ========================================

M6's capacitance per um moved between 0.176 and 0.191 fF/um from T9 to
T11, more than any other layer's between layouts, and most of its wire
lies in the channels (87% on T10). The cause of the spread was not found.

The set-up factors named in the table took effect in commits ee36fe2 (the
per-net fit), 8ca9b3d (C of M2 to M5 by the split), 44656b1 (C of M6 and
M7 by the split) and baccd2b (C of M6 as the midpoint of T9 to T11). T6
used the set-up of 44656b1 with the top's grid of ce1ff8f.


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
* The clock nets' factors on the layouts of this build. They were fitted
  on P8 and T8 and not fitted again on RP and RT.
* The stock global-route step before the flow's own hook repairs on the
  plain estimate, without the clock nets' factors (section 3.2).
* Placement estimates, which use ``set_wire_rc``, against sign-off, beyond
  the worst slack of the placement and clock-tree stages in section 4.
* The cause of the rise of M7's capacitance from T5 to T6, which RT repeats
  (section 2.2). The M7 factor has not been fitted again.
* The worst paths of the top's clock-tree and detailed-route stages in the
  flow's stage record, and the port path of section 4.2 on RT.
* The layer RC, global-route and stage-margin checks inside ``make
  signoff`` itself. They ran as ``make own-checks`` in groups beside the
  top's sign-off run, with the same scripts and arguments on the same
  files (section 1.1).
