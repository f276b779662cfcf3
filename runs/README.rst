.. ---------------------------------------------------------------------------
.. README.rst   Table of layout and sign-off runs
.. ---------------------------------------------------------------------------

====
Runs
====

1. Table of runs
================

Every layout run that reached a stage worth judging is listed in the
following table. Setup is the worst slack at the slow corner with 5% OCV and
35 ps uncertainty, hold the worst at the fast corner (ideal clocks before the
tree), both in functional mode. Overflow is the global route's hard overflow,
with the soft overflow in brackets. DRC counts the router's markers at the
end of detailed routing. Area is the placed standard-cell area without fill.
Commit is the first commit that holds the scripts and RTL that the run used.

==========================  ==========  ==========  =========  =======  ========  =============  ====  ==========
Run                         Commit      Stage       Setup ps   TNS ps   Hold ps   Overflow       DRC   Area um2
==========================  ==========  ==========  =========  =======  ========  =============  ====  ==========
engine place 1              fa39d2d     placed      +82.9      0        +16.2     not routed     --    25,500 [1]
engine route 1              c15fc66     sign-off    +75.6      0        +13.1     0 (2441)       0     12,560 [3]
engine route 3              c15fc66     sign-off    +72.5      0        +12.7     0 (4044)       0     12,433
top place 1                 d12d2ad     placed      -24.0      -92.8    +9.1      not routed     --    3,973 [2]
top route 1                 81e044a     sign-off    +63.8      0        +12.8     0 (128)        0     not read
engine route 4              ef0a5eb     route       +56.4      0        +12.7     not kept       --    not read [4]
engine route 5              4815f7b     sign-off    +41.9      0        +10.2     not kept       1     not read [5]
top route 2                 ef0a5eb     sign-off    +9.2       0        -188.3    not kept       --    not read [6]
top route 3                 4815f7b     sign-off    +24.2      0        +13.6     not kept       29    not read [7]
top route 4                 3582c11     route       +5.7       0        +13.9     not kept       0     not read [8]
engine route 5 ECO          dd58680     sign-off    +41.9      0        +10.2     --             0     12,214
top route 5                 dd58680     sign-off    +43.9      0        +13.1     6 (total)       0     7,338
engine route 6              8ca9b3d     sign-off    +104.3     0        +12.8     7,720 (427)    0     12,199 [9]
top route 6                 44656b1     grt         -15.1      -15.1    +12.7     521 (0)        --    not read [10]
top route 7                 ce1ff8f     sign-off    +30.2      0        +13.5     225 (0)        0     7,456 [11]
engine route 7              2440d49     sign-off    +48.2      0        +12.1     778 (1)        0     12,336 [12]
top route 8                 2440d49     sign-off    +30.4      0        +13.6     63 (0)         0     7,456 [13]
engine trial 1              d94a682     sign-off    +71.5      0        +14.3     2,115 (74)     0     not read [14]
engine trial 2              d94a682     sign-off    +78.9      0        +14.1     2,860 (277)    0     not read [14]
engine trial 3              d94a682     sign-off    +70.4      0        +10.0     7 (0)          0     not read [14]
engine trial 4              d94a682     sign-off    +82.6      0        +9.7      3 (0)          0     not read [14]
engine route 8              16a8b89     sign-off    +70.4      0        +10.0     7 (0)          0     12,208 [15]
top route 9                 16a8b89     sign-off    +48.8      0        +12.4     87 (0)         0     7,690 [16]
engine release 1.0          16a8b89     sign-off    +70.4      0        +10.0     7 (0)          0     12,208 [17]
top release 1.0             16a8b89     sign-off    +48.8      0        +12.4     87 (0)         0     7,690 [17]
engine release 1.1          16a8b89     sign-off    +70.4      0        +10.0     7 (0)          0     12,208 [18]
top ECO release 1.1         a5ccedc     sign-off    +47.0      0        +12.4     not read       0     7,698 [18]
top 2.0 base                0688e60     sign-off    -6.1       -6.1     +14.5     not read       --    not read [19]
top 2.0 spares 1            2b8d909     sign-off    +57.2      0        +15.1     not read       --    not read [20]
engine 2.0 build            b384be3     sign-off    +79.3      0        +10.1     20 (0)         0     12,275 [21]
top 2.0 route balance       a7565b1     sign-off    +68.8      0        +13.5     85 (0)         0     7,546 [22]
top 2.0 release pins        bc9c7d8     sign-off    +75.4      0        +15.1     132 (0)        --    not read [23]
engine repairs              6531f2a     sign-off    +63.3      0        +10.0     5 (0)          0     12,323 [24]
top repairs 1               6531f2a     sign-off    +7.4       0        +14.3     121 (0)        0     not read [25]
top repairs port gate       41f6624     sign-off    +72.7      0        +15.4     not read       0     not read [26]
top repairs final           1d97798     sign-off    +44.5      0        +14.6     60 (0)         0     7,517 [27]
engine core reset view      7f859f7     sign-off    +63.3      0        +10.0     5 (0)          0     12,323 [28]
top core reset view T9      7f859f7     sign-off    +69.0      0        +15.3     not read       0     not read [29]
top core reset view T10     b0e06da     sign-off    +52.2      0        +11.0     not read       0     not read [30]
top core reset view T11     b0e06da     route       +13.4      0        +5.4      not read       0     not read [31]
top core reset view final   baccd2b     sign-off    +64.7      0        +13.9     8 (0)          0     8,090 [32]
==========================  ==========  ==========  =========  =======  ========  =============  ====  ==========

