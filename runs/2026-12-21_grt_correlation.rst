.. ---------------------------------------------------------------------------
.. 2026-12-21_grt_correlation.rst   Global-route estimate against sign-off
.. ---------------------------------------------------------------------------

==========================================
Global-route estimate against the sign-off
==========================================

1. Finding
==========

The project's global-route correlation check compares the setup slack of
the 1,000 worst endpoints of the partition's global-route database, timed
on the layout tool's estimate from the global routes, with the slack of the
same endpoints in the sign-off run (functional mode, SS). On the partition
routed at 03:50 on 21 December (set-up 8ca9b3d) it read 48.8 ps of mean
magnitude against its limit of 30 ps, mean +48.2 ps, so the estimate was
pessimistic: global route WNS +41.4 ps, sign-off +104.3 ps.

2. What was measured
====================

Every figure below is the check's measure (mean magnitude over the 1,000
worst endpoints of the estimate). "Sign-off" compares with the sign-off
run's own timing; "routed" compares with the layout tool's own extraction
of the routed database of the same build, a stand-in that can be run in a
minute. On the layout of 03:50 the two read 48.8 and 39.9 ps, so the
stand-in reads about 9 ps lower than the check.

=====================================================  ========  ========  ==============
Global routes timed                                    Sign-off  Routed    Overflow
=====================================================  ========  ========  ==============
Flow of 03:50: stock repairs, incremental routes       48.8 ps   39.9 ps   7,720 tracks
Same netlist routed afresh, layer adjustment 0.25      29.9 ps   --        8,161 tracks
Same netlist routed afresh, layer adjustment 0.10      41.3 ps   --        1 track
Same netlist routed afresh, layer adjustment 0.00      23.9 ps   --        1 track
Flow with a fresh route after the repairs, no repair   --        14.7 ps   5,772 tracks
Flow with a fresh route, then limits and timing (B)    --        23.6 ps   5,772 tracks
B from a clean checkout (placement drawn anew)         --        34.5 ps   6,127 tracks
B, full capacity in the bank channels (C)              --        17.6 ps   6,645 tracks
B with an 8 um channel between the bank rows (D)       --        20.0 ps   611 tracks
=====================================================  ========  ========  ==============

The experiments ran with the set-up's layer RC from 08:27 to 09:12 on 21
December. The "afresh" rows route the final netlist of 03:50 again with the
same estimate and time it against the sign-off run of 03:50. The flow rows
are runs of the flow from the clock-tree database of 03:50 to the routed
layout, but for the clean checkout (commit c5c2b7c, its own placement) and
D, whose floorplan changed, which ran from synthesis. The flow's placement
is not repeated exactly from one build to the next: with the same netlist
and set-up, the clean checkout placed the partition otherwise than the
build of 03:50, and B read 23.6 ps on the one and 34.5 ps on the other.

3. Cause
========

Grouped by register, the pessimism sat in two families of endpoints on the
layout of 03:50: 515 of the 1,000 were the symbol accumulators
(``u_symbol_unit.g_acc``, +48.9 ps on average) and 158 the tail
sequencer's next-row register (+97.4 ps), fed from the pivot SRAMs' read
data. Their paths run through the buffers that the repair rounds insert
(``rebuffer*``), and each of the stock step's rounds routes the nets it
changed again incrementally, around the routes already laid, in a map
7,720 tracks over its derated capacity. The same netlist routed once from
scratch put the accumulators' family within 1 ps of the routed layout on
average (+0.9 ps, section 4); that the incremental routes of those nets
are the longer ones was inferred from this and not measured net by net.

The layer adjustment was not changed: between 0.25, 0.10 and 0.00 the
check moved by 17 ps with no trend (29.9, 41.3, 23.9 ps), which is the
spread of the measure itself on this design, not an effect of capacity.

