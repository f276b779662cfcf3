.. ---------------------------------------------------------------------------
.. 2026-12-21_second_pass.rst   Second pass: layer RC, the top's grid, checks
.. ---------------------------------------------------------------------------

======================================================
Second pass: layer RC, the top's grid and own checks
======================================================

The first full pass (``2026-12-21_closure.rst``) left the top's drop over
its share once each partition's power was counted, and two of the project's
own checks failing: layer RC (M2 capacitance) and flat timing (one
port-to-port path). This pass fixed each at its cause and rebuilt both
levels from their set-up; the RTL is that of the second freeze (commit
b2ded08) throughout.

1. Layouts
==========

=====================  ==========  ==============================================
Layout                 Commit      What changed
=====================  ==========  ==============================================
partition 03:50        8ca9b3d     layer C of M2 to M5 from the segment split
top 04:11 (stopped)    44656b1     M6 and M7 C from the segment split; M6 on
                                   2.7 um and M7 on 5.4 um over the whole die,
                                   M8 and M9 at 2.0 um on 6.0 um
top 04:27              ce1ff8f     denser M6 and M7 over the partitions only
=====================  ==========  ==============================================

2. Layer RC
===========

The layer RC check fitted each net's total capacitance on its layer
lengths, which let other layers' capacitance into a layer's coefficient: M2
read 0.1311 fF/um on the partition of 19:19 and 0.1060 fF/um on that of
00:11. The check now lays OpenRCX's own capacitance back onto the wire
segments of an unmerged extraction, which gives every layer the same
capacitance per um on both layouts within 0.4% (M2 0.1749 and 0.1747 fF/um).
The set-up's C factors were set from it (M2 to M5 from the partition of
00:11, M6 and M7 from the top of 00:18), and on the rebuilt layouts every
judged layer lies within 5%: the partition's M2 to M5 within 1.4% in R and
C, the top's M6 C at -0.4% and M7 C at -4.7% (Fraser-RQD correlation record,
section 2).

The estimate after global route became 48.2 ps pessimistic on average over
the partition's 1,000 worst endpoints (48.8 ps in magnitude against 30 ps),
where the earlier factors, 4% low in total capacitance, had given 27.3 ps.
Its wire capacitance now equals extraction within 1.2%, and one length
factor per layer made it worse (69.8 ps). On the partition's final netlist
the layout tool gives +103.9 ps with the sign-off SPEF and +38.1 ps with the
global-route estimate, so the difference is the estimate's wire parasitics
net by net, not the netlist or the timer; a correction by net length is not
built, and the item is pending (Fraser-RQD correlation record, section
3.1). The sign-off
setup slack of the partition rose from +41.9 ps to +104.3 ps, since the
flow repaired against the higher estimate.

3. The top's drop
=================

``2026-12-21_top_ir.rst`` gives the cause and the grid variants. The first
rebuilt top, with the denser M6 and M7 over the whole die, overflowed 521
tracks at global route in the central channel and was stopped there. The
top of 04:27 keeps the top grid's pitch over the channels and gives the
partitions' macro grid the denser straps; it overflowed 225 tracks at
global route (6 before), all on M2 and M4 around the central channel's
east end, and detailed routing ended with no violation and no route ECO.
Its drop-only sign-off run (04:30 to 05:03) read 1.340% on VDD (9.38 mV at
``u_engine_0``) and 1.352% on VSS (9.47 mV at ``u_engine_4``) against 1.5%.

4. Flat timing
==============

The flat sessions now run in OpenSTA, the sign-off command's own timer.
The layout tool had timed the port-to-port path from ``ahb_hresetn`` to
``ahb_irq``, whose two budgets refer to one register's clock pin, with the
early derate on the capture side of that shared clock path and no
reconvergence credit (-29.2 ps at SS on the top of 00:18); OpenSTA times the
same netlists, parasitics and constraints at +49.9 ps, as the top's
sign-off does (``tools/README.rst``, section 4). On the top of 00:18 its
func SS session passed at +47.6 ps setup and +33.0 ps hold.

5. Set-up rebuilt by content
============================