The runs of 22:45 to 00:18 are described in ``2026-12-21_closure.rst``, and
those of 03:50 and later in ``2026-12-21_second_pass.rst``. Their figures
come from the flow's own stage record (stage "route" or "grt") or from a
sign-off run of slack and electrical checks alone (stage "sign-off"),
except the rows of engine route 5 ECO, top route 5, engine route 6, top
route 7, engine route 7, top route 8, engine route 8, top route 9 and the
two release 1.0 and two release 1.1 rows, which come from whole sign-off runs. Engine route 7 and top route 8 are the
clean-checkout build of commit 14a2d36, described in
``2026-12-21_release_build.rst``, and engine route 8 and top route 9 the
clean-checkout build of commit 16a8b89, described in
``2026-12-21_closure_build.rst``. The release 1.0 rows are the release
build, a clean checkout of commit 6dd0dc3, described in
``2026-12-21_release_1_0.rst``.

[4] partition of 22:45, RTL of the second freeze step (case S6) and the
fitted layer RC.

[5] partition of 23:24, port buffers next to their pins; one V4 cut spacing
left by the router, mended by the route ECO at 00:11.

[6] top of 23:05: 36 pins over the slew limit at three partition outputs,
and the AHB outputs short of hold in shift mode; the hold figure is that
shift-mode miss at SS, functional hold was met.

[7] top of 23:35: 29 router shorts at the north row's pins.

[8] top of 23:47, rows on the M4 track phase; its whole sign-off run was
stopped for the partition's route ECO.

[9] partition of 03:50, layer C of the segment split (second pass). From
this run on, overflow is given as the layout tool reports it: tracks over
capacity at the end of global routing, with the gcell edges that lack
tracks outright in brackets; detailed routing ended with no violation.

[10] top of 04:11, the denser M6 and M7 straps over the whole die; stopped
at global route for its overflow in the central channel
(``2026-12-21_top_ir.rst``).

[11] top of 04:27, the denser straps over the partitions only; no route ECO
was needed.

[12] partition of 10:16 from the clean-checkout build, with a fresh global
route after the stock repairs (commit c5c2b7c) and the 8 um channel between
the two rows of banks (commit 2440d49); whole sign-off run 10:23 to 11:09.
An earlier build of commit 2440d49 from a clean checkout (09:13 to 09:51)
gave the same figures.

[13] top of 10:21 from the same build, each partition balanced against the
top's own registers by up to two buffers at its clock pin (commit 3b28e95);
whole sign-off run 11:10 to 13:44.

[14] trial partitions of 15:58 to 16:42 from the clock-tree database of
engine route 7, with the global-route estimate's clock-net factors and the
global-route layer shares of M2 / M3 / M4 / M5 set to 0.25 / 0.35 / 0.25 /
0.15 (trial 1), 0.25 / 0.45 / 0.25 / 0.05 (trial 2), 0.25 / 0.15 / 0.10 /
0.05 (trial 3) and 0.25 / 0.10 / 0.10 / 0.10 (trial 4); each timed by a
sign-off run of slack alone (``2026-12-21_grt_correlation.rst``, section 7).

[15] partition of 16:49 from the clean-checkout build of commit 16a8b89,
the shares of trial 3 and the clock-net factors; its global and detailed
routes equal trial 3's by the databases' hashes; whole sign-off run 16:55
to 17:49.

[16] top of 16:54 from the same build; whole sign-off run 17:50 to 20:24.

[17] release 1.0: ``make signoff`` on a clean checkout of commit 6dd0dc3
(whose scripts and RTL are those of 16a8b89),
from 21:45 on 21 December to 01:57 on 22 December. Both levels' final
databases equal those of engine route 8 and top route 9 by their hashes; whole sign-off
runs 21:56 to 22:44 (partition) and 22:44 to 01:10 (top), with the figures
of engine route 8 and top route 9. The partition passed the release bars
(``signoff run --release``) from 23:10 to 01:16.