On the clean checkout's layout the tail sequencer's next-row family read
+111 ps. Its worst endpoint's path in the estimate runs through one 3-pin
net (``net10201``, from ``rebuffer10513`` at (66.8, 34.6) um to pins at
(68.4, 51.6) and (127.1, 50.2) um) that global route laid over 294 um (146
um of it on M5) and detailed routing drew in 83 um; the estimate gave that
net 44.8 fF. Its pins lie on either side of the column of pivot banks at x
= 75.4 to 108.7 um. The banks block M1 to M4, so a net that crosses the
column from side to side has only the horizontal tracks of the channel
between the two rows of banks, one end halo high (4.27 um, y = 48.96 to
53.23 um). The global-route congestion report shows that channel 7 tracks
over in each gcell (capacity 19, usage 26), so global route led such nets
round the whole column, while detailed routing, with the full tracks, drew
most of them through it.

4. Change
=========

Two changes were made.

- The global-route step's last hook (``flow/scripts/grt_finish.tcl``)
  routes every net afresh once the stock repairs are done, then repairs
  limits and, below the stage margin, timing, each with an incremental
  route of the nets it changed (B). A fresh route with no repair after it
  read best, but left one SRAM write-data net (``rebuffer3904``, four
  ``wd_in[14]`` pins, 73.5 fF) at a 540 ps slew with 238 ps of wire delay,
  and the routed setup slack at 44.0 ps against 98.0 ps; the repair of
  limits after the fresh route removes that.
- The partition's floorplan (``flow/rqd_engine/floorplan.py``) holds an
  8 um routing channel between the two rows of banks, twice the end halo,
  with no cells in it (D). The outline is unchanged; the band of cells
  under the table SRAMs is 4 um lower.

Giving the 4.27 um channel its full capacity in global route instead (C,
region adjustments of 0 on M2 and M4) read 17.6 ps, but detailed routing
then took a write-data net of four banks (``rebuffer13012``, ``wd_in[23]``)
round the column, to 89.4 fF and an 800 ps slew at the SRAM pins; the
channel was full for detailed routing too. C was not kept.

With D, by the routed stand-in, the estimate lies 20.0 ps from the routed
layout (mean +5.8 ps); global route ends 611 tracks over its derated
capacity. The families read: accumulators +9.6 ps, next-row +23.5 ps,
dense rows -22.0 ps. Routed setup slack was 37.5 ps and hold 9.7 ps in the
layout tool's extraction, the worst path a ripple-carry chain of the row
builder's tuple generator, no longer an SRAM net.

What is left is the estimate's own error: on the paths from the pivot
SRAMs the clock is estimated 10 to 13% slower than extracted at every
stage of the tree (45 ps more to the SRAM that launches, 38 ps to the
register that captures), and the nets on the paths a few per cent heavier.
The clock nets carry the tree's non-default rule (``CTS_NDR_0`` in the
routed DEF); whether the estimate leaves out its wider spacing was not
checked. It was not corrected. The estimate with the
kit's extraction rules read by the layout tool (its forecast mode) read
24.0 ps on D against 20.0 ps with the set-up's layer RC.

At the top the fresh route ends 19 tracks over the derated capacity (225
before), and the routed repair leaves no pin over a limit (2 before).

5. Result
=========

The clean-checkout build from a clean checkout (commit 2440d49, partition routed at
09:18 on 21 December, sign-off run of 09:23 to 09:52) rebuilt the partition
with both changes. Its global route ends 778 tracks over (one gcell edge
short), and the check reads 34.6 ps of mean magnitude against 30 ps (mean
+32.8 ps; global route WNS +22.1 ps, sign-off +48.2 ps), from 48.8 ps on the
layout of 03:50. It still fails. The routed stand-in read 23.2 ps on the
same build.

Over all 31,918 endpoints that both timings list, the estimate lies +2.2 ps
from sign-off on average (standard deviation 13.1 ps); it is the critical
paths that it makes slower: +40.7 ps on average where the estimate's slack
is under 100 ps, +12.3 ps from 100 to 200 ps, and -0.2 ps from 200 to
400 ps. On 40 of the 1,000 worst endpoints, one in 25, the estimate puts
the launching clock 33.7 ps later than sign-off, the capturing clock 31.0
ps later, and the data path 36.9 ps slower (about 4%).