The set-up script now rewrites a file only when its content changes, and
marks its run with a stamp, so that a stage is redone only when a set-up
file that it reads has changed; each level's layer RC holds only its own
layers. Before the stamps existed, a make call at 04:10 for the top
regenerated the partition's set-up and re-ran the partition's floorplan and
the start of its placement in the build folder while the partition's
sign-off run read its final layout. It was stopped within a minute; the
final DEF, GDS, netlist, views and databases of the flow's later stages
(03:47 to 03:51) were not touched, and the sign-off run passed. The
placement databases of the partition of 03:50 were overwritten, so its
placed picture (``rqd_engine_placed.png``) is still that of the partition of
23:24, with the same netlist and floorplan.

6. Mutant survivors
===================

The partition's draw left six survivors. Three now have a better test: the
hdpc run ends with a K = 10 block of zero symbols that leaves the dense
solve short with HDPC row 9 already chosen (mutant 103), and the partition
bench ``rqd_engine_tb``, an extra bench of the partition's sign-off, reads
DROP_TAG and an unlisted word after a symbol of another block (mutant 9) and
BUSY_CYCLES while a second beat is held back (mutant 23). The other three
change nothing that the specification defines (Fraser-RQD verification
plan, section 5).

7. Results
==========

The whole sign-off runs on the layouts of this pass gave the results in the
following table (summaries in ``rqd_engine_signoff.txt`` and
``fraser_rqd_signoff.txt``).

==================  ===========================  ===========================
Figure              Partition (03:53 to 04:37)   Top (05:23 to 07:07)
==================  ===========================  ===========================
verdict             SIGNOFF PASS, 28 checks      SIGNOFF OPEN, 28 checks
                                                 passed, goals open
setup, func SS      +104.3 ps                    +30.2 ps
hold, FF            +12.8 ps                     +13.5 ps
setup, shift SS     +4,507 ps                    +3,119 ps
static drop         0.32% VDD, 0.33% VSS         1.34% VDD, 1.36% VSS
power, TT           73.4 mW                      457.9 mW with the partitions
mutants             26 of 30 (control 18 of 20)  28 of 30 (control 16 of 20)
lines, branches     97.6%, 97.0%                 97.9%, 97.0%
DRC, LVS            pass, pass                   pass (765 windows), pass
==================  ===========================  ===========================

The first whole run of the top (04:41) read ``signoff/pending`` at its start,
while the two rows of the top's drop were still listed, and would have
failed on them once the drop passed; it was stopped at 05:22 and started
again. The coverage and mutant checks of the partition, run alone with the
partition bench (06:02 to 06:15), caught 28 of 30 mutants (control 19 of
20).

The project's own checks (``make own-checks CHECK_LAYOUT=final``, 06:02 to
07:29, with one flat session at a time) gave the results in the following
table; ``own_checks_summary.txt`` holds the summary.

=======================  =======  ==============================================
Check                    Result   Figure
=======================  =======  ==============================================
scan shift, partition    pass     8 chains, 14,851 flip-flops
scan shift, top          pass     16 chains, 98,464 flip-flops
four-state reset         pass     38 control outputs known after reset
partition ready rule     pass     ready run with the partition probes
flat timing              pass     +49.6 ps setup (func, SS), +12.8 ps hold (FF)
SLVT share               pass     8.3% at most
utilization              pass     52.0% at start, 1.49:1
channels                 pass     11.88 um at most
clock tree               fail     ``u_engine_4`` 40.8 ps before the top's
                                  registers, target 30 ps; others 8.9 to 22.4
layer RC, partition      pass     M2 to M5 within 1.4%
layer RC, top            pass     M6 C -0.4%, M7 C -4.7%
global route             fail     48.8 ps on the worst 1,000 endpoints
stage margins            pass     every stage of both levels (partition
                                  placement databases rebuilt, see below)
top grid drop            pass     0.62% VDD, 0.45% VSS; partitions' pins 0.09%
                                  and 0.11%
=======================  =======  ==============================================

The stage-margin check first failed on the partition, whose placement
databases had been overwritten at 04:10 (section 5). They were rebuilt at
07:32 in a separate build folder from the same netlist (identical to the
byte), floorplan script and set-up at the same thread count; of the cells
that they share with the clock-tree database of 03:49, 92% stand at the same
place, the rest having been moved or resized by the tree step's repair. On
them the check passes at both levels.

The clock-tree miss is a balance of the top's tree: ``u_engine_4``'s clock
pin is reached earlier than the others'. Setup and hold meet with it at
sign-off and in flat timing; the top's tree is not rebuilt.