[1] cell and macro area of the placed partition, 56% of its core.
[2] synthesized area of the top's own cells, before placement repair.

[3] run with an earlier state of the routing scripts and the RTL of commit
7535de2; the scripts were committed in their final form in c15fc66.

2. Records
==========

The runs that decided something have a record of their own:

* ``2026-12-20_decode_budget.rst``: the engine's cycles per received symbol
  under three decode algorithms, and why the specification's 12 is missed.
* ``2026-12-20_mutant_bench.rst``: the mutant bench that failed with no
  mutant, and the part-select that Yosys re-emits as a negative shift.
* ``rqd_engine_route.rst``: the partition from clock tree to sign-off, the
  SRAM clock leaves and the reset path in shift mode.
* ``fraser_rqd_route.rst``: the top from clock tree to sign-off.
* ``2026-12-21_closure.rst``: the first full pass closed class by class.
* ``2026-12-21_decode_schedule.rst``: the whole-block decode schedule, its
  model and why it is not built.
* ``2026-12-21_top_ir.rst``: the top's drop with the partitions' power, its
  cause and the grid variants.
* ``2026-12-21_second_pass.rst``: layer RC by the segment split, the top's
  grid, flat timing in the sign-off timer, the set-up rebuilt by content.
* ``2026-12-21_grt_correlation.rst``: the global-route estimate against
  sign-off, the fresh route and the channel between the bank rows, and the
  clock nets' share of what remains.
* ``2026-12-21_release_build.rst``: both levels rebuilt by ``make signoff``
  from a clean checkout of commit 14a2d36, compared with the earlier runs,
  and the release bars.
* ``2026-12-21_closure_build.rst``: both levels rebuilt from a clean
  checkout of commit 16a8b89 with the corrected global-route estimate.
* ``2026-12-21_release_1_0.rst``: release 1.0, ``make signoff`` on a clean
  checkout of commit 6dd0dc3 run to its end, compared with the README, and
  the partition's run under the release bars.
* ``2026-12-23_decoder_repairs.rst``: five decoder repairs, their bench
  cases and both levels laid out anew.
* ``2026-12-23_core_reset_view.rst``: the slave's view of the core reset
  after a bus reset, the top's clock tree allowance at placement and its
  M6 capacitance factor.

3. Pictures and figures
=======================

The pictures are drawn by OpenROAD's layout viewer from DEF, with the make
targets ``picture-engine`` and ``image-top``, and are drawn again by the same
rules from every new layout. The pictures in this folder show engine core
reset view (routed at 19:20) and top core reset view final (routed at
20:42), both of commit baccd2b on 2026-12-23, drawn at 21:20 to 21:25.
Each placed picture shows the placement from which that run was routed.
The pictures are listed in the following table.

==============================  ===========================  ==============================================
Picture                         Drawn from                   Shows
==============================  ===========================  ==============================================
``rqd_engine_placed.png``       engine [28], placed DEF      standard cells in cyan, the twelve SRAMs in
                                                             dark red, die pins as yellow crosses
``rqd_engine_routed.png``       engine [28], routed DEF      signal and clock wiring in layer colours over
                                                             the SRAMs in dark red, die pins as yellow
                                                             crosses, supply wiring left out
``rqd_engine_congestion.png``   engine [28], routed DEF      RUDY wire density with its legend, SRAM
                                                             outlines
``rqd_engine_worst_path.png``   engine [28], routed DEF      worst setup path, whole partition on the left
                                and SPEF                     and the path enlarged on the right
``fraser_rqd_placed.png``       top [32], placed DEF         the top's cells in cyan, the six partitions in
                                                             dark red with their names, die pins as yellow
                                                             crosses
``fraser_rqd_routed.png``       top [32], routed DEF         the top's wiring in layer colours over the
                                                             partitions in dark red, die pins as yellow
                                                             crosses
``fraser_rqd_congestion.png``   top [32], routed DEF         RUDY wire density with its legend, partition
                                                             outlines
``fraser_rqd_worst_path.png``   top [32], routed DEF         worst setup path, whole top on the left and
                                and SPEF                     the path enlarged on the right
==============================  ===========================  ==============================================

The M8 and M9 supply mesh and its pins are taken out of every picture of the
top, because they cover the die. The partitions are drawn from their LEF
abstract, so their contents do not show.

RUDY (rectangular uniform wire density) spreads each net's wire length
evenly over the box around its pins, so the map needs the placement only and
no global route. Each SRAM and each partition carries a flat level of its own
in the map, which is not wiring. Only the level above it over a macro (for
example over ``u_engine_1`` and ``u_engine_4``, which the top crosses on M6 and M7)
comes from nets.

