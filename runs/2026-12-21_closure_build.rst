.. ---------------------------------------------------------------------------
.. 2026-12-21_closure_build.rst   Both levels rebuilt with the corrected
..                                global-route estimate
.. ---------------------------------------------------------------------------

==================================================
Clean-checkout build with the corrected estimate
==================================================

1. What was run
===============

Commit 16a8b89 was cloned into an empty folder, with an empty ``build/``,
and built by one command::

    make signoff NUM_CORES=8 SIGNOFF_CORES=10 FLAT_TIMING_JOBS=3

Against the earlier clean-checkout build of 14a2d36
(``2026-12-21_release_build.rst``) it changes the global-route step alone:
the clock nets' capacitance factors of the set-up (commit d94a682) at both
levels, and the partition's layer shares of 0.15, 0.10 and 0.05 on M3, M4
and M5 (commit 16a8b89), both described in
``2026-12-21_grt_correlation.rst``, section 7. The RTL is that of the
second freeze, commit b2ded08. The steps took the times in the following
table (21 December, UTC).

======================================  ==============
Step                                    Time
======================================  ==============
set-up and synthesis of both levels     16:43 to 16:44
partition, floorplan to GDS and views   16:44 to 16:50
top, floorplan to GDS                   16:50 to 16:55
partition sign-off run                  16:55 to 17:49
top sign-off run                        17:50 to 20:24
own checks, in groups                   18:31 to 20:49
======================================  ==============

The partition's databases up to the clock tree are those of the build of
14a2d36, by their hashes, and those of global and detailed routing those
of the trial layout of section 7 of the correlation record with the same
shares (``5_1_grt`` cd2f4e97, ``5_2_route`` 19140d81).

2. Results against the build of 14a2d36
=======================================

The following table compares the build with the clean-checkout build of
14a2d36 (partition routed at 10:16, top at 10:21), whose figures the README
gave before. Every figure is the sign-off run's, except the rows marked
"own".

================================  ================  ================
Figure                            Build of 14a2d36  This build
================================  ================  ================
partition verdict                 SIGNOFF PASS      SIGNOFF PASS
partition setup, SS               +48.2 ps          +70.4 ps
partition hold, FF                +12.1 ps          +10.0 ps
partition cells placed            83,854            82,748
partition cell area               12,336 um2        12,208 um2
partition wire                    763,211 um        757,000 um
partition power                   73.4 mW           73.5 mW
partition IR drop                 0.36%             0.44%
partition clock insertion, SS     333.5 ps          332.2 ps
partition mutants (control)       28 of 30 (19)     28 of 30 (19)
top verdict                       SIGNOFF OPEN      SIGNOFF OPEN
top setup, SS                     +30.4 ps          +48.8 ps
top hold, FF                      +13.6 ps          +12.4 ps
top cells placed                  52,884            56,141
top IR drop                       1.36%             1.36%
top mutants (control)             28 of 30 (16)     28 of 30 (16)
global route, partition (own)     34.6 ps           15.7 ps
================================  ================  ================

The partition gained 22.2 ps of setup slack. Its placement and clock tree
are those of the build of 14a2d36, so the gain comes from global and
detailed routing with the new layer shares; each of the four trial layouts
with changed shares gained 22 to 34 ps (Global-route estimate against the
sign-off, section 7). Detailed routing drew more of the vertical wire on M3
(219.8 against 213.2 mm) and less on M5 (205.4 against 213.8 mm). Hold at
the fast corner fell by 2.1 ps and the drop rose by 0.08 points; both stay
well inside their limits.

The top gained 18.4 ps of setup slack. Its worst setup path is now the port
path from ``ahb_hresetn`` to ``ahb_irq`` (+48.8 ps), where the input
``sym_in_first`` into the ingress's clock gate was before (+30.4 ps). It
has 3,257 more cells after placement, and the spread of its own registers'
clock arrival at SS rose from 46.7 to 66.3 ps. The top's flow put a
balance buffer pair in front of ``u_engine_1`` and of ``u_engine_4`` only,
since its estimate saw the other four partitions late, and the own clock
tree check puts the six partitions' registers 21.5 to 26.8 ps after the
top's own, against 30 ps (-6.3 to +12.4 ps on the build of 14a2d36). The
top's run spent 9,245 s in DRC (765 windows) beside the own checks and the
partition's release runs.

3. Own checks
=============

The own checks ran on the final layouts of the build in four groups, each
by ``make own-checks CHECK_LAYOUT=final`` with ``OWN_CHECKS`` naming the
group, while the top's sign-off run was still in DRC: the checks that need
no sign-off figure of the top from 18:31 to 18:39, flat timing from 18:41
to 20:49 (one flat session at a time, to stay within the machine's memory
beside the top's run), the clock tree from 19:06 to 19:08 (and again from
20:49 to 20:50, with the same figures), and the stage
margins after the top's run, from 20:24 to 20:25. ``make signoff`` itself
was stopped at 18:30, while the top's run went on, so that its own pass of
the checks would not run beside these. In the first group the reset-state
check was started through the checks' own makefile, which does not hold the
RTL file list, and its simulation found no top module; it was run again
through the repository's makefile at 18:39 and passed. The figures are given in the
following table (``own_checks_summary.txt``).

========================  ======  =============================================
Check                     Result  Figure
========================  ======  =============================================
scan, partition and top   PASS    8 and 16 chains shift
reset state               PASS    38 control outputs known after reset
ready rule                PASS    probe bench, ``din_ready`` of each partition
flat timing               PASS    setup +48.8 ps (func, SS), hold +10.0 ps
                                  (FF), shift setup +3,173.7 ps (SS)
SLVT share                PASS    partition 3.2%, top 13.4%
utilization               PASS    52.0% at start, 1.49:1
channels                  PASS    11.88 um at most
clock tree                PASS    partition insertion 337.9 ps; partitions
                                  +21.5 to +26.8 ps from the top's registers
layer RC, partition       PASS    M2 to M5 within 2.5%
layer RC, top             PASS    M6 C -1.0%, M7 C -2.8%, R within 0.1%
global route              PASS    15.7 ps against 30 ps
stage margins             PASS    every stage of both levels
top grid drop             PASS    VDD 0.47%, VSS 0.45%
========================  ======  =============================================

4. Release bars and views
=========================

``signoff run --release`` on the partition was started three times beside
the top's run and never completed: at 17:50 and 18:13 it was stopped by a
memory guard when free memory fell under 4 GB (the first as the top's run
began, the second when the first group of own checks extracted the top), and
the run of 18:39 was stopped at 18:59, after 7 checks had passed, to leave
the cores to the top's DRC, which decides when the build ends. The
partition therefore has no run under the release bars on this layout.

``make views`` ran from 17:01 to 17:16 on a copy of the build's layouts and
wrote the hand-off views of both levels. Each level's 22 read-back checks
passed. ``make views-compare`` then ran from 17:27 to 18:02 and found no
difference between the partition's models and its flat timing over the
35 ps of clock uncertainty, in either mode. The largest differences in the
functional mode were -23.3 ps (input setup, SS), +18.8 ps (input hold, SS)
and -16.5 ps (latest clock insertion, SS). The pictures were drawn from
the same copy from 17:27 to 17:35.

5. Not run
==========

The top was not run whole under ``signoff run --release``: the release
bars allow nothing open, and the two throughput goals are open. The
partition's run under the release bars did not complete (section 4). The
build was not repeated a second time, but the partition's global and
detailed routes equal those of the trial layout of section 7 of the
correlation record by their hashes, and its databases up to the clock tree
those of the build of 14a2d36.