Global route lays its vertical wire otherwise than detailed routing: on the
routed partition 247,147 um on M3 and 180,202 um on M5, where detailed
routing drew 213,282 um and 213,819 um. M3 has 31.3 ohm/um and M5 19.0
ohm/um, so a long vertical run carries more resistance in the estimate than
in the layout. One trial on the layout of D, with layer adjustments of 0.35
on M3 and 0.15 on M5, brought the split to 235,312 and 191,247 um and the
routed stand-in to 15.5 ps, but the partition's hold at the fast corner fell
to 5.4 ps at the routing stage (9.7 ps with D), and it was not taken into
the clean-checkout build. The item stays pending.

6. Against the sign-off extraction
==================================

The clean-checkout build of 10:11 on 21 December (commit 14a2d36, whose layout
scripts equal those of 2440d49; partition routed at 10:16, sign-off run
from 10:23) gave the same figure again: 34.6 ps of mean magnitude, mean
+32.8 ps, global route WNS +22.1 ps against +48.2 ps at sign-off. The
build repeats.

The causes were split with sessions of the layout tool on that build
(10:19 to 10:50), every figure the check's measure over the 1,000 worst
endpoints of the estimate unless said otherwise.

- The timers agree. The sign-off netlist and SPEF timed in the layout tool
  give WNS +47.6 ps (sign-off +48.2 ps) and lie 3.1 ps from sign-off on
  average over those endpoints.
- The layout tool's own extraction is not OpenRCX. Timed on it, the routed
  database reads 15.0 ps more pessimistic than sign-off over its own 1,000
  worst endpoints. That is why the routed stand-in of sections 2 and 4
  read about 11 ps lower than the check: it compared the estimate with a
  pessimistic reference.
- In total the estimate matches the sign-off extraction: over all 86,876
  nets its capacitance is 0.983 and its resistance 0.979 times the
  sign-off SPEF's.
- It does not match on clock nets. Over the 1,016 nets of the tree it
  charges 15.4% more capacitance. The 31 nets that carry the tree's
  non-default rule (double spacing) are 34.8% over and the 997 others
  15.1% over, while their estimated length is only 1.09 and 1.13 times
  the drawn length against 1.16 for signal nets (the set-up divides by
  1.172). So the estimate charges a clock wire the same capacitance per
  micron as a signal wire, while extraction gives it less: fewer
  neighbours, and twice the spacing on the trunk.
- On the 584 nets of 59 worst paths (every 17th of the 1,000) the clock
  nets carry 17.7% and the data nets 6.0% more capacitance than at
  sign-off, and 1.4 and 1.8% more resistance.
- Substituting the sign-off's parasitics of the 1,016 clock nets in the
  estimate, and nothing else, brings the measure from 34.6 to 27.8 ps
  (mean +25.6 ps). The clock nets are thus the largest part that one
  change would remove. On the 59 paths the estimate puts the launching
  clock 39.7 ps and the capturing clock 34.8 ps later than the layout
  tool's extraction, and the data path 17.8 ps slower (10.3 ps in wires,
  7.5 ps in cells).

Two other estimate models of the layout tool were timed on the same global
routes: one that foretells the layout tool's own extraction from the kit's
rules (44.4 ps) and one that lays each route through its gcells' centres
(44.8 ps). Both read worse. A per-wire factor for lone and crowded wires
was probed too. Its two factors cannot be fitted to signal and clock nets
together: solving the totals of both kinds gives a negative factor for
lone wires. It was not taken further.

The set-up gives one capacitance per micron to each layer, for clock and
signal wires alike, and the global-route estimate has no separate value
for clock wires. A correction for the clock nets (their own capacitance
per micron, or their parasitics taken from an extraction of the routed
tree) has not been built. The item stays pending with the figure of the
clean-checkout build.

7. Clock-net factors and the layer room
=======================================

