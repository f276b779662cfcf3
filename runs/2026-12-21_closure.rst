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
top 23:47              3582c11     rows on the M4 track phase
partition 00:11        dd58680     route ECO of the partition of 23:24
top 00:18              dd58680     partition of 00:11, final layout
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
BUFx4, 503 ps, on the top of 23:47).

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
Figure                       top 20:01               top 23:47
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
before). The figures on the new layouts are in section 11.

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

10. Route ECO of the partition
==============================

Cause: the partition of 23:24 left one V4 cut spacing between two signal
nets that the router's own iterations no longer touched, and the sign-off
routing check failed on it::

    fail rules/Lef58CutSpacingTable/V4: 1 in .../routing/violations.txt:
    _061266_ and _061288_ at 35.460 79.428 um

Fix: after the repair on extracted routes, a scripted ECO takes the nets
that the router's report names, destroys their wires, routes them again on
their guides and checks again, for up to three rounds. On that partition one
round left no violation; on the top, which had none, it does nothing.

11. Results on the final layouts
================================

The whole sign-off runs on the final layouts (commit dd58680) gave the
figures in the following table.

=====================================  ===================  ===================
Figure                                 partition            top
=====================================  ===================  ===================
verdict                                SIGNOFF PASS         FAIL, levels [1]
setup, func, SS                        +41.9 ps             +43.9 ps
hold, func, FF                         +10.2 ps             +13.1 ps
setup, shift, SS                       +4,498 ps            +2,798 ps
static IR drop                         0.39%                0.46% [2]
router violations after the ECO        0                    0
DRC outside the stock classes          0                    0
cells synthesized / placed             68,424 / 82,862      22,229 / 52,323
power (sign-off estimate)              73.2 mW              17.5 mW [3]
=====================================  ===================  ===================

[1] every other check passed, DRC and LVS included, and the goals are open
on the two throughput figures. The partition's own run started ten seconds
after the top's, so no judged partition stood under ``build/signoff`` when
the top's run began. Run alone at 02:47, after the partition's SIGNOFF
PASS, the levels check passed.

[2] with the partitions at zero power, as the configuration then stood. An
IR-only run at 02:39, with each partition's 73.2 mW given to the top's
analysis, gave 2.75% on VDD and 2.65% on VSS at ``u_engine_1``, against the
top's share of 1.5%. That item is pending; the grid must be strengthened.

[3] the top's own cells only; each partition adds its 73.2 mW.

The project's own checks on the same layouts gave the results in the
following table (``make own-checks CHECK_LAYOUT=final``, run from 02:48).

=======================  =======  ==============================================
Check                    Result   Figure
=======================  =======  ==============================================
scan shift, partition    pass     8 chains, 14,851 flip-flops
scan shift, top          pass     16 chains, 98,464 flip-flops
four-state reset         pass     38 control outputs known after reset
partition ready rule     pass     ready run with the partition probes
flat timing              fail     -29.2 ps (func, SS) on ``ahb_hresetn`` to
                                  ``ahb_irq`` alone, +21.9 ps on all else
SLVT share               pass     8.4% at most
utilization              pass     52.0% at start, 1.49:1
channels                 pass     11.88 um at most
clock tree               pass     partitions 7.1 to 20.5 ps before the top
layer RC                 fail     M2 C +23.8%, all else within 1.3%
global route             pass     27.3 ps on the worst 1,000 endpoints
stage margins            pass     every stage of both levels
=======================  =======  ==============================================

The flat miss is a port-to-port path through the top alone: the flat session
takes the input and output references to one fabric register's clock pin
with early and late derates 79 ps apart, after the fabric tree was
lengthened to balance the core tree (section 4), where the top's sign-off
times the same path at +49.9 ps. ``ahb_irq`` stays combinational from
``ahb_hresetn``. The layer RC miss is M2's capacitance, which fell 19% per
um between the layout that the factors were fitted on and the rebuilt one.
Both stand in ``signoff/pending``. The summary is in
``own_checks_summary.txt``.
