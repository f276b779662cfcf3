.. ---------------------------------------------------------------------------
.. 2026-12-21_release_build.rst   Both levels rebuilt from a clean checkout
.. ---------------------------------------------------------------------------

=====================================
Clean-checkout build of both levels
=====================================

1. What was run
===============

Commit 14a2d36 was cloned into an empty folder, with an empty ``build/``,
and built by one command::

    make signoff NUM_CORES=8 SIGNOFF_CORES=10 FLAT_TIMING_JOBS=3

The layout scripts of 14a2d36 are those of commit 2440d49 (the commits
between them change documents only), and the RTL is that of the second
freeze, commit b2ded08. The target synthesizes both levels, lays out the
partition and then the top to GDS, runs the sign-off command on the
partition and then on the top (both with ``--record``), and then the
project's own checks on the final layouts. The steps took the times in the
following table (21 December, UTC).

======================================  ==============
Step                                    Time
======================================  ==============
set-up and synthesis of both levels     10:10 to 10:11
partition, floorplan to GDS and views   10:11 to 10:16
top, floorplan to GDS                   10:16 to 10:22
partition sign-off run                  10:23 to 11:09
top sign-off run                        11:10 to 13:44
own checks                              13:44 to 14:38
======================================  ==============

The top's sign-off run spent 2 hours 34 minutes in DRC (765 windows),
partly because the partition's release run below and the hand-off views
ran beside it.

An earlier clean-checkout build of commit 2440d49 (09:13 on 21 December,
on the machine that was replaced since) reached the same partition: its
sign-off run of 09:23 to 09:51 ended in SIGNOFF PASS with the same setup,
hold, area, power, drop and wire length. Its top run did not finish.

2. Results against the earlier layouts
======================================

The following table compares the build with the layouts of the second pass
(partition routed at 03:50, top at 04:27), whose figures the README gave
before. Every figure is the sign-off run's, except the rows marked "own".

================================  ================  ================
Figure                            Second pass       This build
================================  ================  ================
partition verdict                 SIGNOFF PASS      SIGNOFF PASS
partition setup, SS               +104.3 ps         +48.2 ps
partition hold, FF                +12.8 ps          +12.1 ps
partition cells placed            82,543            83,854
partition cell area               12,199 um2        12,336 um2
partition power                   73.4 mW           73.4 mW
partition IR drop                 0.33%             0.36%
partition mutants (control)       26 of 30 (18)     28 of 30 (19)
top verdict                       SIGNOFF OPEN      SIGNOFF OPEN
top setup, SS                     +30.2 ps          +30.4 ps
top hold, FF                      +13.5 ps          +13.6 ps
top cells placed                  54,346            52,884
top IR drop                       1.36%             1.36%
top mutants (control)             28 of 30 (16)     28 of 30 (16)
partition balance at the top      -40.8 ps          -6.3 to +12.4 ps
(own)
global route, partition (own)     48.8 ps           34.6 ps
================================  ================  ================

The partition's setup slack fell from +104.3 to +48.2 ps with the fresh
global route and the channel between the bank rows
(``2026-12-21_grt_correlation.rst``). The global-route estimate is now less
pessimistic, so the repair after global route stops at the stage margin
with less slack to spare; the sign-off slack is still above the route
stage's margin. The partition's whole run now counts the partition bench,
which catches mutants 9 and 23, so its mutant score rose to that of the
coverage and mutant checks of 06:02. The balance of the partitions against
the top's registers comes from the buffers at each partition's clock pin
(commit 3b28e95): six were inserted, one at each partition.

3. Own checks
=============

The own checks ran from 13:44 to 14:38 on the final layouts of the build
(``own_checks_summary.txt``). Thirteen of the fourteen passed. The
global-route correlation check failed at 34.6 ps against the specification's
30 ps, the same figure as on the earlier clean build, and ``make signoff``
therefore ended with an error after the checks. The figures of the checks
are given in the following table.

========================  ======  =============================================
Check                     Result  Figure
========================  ======  =============================================
scan, partition and top   PASS    8 and 16 chains shift
reset state               PASS    38 control outputs known after reset
ready rule                PASS    probe bench, ``din_ready`` of each partition
flat timing               PASS    setup +27.8 ps (func, SS), hold +12.1 ps
                                  (FF), shift setup +2,857.8 ps (SS)
SLVT share                PASS    partition 2.0%, top 11.8%
utilization               PASS    52.0% at start, 1.49:1
channels                  PASS    11.88 um at most
clock tree                PASS    partition insertion 339.1 ps; partitions
                                  -6.3 to +12.4 ps from the top's registers
layer RC, partition       PASS    M2 to M5 within 1.3%
layer RC, top             PASS    M6 within 0.1%, M7 C -4.8%
global route              FAIL    34.6 ps against 30 ps
stage margins             PASS    every stage of both levels
top grid drop             PASS    VDD 0.52%, VSS 0.43%
========================  ======  =============================================

The clock-tree check passed for the first time: the partitions lay 8.9 to
40.8 ps early on the top of 04:27, before their balance buffers.

4. Release bars and views
=========================

``signoff run --release`` on the partition of the build ran from 11:59 to
14:17 beside the top's run and ended in SIGNOFF PASS, with 29 checks passed
and the 16 recorded figures compared with ``signoff.csv``. A first start at
11:10 was stopped at 11:17, with nothing judged, when free memory fell
under 5 GB while the top's run began.

``make views`` ran from 13:47 to 14:03 and wrote the hand-off views of both
levels. Each level's 22 read-back checks passed: GDS in KLayout, LEF and
each mode's and corner's Liberty model in OpenROAD and OpenSTA, the
netlists with and without physical-only cells, the SPEF and each mode's SDC
in OpenSTA. ``make views-compare`` then ran until 14:39 and found no
difference between the partition's models and its flat timing over the
35 ps of clock uncertainty, in either mode. The largest differences in the
functional mode were +19.2 ps (input hold, SS), -17.3 ps (input setup, SS)
and -16.6 ps (latest clock insertion, SS). The top's own models were read
back but not compared with flat timing; the session that wrote the top's
slow functional model reported a worst setup slack of -14.2 ps, where
sign-off reads +30.4 ps, and the cause has not been found (Fraser-RQD
integration notes, section 9). The Fraser-RQD integration notes, section 8, give the
tables. The netlist against the GDS is the sign-off runs' LVS check.

5. Not run
==========

The top was not run whole under ``signoff run --release``. The release bars
allow nothing open, and the two throughput goals are open, so the verdict
is known; a whole top run takes about two and a half hours on this machine.
The build was not repeated a second time to show that it repeats exactly,
beyond the partition figures of the earlier build named in section 1.
