.. ---------------------------------------------------------------------------
.. 2026-12-21_release_1_0.rst   Release 1.0: the clean-checkout build of
..                              commit 6dd0dc3 and the release bars
.. ---------------------------------------------------------------------------

=============================================
Release 1.0: clean-checkout build and release
=============================================

1. What was run
===============

Commit 6dd0dc3 was cloned into an empty folder, with an empty ``build/``
(a plain folder of the clone), and built by one command, started with the
machine otherwise idle::

    make signoff NUM_CORES=8 SIGNOFF_CORES=10 FLAT_TIMING_JOBS=3

The layout scripts, constraints, sign-off configurations and RTL of
6dd0dc3 are those of commit 16a8b89 (the commits between them change
documents and run records only), and the RTL is that of the second freeze,
commit b2ded08. The target synthesizes both levels, lays out the partition
and then the top to GDS, runs the sign-off command on the partition and
then on the top (both with ``--record``), and then the project's own checks
on the final layouts. Unlike the build of 16a8b89
(``2026-12-21_closure_build.rst``), the command ran to its end without a
stop, and the own checks ran inside it, one after another. The steps took
the times in the following table (21 and 22 December, UTC).

======================================  ======================
Step                                    Time
======================================  ======================
set-up and synthesis of both levels     21:45:54 to 21:46:41
partition, floorplan to GDS and views   21:46:41 to 21:51:43
top, floorplan to GDS                   21:51:43 to 21:56:38
partition sign-off run (PS)             21:56:39 to 22:44:08
top sign-off run (TS)                   22:44:25 to 01:10:15
own checks                              01:10:15 to 01:56:54
======================================  ======================

The layout steps took minutes (the partition's detailed routing, for
example, 65 s by its log), as in the build of 16a8b89. Both levels' final
databases equal those of the build of 16a8b89 by their SHA-256 hashes
(partition ``6_final.odb`` 96954f58, top ``6_final.odb`` 598e45ed, both
final DEFs, the partition's SPEF and the top's netlist), and so do the
partition's views for the top (LEF, the three timing views and the
insertion record). The GDS files differ only in the dates of their library
and structure headers: a record-by-record comparison found the same 13,222,940
(partition) and 26,029,797 (top) records, of which only the 253 and 291
date records differ.

2. Results against the README
=============================

The README gave the figures of the build of 16a8b89. This build measured
them again, as the following table shows. Of the 86 figures of the
partition's report and the 97 of the top's, only the RTL simulation time
differs (36.3 against 36.1 s, and 36.1 against 48.6 s).

================================  ==================  ==================
Figure                            Build of 16a8b89    This build
================================  ==================  ==================
partition verdict                 SIGNOFF PASS        SIGNOFF PASS
partition setup, SS               +70.4 ps            +70.4 ps
partition hold, FF                +10.0 ps            +10.0 ps
partition shift setup, SS         +4,498.5 ps         +4,498.5 ps
partition cells placed            82,748              82,748
partition cell area               12,208 um2          12,208 um2
partition wire                    757,000 um          757,000 um
partition power                   73.46 mW            73.46 mW
partition IR drop                 0.44%               0.44%
partition mutants (control)       28 of 30 (19)       28 of 30 (19)
partition lines, branches         97.8%, 97.3%        97.8%, 97.3%
top verdict                       SIGNOFF OPEN        SIGNOFF OPEN
top setup, SS                     +48.8 ps            +48.8 ps
top hold, FF                      +12.4 ps            +12.4 ps
top shift setup, SS               +3,173.7 ps         +3,173.7 ps
top cells placed                  56,141              56,141
top cell area                     7,690 um2           7,690 um2
top power                         459.2 mW            459.2 mW
top IR drop                       1.36%               1.36%
top mutants (control)             28 of 30 (16)       28 of 30 (16)
top lines, branches               97.9%, 97.0%        97.9%, 97.0%
top DRC                           pass, 765 windows   pass, 765 windows
================================  ==================  ==================

Both runs' verdicts are the README's: the partition SIGNOFF PASS with 28
checks passed, the top SIGNOFF OPEN with 28 passed and only the goals open,
on the two throughput figures of ``signoff/pending`` (49.45 engine cycles
per received symbol against 12, 30.29 ingress cycles per symbol against
2.0). ``--record`` wrote to the clone's ``runs/signoff.csv`` the same
figures as the committed file, which was left unchanged. The top's DRC
took 8,746 s of its run, beside the partition's release run (section 4).

3. Own checks
=============

``make signoff`` ran the 14 own checks one after another on the final
layouts, from 01:10:15 to 01:56:54, and ended with exit status 0. All 14
passed (``own_checks_summary.txt``), with the summary lines of the build of
16a8b89 (the same figures; only the checks' folder, ``build/checks``
instead of ``build/checks_a``, differs). The figures are given in the
following table.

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
global route              PASS    15.7 ps against 30 ps (mean +8.6 ps)
stage margins             PASS    every stage of both levels
top grid drop             PASS    VDD 0.468%, VSS 0.454%
========================  ======  =============================================

