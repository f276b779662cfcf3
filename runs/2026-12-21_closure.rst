.. ---------------------------------------------------------------------------
.. 2026-12-21_closure.rst   Violation classes from the first full pass
.. ---------------------------------------------------------------------------

===============================================
Closure of the first full pass, class by class
===============================================

The first full pass (partition routed at 19:19, top at 20:01 on 20
December) left the top with slew, reset-crossing, level and record failures,
the DRC and LVS decks unfinished, and five of the project's own checks
failing. Each class below was traced to its cause, fixed in the committed
scripts or the RTL wrapper, and run again from the stage that changed. The
RTL changed once in between, for the reset crossing and the second-review
case S6 (commit ef0a5eb), so both levels were rebuilt from synthesis.

The layouts named below are the following.

=====================  ==========  ======================================
Layout                 Commit      What changed
=====================  ==========  ======================================
partition 19:19        c15fc66     first full pass (frozen RTL)
partition 22:45        ef0a5eb     RTL of S6, layer RC fitted
partition 23:24        4815f7b     port buffers next to their pins
top 20:01              81e044a     first full pass
top 23:05              ef0a5eb     RTL, layer RC, outline, slew target
top 23:35              4815f7b     partition of 23:24, fabric tree balance
top 23:50              3582c11     rows on the M4 track phase
=====================  ==========  ======================================

1. Frozen partition
===================

The partition of 19:19 (RTL of the first freeze) was judged whole once more
at the start, from a separate checkout so that later rebuilds could not
disturb it. It ended in SIGNOFF PASS at 23:07 (29 checks passed, mutants
26 of 30 caught, DRC on 98 of 486 windows with no violation outside the
stock classes). The summary is in ``rqd_engine_signoff_frozen.txt``.

2. Reset crossing at the top
============================

Cause: synthesis mapped the scan bypass of the core reset synchronizer,
``scan_mode ? rst_async_n : reset_stage2``, to an OA222 whose consensus term
``rst_async_n & reset_stage2`` passes the raw reset with ``scan_mode`` held
at 0, so case analysis could not block it::

    fail reset/rst_core_n: rst_core_n reaches u_engine_0.rst_core_n, which
    is no flip-flop ... and 790 more

Fix: the bypass is now a kept AO22x1 with an INVx1 on its select, both
instantiated in ``rqd_reset_sync`` and set dont_touch by the floorplan
step, since the kit has no two-input multiplexer cell. The same change
registers the synchronized reset once more at the ingress and in each
partition (case S6).

================================  ==============  ==============
Check (top)                       top 20:01       top 23:35
================================  ==============  ==============
crossings reset/rst_core_n        fail (794)      pass
================================  ==============  ==============

Not checked: a glitch of the bypass when ``scan_mode`` changes while both
reset inputs are high, which the consensus term used to hide. The test
procedure must change ``scan_mode`` only while ``rst_core_n`` is asserted.

3. Slew at the top
==================

Cause, first layout: the routed repair prices most nets by a quick
extraction (about 2% off) and repaired to the 320 ps limit itself, so an
INVx1 driving a 68 um channel net ended at 327 ps. Fix: the top's flow
constraints set a 300 ps slew target for every repair.

Cause, second layout: on the top of 23:05, 36 pins of three partition
outputs reached 440 ps. In the partition, global placement had put the
output buffers of ``dout_data[48]``, ``[126]`` and ``[177]`` 136 um from
their pins, on the straight line to their drivers, where every point costs
the same wire. Fix: a hook after global placement moves every port buffer
next to its pin, so the long wire lies inside the partition and is repaired
to its limits there.

=======================  =================  ===============  ==============
Figure                   top 20:01          top 23:05        top 23:35
=======================  =================  ===============  ==============
pins over 320 ps (SS)    5                  36               0
worst slew               327.4 ps           440.4 ps         under 320 ps
=======================  =================  ===============  ==============

4. Shift-mode hold at the AHB outputs
=====================================

Cause: on the top of 23:05 the AHB read-data outputs missed hold in shift
mode by up to 188 ps. In shift mode one tester clock drives both clock
ports and the port budgets count from the mean arrival of all registers,
but the tree builder balances each clock net alone: the fabric tree's
registers were clocked 526 ps before the core tree's, whose registers follow
the partitions' insertion. Fix: after the tree, buffers at the fabric root
bring the fabric's mean arrival to within one buffer of the core's (20
BUFx4, 503 ps, on the top of 23:50).

5. Router shorts at the north partitions
========================================

Cause: with the new outline the north row stood at a y where the M4 track
points inside its 84 nm M5 pins lie 72 nm into the pin, so a wire ending
there reached 3 nm past the pin into the partition's obstruction (29 shorts
on the top of 23:35). Fix: the floorplan script moves each row by whole
rows until every M4 track inside its pins leaves room for the 15 nm wire
end; the north row moved up by 0.27 um.

6. Outline and channels
=======================

The own channel check measured the plain channels along the die's edges
from the die edge (12.96 to 13.12 um against 12 um), while the floorplan
script had kept the limit from the core edge. The edge channels now count
from the die edge.

===========================  ======================  ======================
Figure                       top 20:01               top 23:50
===========================  ======================  ======================
die                          847.58 x 444.96 um      844.99 x 443.07 um
die area (goal 377,200)      377,139 um2             374,390 um2
edge channels (die edge)     12.96 to 13.12 um       11.66 to 11.88 um
partition (goal 47,600)      265.95 x 178.74 um      unchanged
===========================  ======================  ======================

7. Layer RC and global-route correlation
========================================

The fit and its derivation are in Fraser-RQD correlation record. The set-up
had used the kit's layer values unscaled. The scales were fitted per layer
against OpenRCX on the partition of 19:19 (M2 to M5) and the top of 20:01
(M6, M7), and the global-route estimate's capacitance is divided by the
length that it charges over the drawn wire (1.172 in the partition, 1.139
at the top). On the layouts they were fitted on, global route came within
12.5 ps of sign-off on the partition and 13.1 ps on the top (41.2 and 100.4
before). The figures on the new layouts are in section 10.

8. Flat timing across the hierarchy
===================================

The top false-paths setup into the partitions' ``scan_in`` pins in
functional mode. In the flat netlist those are hierarchical pins, where an
exception ends no path, so the flat run timed the scan links between
partitions as functional paths (-987.1 ps). The flat check now puts the same
exception on the 48 leaf inputs behind those pins, with the same proof. On
the layouts of the first pass the flat functional slack at SS became
+49.7 ps, all on real paths.

9. Floorplan stage margin at the top
====================================

The stage check timed the floorplan with no wires, since the cells have no
location yet, and read the top 92.1 ps better than sign-off. It now times
the floorplan on a trial timing-driven placement with the placement stage's
wire repair, between the placed partitions and SRAMs. On the top of 20:01
that read -209.1 ps, 273 ps below sign-off: the estimate is pessimistic,
as a stage ahead of any timing repair should be.

10. Results on the final layouts
================================

To be completed from the whole sign-off runs of both levels.
