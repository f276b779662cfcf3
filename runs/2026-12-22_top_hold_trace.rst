.. ---------------------------------------------------------------------------
.. 2026-12-22_top_hold_trace.rst   Hold of sym_in_k[3] in sign-off and flat
..                                 timing
.. ---------------------------------------------------------------------------

===================================================
Hold of ``sym_in_k[3]`` in sign-off and flat timing
===================================================

1. Finding
==========

The top's worst hold path at the slow corner in the functional mode runs
from the input ``sym_in_k[3]`` into ``u_ingress.skid_beat[288]$_DFF_P_``.
TS reads it at +16.7 ps and the flat timing of the release build reads it
at +37.4 ps. The two differ by 20.66 ps, and all of it is the clock
arrival at the register from which the input budget counts. Flat timing
chose a register inside ``u_engine_0`` as that reference, because it took
the mean clock arrival over the partitions' registers and SRAMs as well as
the top's own. The fault is in the flat timing script, and a fix is given
in section 4 and is in the script.

2. What was run
===============

Both views were run again on 22 December 2026 on the layouts, netlists and
parasitics of the release build (commit 6dd0dc3), reading nothing but
these and writing only into a build folder of their own.

* 05:58 to 06:01 UTC: the sign-off run's own timing script of the top for
  func at SS, copied unchanged up to the second read of the parasitics and
  run in OpenROAD on one thread. The run's own gathering of figures was
  replaced by ``report_checks -path_delay min -from sym_in_k[3] -to`` the
  register's D pin (``-format full_clock_expanded -fields {slew cap input
  fanout}``), the reference register that ``at_mean_arrival`` chose, and
  the registers that its mean was taken over. The session stopped with an
  error at an added ``report_arrival`` call after these reports had been
  written, so the arrivals at single pins come from the flat session.
* 06:01 to 06:27 UTC: the flat timing script up to the second read of the
  parasitics, with the same inputs as the release build's session for
  func at SS (OpenSTA, four threads), and the same reports in place of its
  own.
* 06:28 to 07:11 UTC: the flat timing script with the fix of section 4, in
  full, for func and then shift at SS (section 5).

Both reruns give the figures of the release build's own reports to the
tenth of a ps: +16.7275 ps in sign-off against +16.7 ps in TS, and
+37.3881 ps in flat timing against +37.4 ps in its session of the release
build.

3. The path in both views
=========================

The parts of the path are listed in the following table, in ps, as the two
reruns report them. Early arrivals are used for the launch, late ones for
the capture, each with the 5% derate.

=============================================== ====================================== ======================================================
Part                                            Sign-off (TS view)                     Flat timing
=============================================== ====================================== ======================================================
Reference register of the input delay           ``u_response_fifo.storage[11]``        ``u_engine_0/u_row_reducer.weight[93][2]``
Registers in the mean                           9,102 (top only)                       98,280 (9,102 top, 89,106 partition, 72 SRAM pins)
Mean clock arrival                              647.874                                670.019
Clock arrival at the reference, early           608.2762                               628.9368
Input delay (``-min``)                          0.0                                    0.0
Driver ``BUFx4_ASAP7_75t_R``, delay and slew    3.8143 and 17.889                      3.8143 and 17.889
``load_slew16123`` (``BUFx10``), net to next    30.8317 and 24.5874                    30.8317 and 24.5874
``rebuffer2585`` (``BUFx2``), net to D          44.1513 and 2.0111                     44.1513 and 2.0111
Data path, port to D                            101.5815                               101.5814
Data arrival                                    713.6721                               734.3326
Clock arrival at the register, late             685.1609                               685.1609
Hold uncertainty                                8.0000                                 8.0000
Clock reconvergence pessimism                   0.0000                                 0.0000
Library hold time                               3.7837                                 3.7837
Data required                                   696.9446                               696.9446
Slack                                           +16.7275                               +37.3881
=============================================== ====================================== ======================================================

The data path, the loads (1.91, 23.69 and 4.65 fF), the driver and the
capture clock are equal in both views to 0.1 fs, so the parasitics, the
input driver and the partitions' timing views play no part on this path.
The whole difference is 628.9368 less 608.2762, or 20.6606 ps, which is
37.3881 less 16.7275.