A worst-path picture is timed in OpenROAD at the slow corner in functional
mode, from the slow libraries, the routed DEF, the SPEF and the functional
constraints, with the partitions on their slow timing view at the top. The
path's cells are drawn in yellow and its nets in red, its start and end are
labelled, and its slack is printed in the picture. That session is not the
sign-off command's, so its slack can differ from the table. The worst path
of engine [28] runs from ``u_tail_sequencer.bit_todo[1]`` to
``u_tail_sequencer.bit_todo[124]`` on ``clk_core``, with 45.2 ps against
+63.3 ps at sign-off. The worst path of top [32] in that session runs along
the pass-through bus, from ``u_pass_through.west_data[329]`` to
``u_pass_through.pt_out_data[329]``, with 8.7 ps. Sign-off times that path
at +66.7 ps, and its worst setup path is bit 132 of the same bus, at +64.7
ps. The session reads the flow's own extraction, which the stage record
also gives 8.2 ps at the end of detailed routing.

``signoff.csv`` holds the figures of the last recorded sign-off run of each
level, written by the sign-off command's ``--record``.

[18] release 1.1: ``make signoff-eco`` on a clean checkout of commit
0de6ce0 (ECO scripts of commit a5ccedc), from 14:35 to 16:32 on 22
December. Release 1.0 was rebuilt first, both final databases equal by
their hashes to those of [17]; the partition's whole sign-off run (14:42 to
15:06) measured the figures of [17]. The top row is the ECO layout of the
MISALIGNED interrupt, made by ``make eco`` at 14:41 to 14:42 from the
rebuilt top of release 1.0 with incremental global and detailed routing,
whose overflow was not read; whole sign-off run 15:06 to 16:10 (SIGNOFF
OPEN on the two throughput goals alone). Its record is
``2026-12-22_eco_misaligned_irq.rst``.

[19] top of 19:44 on release 1.1's RTL before the spares, with the
functional constraints for synthesis; a sign-off run of parasitics and
slack alone (ended at 20:05) missed setup on ``ahb_hresetn`` to
``ahb_irq`` (``2026-12-22_release_2_0_build.rst``, section 3.1).

[20] top of 20:35 with spares and the synthesis bound on that path; slack
run ended at 20:40.

[21] partition of 21:41 in the 2.0 build, with spares and the SRAM clock
rule; whole sign-off run 21:47 to 22:28 (SIGNOFF PASS).

[22] top of 22:55 in the 2.0 build, with the route-stage clock balance
(three BUFx12); whole sign-off run 23:11 to 00:22 (SIGNOFF FAIL on the levels check alone, with
the goals open: the partition's GDS had been rewritten after its run; a
partition run on that GDS, 00:28 to 00:58, passed, and so did the levels
check in a run of its own at 00:58).

[23] top of 23:40 with release 1.0's pins from the pin table; sign-off run
of parasitics and slack alone, 23:43 to 23:48.

[24] partition of 12:25 on 23 December with the RTL repairs (slot budget
of the zero-symbol rows); whole sign-off run 13:44 to 14:13 (SIGNOFF
PASS). Its record is ``2026-12-23_decoder_repairs.rst``.

[25] top of 12:34 with the RTL repairs; sign-off run of parasitics and
slack alone. The flow's route stage read -55.7 ps on ``ahb_hresetn`` to
``ahb_irq``.

[26] top of 13:09 with the interrupt's last gate beside its pin; slack run
on an equal trial layout. Its electrical check failed the port-buffer item
on ``ahb_hresetn``.

[27] top of 14:56 with a buffer back between ``ahb_hresetn`` and the moved
gate; whole sign-off run 15:01 to 16:15 (SIGNOFF OPEN on the two
throughput goals alone).

[28] partition of 19:20 on 23 December, rebuilt from an empty ``build/``
with the RTL of the core-reset view mend, which leaves the partition
unchanged; whole sign-off run 19:22 to 20:07 (SIGNOFF PASS), with the
figures of [24]. Its record is ``2026-12-23_core_reset_view.rst``.

[29] top of 19:26 with the mended RTL and the flow of [27]; sign-off run of
slack alone. Its placement read 71.5 ps over sign-off, and M6's
capacitance estimate 11.0% over OpenRCX.

[30] top of 19:52 with 100 ps of setup uncertainty until the tree is built
and M6 factor 1.084; sign-off run of slack and electrical checks. M6's
estimate read 8.4% over OpenRCX.

[31] top of 20:36 with M6 factor 1.000; the flow's stage record only. M6's
estimate read 7.3% under OpenRCX.

[32] top of 20:42 with M6 factor 1.042; whole sign-off run 21:17 to 22:31
(SIGNOFF OPEN on the two throughput goals alone).

