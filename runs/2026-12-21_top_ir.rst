.. ---------------------------------------------------------------------------
.. 2026-12-21_top_ir.rst   Drop of the top's grid with the partitions' power
.. ---------------------------------------------------------------------------

=================================================
Drop of the top's grid with the partitions' power
=================================================

1. Finding
==========

The whole sign-off run of the top at 00:40 on 21 December counted the six
partitions at no power, because the partition's own run had not finished
when the top's drop analysis ran, and read 0.46%. A drop-only run at 02:39
on the same layout (top routed at 00:18), with each partition at the 73.2 mW
of its own sign-off run, read 2.747% on VDD (19.2 mV at ``u_engine_1``) and
2.647% on VSS, against the top's share of 1.5%.

2. Cause
========

The drop was reproduced with OpenROAD's ``analyze_power_grid`` on the top's
floorplan database (the grid as built, no standard cells), the sign-off's
bump feed points and layer resistances, and only the six partitions at
73.2 mW each: 19.2 mV (2.75%) at ``u_engine_1``, the figure of the run of
02:39 to the tenth of a millivolt. So the partitions' current alone makes
the drop; the top's cells add nothing at that place.

The power-grid netlist that the same analysis writes (``write_pg_spice``)
shows how a partition draws its current: one node per partition, joined by
1 milliohm to the 49 nodes of its M5 supply pins on the single row through
the partition's centre (y = 101.25 um for ``u_engine_3``). The whole
105 mA of a partition therefore enters its pins on that row, and reaches
it through the few M6 straps and V5 vias nearest to the row and along the
0.12 um M5 pins (3.9 ohm a um). The partition's cells draw that current
along the whole length of the pins, below which the partition's own run
judges the drop (0.39%, fed at its pins). The layout tool's own analysis of
the same grid, which spreads a partition's current over every node of its
pins, read 1.9 mV (0.27%).

3. Grid variants
================

Each variant was built on the same floorplan database and analysed as in
section 2 (partitions alone, the sign-off's analysis model). Pitches are
per net; each strap pair is VSS then VDD.

===================================================  ==========
Grid over the partitions                             Worst drop
===================================================  ==========
M6 0.288 on 5.4, M7 0.544 on 10.8, M8/M9 1.6 on 8.0  2.75%
M8/M9 2.0 on 6.0                                     2.42%
M7 on 5.4                                            2.37%
M6 on 2.7                                            2.00%
M6 on 2.7, M7 on 5.4                                 1.64%
M6 on 2.16, M7 on 5.4                                1.48%
M6 on 1.8, M7 on 5.4                                 1.39%
M6 on 2.7, M7 on 5.4, M9 2.0 on 6.0                  1.41%
M6 on 2.7, M7 on 5.4, M8/M9 2.0 on 6.0 (all die)     1.29%
as above, M6/M7 denser over the partitions only      1.34%
===================================================  ==========

The drop follows the M6 straps over the partitions, which carry the current
to the centre row and drop it onto the pins: halving their pitch takes
0.75 points off, doubling M9 only 0.33. M8 and M9 carry no signal at the
top, and 2.0 um is their widest wire, at the 1.0 um spacing that the rules
ask of it.

The first layout with the denser M6 and M7 over the whole die overflowed
521 tracks at global route (121 on M2, 397 on M4), against 6 before, in the
central channel at (566.6, 245.1) um: the straps took 15% more of M6 there,
and global routing moved wires from M6 down to M2 and M4. That run was
stopped before detailed routing. The grid as built keeps the top grid's M6
and M7 pitch over the channels, and gives the partitions' own macro grid M6
straps on 2.7 um and M7 straps on 5.4 um over each partition
(``flow/fraser_rqd/pdn.tcl``); M8 and M9 are 2.0 um on 6.0 um over the whole
die. The bump feed points under the pads rose from 1,113 to 1,890 on VDD
and from 1,092 to 1,260 on VSS (``signoff/fraser_rqd.power.toml``).

4. Own check
============

``make check-ir-top`` (``scripts/ir_top.py``) analyses the routed top in the
layout tool with every top cell at its power from the top's sign-off run,
each partition at the power of its own run spread over its pins, the kit's
layer resistances and the committed feed points, against the top's share
of 1.5%. On the top routed at 00:18 (old grid) it read 0.538% on VDD and
0.595% on VSS, the worst at a clock buffer of the central channel, and
0.25 to 0.29% at the partitions. It fails on a drop over the limit and on a
missing input (tests in ``tests/test_checks.py``).

5. Result
=========

The figures of the rebuilt top are in the README and in
``fraser_rqd_signoff.txt``.