Two changes followed from section 6, both in the global-route step and in
the stage timing of the own checks, which time its database again.

Clock nets. The set-up now gives the estimate of each clock net a factor on
its capacitance (``clock_rc.tcl`` of the set-up, applied by
``flow/scripts/grt_estimate.tcl``): the estimate is written as SPEF, each
clock net's capacitances are scaled by ``flow/scripts/clock_estimate.py``,
and those nets are read back over the estimate. The factors are the sums
of the sign-off extraction's net capacitance over the estimate's, on the
clean-checkout build of 14a2d36, as ``scripts/clock_rc_fit.py`` gives them:

==========  ==================  ==================  ===============
Level       Trunk nets (NDR)    Other clock nets    Signal nets
==========  ==================  ==================  ===============
Partition   0.742 (31 nets)     0.870 (1,000)       1.025 (85,845)
Top         0.841 (214)         0.849 (475)         0.974 (54,935)
==========  ==================  ==================  ===============

Signal nets stay as estimated. Timed again on that build's global-route
database with the factors, in a session like the check's (15:47, not a
flow run), the measure went from 35.0 to 33.0 ps (34.6 ps in the check
itself without them): the clock arrivals come close, but the
data paths stay slow. On one worst path of the accumulator family (from
``execute_row_select[3]`` to ``g_acc[0].value[361]``) the estimate now puts
the launching clock 4.8 ps and the capturing one 0.9 ps later than
sign-off, while its data path is 105.6 ps slower, and every one of its ten
nets is estimated 16 to 55% heavier than extracted (the INVx5 that drives
17 pins: 17.7 against 12.6 fF, 146 against 103 ps).

Layer room. Those nets lie in the channels between the banks, where the
congestion picture is red and global route ended 778 tracks over the
capacity left after the platform's adjustment of 0.25 on every layer.
Global route led them round the congestion; detailed routing, with every
track, drew them straight. The adjustment leaves room for pin access and
vias, which M2 needs and the upper layers much less. Trial layouts of the
partition were run from that build's clock-tree database (the same
database, by its hash) with the clock factors, each through detailed
routing, and each timed by ``signoff run --only slack`` and the check
(15:58 to 16:42 on 21 December):

===================================  =========  =======  =======  =======  =======  =========
Adjustments M2 / M3 / M4 / M5        Overflow   GRT WNS  Setup    Hold     Mean     Magnitude
===================================  =========  =======  =======  =======  =======  =========
0.25 / 0.25 / 0.25 / 0.25 (build)    778        +22.1    +48.2    +12.1    +32.8    34.6
0.25 / 0.35 / 0.25 / 0.15            2,115      +25.1    +71.5    +14.3    +47.0    47.3
0.25 / 0.45 / 0.25 / 0.05            2,860      -4.6     +78.9    +14.1    +35.9    35.9
0.25 / 0.15 / 0.10 / 0.05            7          +63.6    +70.4    +10.0    +8.6     15.7
0.25 / 0.10 / 0.10 / 0.10            3          +41.7    +82.6    +9.7     +25.3    26.8
===================================  =========  =======  =======  =======  =======  =========

Overflow is global route's last count in tracks; GRT WNS is the check's
timing of the global-route database; setup and hold are the sign-off
slack (SS and FF) of the routed trial, all in ps. The first row is the
clean-checkout build without the clock factors. Holding more back on M3,
so as to move vertical wire to M5 as section 5 suggested, made global
route detour more, and the measure worse, though the routed layouts
gained 23 to 31 ps of setup slack. Holding less back above M2 ended the
overflow and brought the estimate to the routed layout: with 0.15, 0.10
and 0.05 the accumulator family reads -3.2 ps on average (290 endpoints),
and the nets of the path above are estimated 0.83 to 1.20 times their
extraction. Those adjustments are taken into the
partition's route settings (``flow/rqd_engine/route.mk``); the top keeps
its own. Its hold slack is 2.1 ps less than the build's, and nothing else
of its sign-off was run on the trials.