Unlike the build of 16a8b89, the checks ran inside the command, after the
top's run and with nothing beside them, and the reset-state check passed at
its first run.

4. Release bars
===============

``signoff run signoff/rqd_engine.toml --release -j 4`` judged the same
partition layout from 23:10:40 to 01:16:44 (PR), beside the top's run. It
ran in the tree of the build of 16a8b89, whose checkout was moved to commit
6dd0dc3 first, so that it read this commit's configurations, limits and
``runs/signoff.csv`` with layouts equal to this build's (section 1). Its
verdict is **SIGNOFF PASS**, 29 checks passed, with ``record`` compared
(16 of 16 figures within 2% of ``runs/signoff.csv``) and frozen, antenna,
rebuilt, levels and faults not applicable. A release counts the design's
own testbench alone and not the partition bench, so two of its figures are
lower than in PS:

======================  ==============  ==============  =============
Figure                  PS              PR              Locked limit
======================  ==============  ==============  =============
mutants, all modules    28 of 30        26 of 30        85%
                        (93.3%)         (86.7%)
mutants, control logic  19 of 20        19 of 20        70%
                        (95.0%)         (95.0%)
lines                   97.8%           97.6%           90%
branches                97.3%           97.0%           90%
======================  ==============  ==============  =============

PR drew the same 50 mutants as PS. Mutants 9 (the DROP_TAG address bit in
the control port's read decode) and 23 (``!buffer_empty`` stuck at 0 in the
busy flag) survive it, as the Fraser-RQD verification plan, section 5,
gives for the testbench alone: only the partition bench reaches them, and
no check at the cluster's ports can see either. The other survivors are 6,
27 and 108, as in PS. Every other figure of PR equals PS's, but for the
RTL simulation time (33.4 against 36.3 s).

An earlier start of the same run at 21:47, beside PS, was stopped by the
memory guard at 22:04, when free memory fell to 1 GB; it gave no verdict.

5. Views
========

After ``make signoff`` ended, ``make views`` ran in the same clone from
02:04:02 to 02:16:58 on 22 December and wrote the hand-off views of both
levels from its layouts. Each level's 22 read-back checks passed. Every
view equals, by its SHA-256 hash, the one that ``make views`` wrote from the
layouts of the build of 16a8b89 (``2026-12-21_closure_build.rst``,
section 4): the LEF abstracts, the netlists with and without physical-only
cells, the SPEF, the SDC and the twelve timing models; the GDS files differ
in their header dates. ``make views-compare`` then ran from 02:16:58 to
02:49:35 and found no difference between the partition's models and its
flat timing over the 35 ps of clock uncertainty, in either mode; its tables
equal those of the earlier run line for line.

6. Not run
==========

The top was not run under ``signoff run --release``. The release bars fail
every open item, and the top's two throughput goals are open by
``signoff/pending``, so such a run would end in SIGNOFF FAIL on them. A
whole top run takes about 2.5 hours, and none was started after the
build. The top's ``goals`` check passed its third
item (the die area) in TS. CI does not build the layouts; its trial on a
clean clone of commit 6dd0dc3 with an empty home folder (``.ci/run``,
01:20 to 01:43) passed.

7. DRC coverage with further seeds
==================================

The sign-off run's drc check runs the deck on a draw of windows: 98 of the
partition's 486 and 765 of the top's 3,825 in PS and TS, by the default
draw. On 22 December the check ran again on the release build's layouts,
each draw with its own output folder (``signoff run CONFIG --only drc
--seed N --out DIR``), beside other work. The results are listed in the
following table (UTC).

========== ====== ============== ====== ============= =====================
Level      Seed   Time           Result Windows       Markers in the rules
                                                      that stock blocks
                                                      break (not judged)
========== ====== ============== ====== ============= =====================
partition  2      05:56 to 06:51 pass   98 of 486     not kept
partition  3      05:56 to 06:53 pass   98 of 486     not kept
top        2      05:56 to 08:55 pass   765 of 3,825  1,039,754 in 16 rules
========== ====== ============== ====== ============= =====================

The partition's draws took 3,276 s and 3,413 s, and the top's 10,691 s.
No draw found a violation of a judged rule. The windows of the partition's
three draws (default, seed 2, seed 3) were told apart by the size of each
window's clipped GDS file, as the check leaves them in its output folder:
each pair of draws shares 37 to 40 windows, and the three draws together
cover 196 distinct windows of 486 (40%). Two windows of equal file size
would count as one, so the count is a lower bound. The union of the top's
default draw and seed 2 was not counted: the build folder that held both
was lost with the machine it stood on before they were compared, so the top's draws cover at least 765 and at
most 1,530 of its 3,825 windows. The rest of either layout was not checked
by the deck.