The reports show the reference in both::

    sign-off  608.2762 ^ u_response_fifo.storage[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
              0.0000  608.2762 v input external delay
                      16.7275   slack (MET)
    flat      628.9368 ^ u_engine_0/u_row_reducer.weight[93][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
              0.0000  628.9368 v input external delay
                      37.3881   slack (MET)

4. Cause and fix
================

The constraints set every input and output budget on ``clk_core`` against
``at_mean_arrival clk_core``, which names the register whose clock arrival
(midway between early and late) lies nearest the mean over the registers
that the session holds, leaving out macros. In sign-off each partition is a
macro with its timing view, so the mean is that of the top's 9,102
registers (647.874 ps), as the constraints and the integration notes
(Fraser-RQD integration notes, section 5) intend. Flat timing reads the
partitions' netlists, so their 89,106 registers join the mean, and in
OpenSTA without a layout database the helper finds no macros, so the 72
SRAM clock pins join it too. The partitions' registers see the clock at
669.2 to 674.1 ps on average and their SRAMs at 683.3 to 688.1 ps, which
moves the mean to 670.019 ps and the reference into ``u_engine_0``. Every
one of the top's 9,102 registers sees the clock at the same time in both
views (no difference above 0.1 fs), so the reference alone moved: flat
timing timed the top's port budgets on ``clk_core`` 20.66 ps later than
sign-off does. That gains 20.66 ps of hold and loses as much setup on every
input, and the opposite on every output.

This is not a fault of the sign-off command, whose helper is used as its
help describes, and it does not touch the constraints. The fix holds each
partition's clock at the loads of its ``clk_core`` pin while the
constraints are read, so that the helper sees only the top's registers, and
releases it before any timing is reported. The fabric clock reaches no
partition register in the functional mode and keeps its reference. The
proposed change to ``scripts/flat_timing.tcl`` is::

    @@ -47,10 +47,28 @@
     # The constraints take the built clock tree's arrivals, and pick their port
     # reference registers by them; the parasitics are read again for the
     # constraints' loads.
    +# Port budgets count from the mean arrival at the top's own registers, as at
    +# sign-off, where each partition is its timing view. The clock is therefore
    +# held at each partition's clock pin while the constraints are read, so that
    +# the partitions' registers and SRAMs are left out of that mean.
    +set block_clock_loads {}
    +foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
    +    set net [get_nets -quiet $instance/clk_core]
    +    if {$net eq ""} {
    +        error "no clock net clk_core inside $instance"
    +    }
    +    lappend block_clock_loads {*}[get_pins -of_objects $net -filter "direction == input && !is_hierarchical"]
    +}
    +if {[llength $block_clock_loads] > 0} {
    +    set_case_analysis 0 $block_clock_loads
    +}
     set ::clock_tree_built 1
     foreach sdc $::env(FLAT_SDC) {
         read_sdc $sdc
     }
    +if {[llength $block_clock_loads] > 0} {
    +    unset_case_analysis $block_clock_loads
    +}
     read_parasitics

Each partition's ``clk_core`` net has one leaf load, its root clock buffer
(``u_engine_0/clkbuf_0_clk_core/A``). A probe session of one partition
confirmed that a constant there leaves all 14,863 of its register and SRAM
clock pins without a clock and that all of them get it back when the
constant is removed. The partition session of the clock tree check passes
no partition instance and is unchanged, and that check reads only clock
arrivals, which the constant does not touch once it is removed.

5. Figures after the fix
========================

The fixed script was run in full, as the check runs it, for func at SS
from 06:28 to 06:53 UTC and for shift at SS from 06:53 to 07:11 UTC, on the
same inputs as the release build's sessions. Both now count the input
budget from the same early arrival as TS, 608.3 ps in func and 608.7 ps in
shift, where TS names ``u_ctl_bridge.g_irq_line[1].pending`` (the shift
session's log does not name its register), and the slack of the path
equals that of TS. The session figures before and after the fix are listed in the
following table, in ps.

====== ====== ============== ============= ============= ===========
Mode   Corner Figure         Before        After         TS
====== ====== ============== ============= ============= ===========
func   SS     setup WNS      +48.8         +48.8         +48.8
func   SS     hold WNS       +37.4         +16.7         +16.7
shift  SS     setup WNS      +3,173.7      +3,173.7      +3,173.7
shift  SS     hold WNS       +37.0         +17.1         +17.1
shift  SS     removal, worst +258.2        +238.3        +238.3
====== ====== ============== ============= ============= ===========

In func at SS the worst hold path is now ``sym_in_k[3]`` at +16.7275 ps,
as in TS, and in shift at SS the same path at +17.1263 ps against
+17.126 ps in TS. The removal figure is ``ahb_hresetn`` into
``u_fabric_reset_at_core.reset_stage1``. Both worst setup paths are on
``clk_fabric`` or into its registers and do not move. The ingress clock
gate's enable, which stood seventh in the release build's ``clk_core``
setup list at +74.5 ps, leaves the list of the ten worst, whose last entry
is +85.5 ps.

The fix moves every port path on ``clk_core`` in func and on ``shift`` in
shift mode, by the same distance between the two reference registers at
each corner: inputs lose hold and gain setup, outputs the opposite. The
sessions at TT and FF were not run again. Their worst hold paths in the
release build are inside the partitions (+25.4 ps at TT, +10.0 ps at FF,
in both modes), and TS reads the input path at +16.5 ps (func, TT),
+19.0 ps (shift, TT) and +19.5 ps (func, FF), so the TT figures are
expected to fall to about those of TS and the FF figures to stay. The
integration notes' table of flat timing (section 5) and their list of open
differences (section 9) hold the figures from before the fix.

6. Not checked
==============

* The TT and FF sessions of both modes with the fix (section 5).
* Setup of the port paths on ``clk_core`` after the fix beyond the ten
  worst of each group, which the script's reports list.
* The flat check's ``make`` target itself in this trace. The fixed script
  was run directly with the environment that ``scripts/flat_timing.py``
  builds for those sessions.
* The partitions' timing views against flat timing on other paths. This
  path passes no partition.
* Neither timer credits clock reconvergence pessimism between the reference
  register and the capture register, although their trees share the
  buffers down to ``clkbuf_8_2_0_clk_core`` (409.1 ps early, 458.8 ps late
  in both views). That is the timer's own method, equal in both views, and
  was left as it is.
