==============================================================================
Fraser-RQD integration notes
==============================================================================

Fraser-RQD is one RaptorQ decoder cluster of the packet-FEC offload chip,
delivered as a hardened block (``fraser_rqd``) that contains six copies of
the hardened engine partition (``rqd_engine``). The chip places one cluster
for each 200 Gb/s port. These notes give what the chip level must provide and
what it receives. The ports and registers are specified in Fraser-RQD ports
and registers, and the floorplan and budgets in the Fraser-RQD
specification.


------------------------------------------------------------------------------
1  Outline and pins
------------------------------------------------------------------------------

The block's outline is derived in the Fraser-RQD specification, section 5.2,
at about 807 x 388 um. The outline is fixed at RTL freeze and then given in
the block's LEF. The pin groups are listed in the following table.

================================================ ====== ================================= ==========
Pins                                             Edge   Place                             Layer
================================================ ====== ================================= ==========
``sym_in_*`` (from the classifier), ``ahb_*``,   north  middle of the edge                M7
``clk_core``, ``clk_fabric``, ``rst_core_n``,
``ahb_hresetn``
``sym_out_*`` (to the DMA)                       south  middle of the edge                M7
``pt_in_*`` (from the host interface),           west   40 um centred on the central       M4, M6
``scan_in``, ``scan_en``, ``scan_mode``                 channel
``pt_out_*`` (to the encoder cluster),           east   40 um centred on the central       M4, M6
``scan_out``                                            channel
================================================ ====== ================================= ==========

The block uses every layer within its outline. M1 to M7 carry its signals,
and M8 and M9 carry its power mesh, so the chip routes nothing across the
block. Its supply pins are the M9 straps of the mesh.


------------------------------------------------------------------------------
2  Clocks
------------------------------------------------------------------------------

The chip provides the clocks in the following table.

============== ================== =================================================
Port           Frequency          Requirement
============== ================== =================================================
``clk_core``   820 MHz            also the clock of the classifier's ingress, the
                                  DMA's egress, the host interface's bus and the
                                  encoder cluster's input
``clk_fabric`` 400 MHz            the AHB-Lite bus clock, asynchronous to
                                  ``clk_core``
both           100 MHz in shift   one shift clock on both ports
============== ================== =================================================

The block's port budgets count from the mean clock arrival at its own
registers. The chip balances its clock tree to that arrival, which the
block's Liberty view gives as the insertion delay behind each clock pin. The
block has no divided clock and no generated clock at its ports.


------------------------------------------------------------------------------
3  Resets
------------------------------------------------------------------------------

``rst_core_n`` may be asserted and released at any time. It is asserted
asynchronously inside and released through a two-stage synchronizer, so the
core leaves reset two ``clk_core`` edges after the port is released.

``ahb_hresetn`` must be the AHB-Lite bus reset, asserted and released
synchronously to ``clk_fabric``, as the bus master sees it. The block uses it
directly as a synchronous reset, with no synchronizer of its own, so that it
leaves reset on the same edge as the master and takes a transfer in the first
cycle after reset. A reset that is not synchronous to ``clk_fabric`` can put
the slave into an undefined state.

Either reset can be applied alone. What each one does at every port is listed
in Fraser-RQD ports and registers, section 1. Neither reset reaches the
pass-through.

In ``scan_mode`` the core synchronizer is bypassed, so the tester drives the
core reset directly from ``rst_core_n``.


------------------------------------------------------------------------------
4  Pass-through
------------------------------------------------------------------------------

The host interface's 512-bit bus to the encoder cluster crosses the block
from west to east through two register stages on ``clk_core``. Its latency is
fixed at exactly two cycles, for ``pt_in_valid`` and ``pt_in_data`` alike.
The bus has no handshake, and the block never holds or drops a beat.

The two stages have no reset. After power-up ``pt_out_valid`` is unknown
until two cycles after ``pt_in_valid`` is driven, so the encoder cluster must
not rely on it earlier. Neither reset of the block changes the stages, so the
bus keeps running through a core reset of the decoder. In shift mode the
stages are part of the scan chains, and ``pt_out_`` is undefined until two
cycles after ``scan_en`` falls.

Both ends get 610 ps of the 1,219 ps period outside the block, as input delay
at ``pt_in_`` and output delay at ``pt_out_``. The host interface and the
encoder cluster must meet these at the slow corner.


------------------------------------------------------------------------------
5  Timing at the boundary
------------------------------------------------------------------------------

The block's port budgets are listed in the following table. They are the
delays outside the block, each way, at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV, 35 ps of setup uncertainty and 8 ps of hold uncertainty. Hold is
also checked at the fast corner (FF, 0.77 V, 0 C). Each port is assumed to
be driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

============= ============== =====================
Ports         Clock          Delay outside
============= ============== =====================
``sym_in_*``  ``clk_core``   550 ps
``sym_out_*`` ``clk_core``   490 ps
``ahb_*``     ``clk_fabric`` 1.1 ns
``pt_in_*``   ``clk_core``   610 ps
``pt_out_*``  ``clk_core``   610 ps
``scan_*``    shift          3.0 ns
============= ============== =====================


------------------------------------------------------------------------------
6  Power
------------------------------------------------------------------------------

The chip must provide a bump array over the block that feeds its M8 and M9
mesh. The block's IR budget assumes bumps with 16 um pads and each rail's
bumps 50 um apart, over the whole outline. The same bump positions are given
to sign-off as the grid's sources. The block's static IR drop is at most 2.5%
of the supply on each rail from the bumps to the cells, shared as 1.5% in
the top level and 1.0% in each partition. Drop in the package and the
bumps is outside this budget.

The block's power is estimated at about 310 mW at 820 MHz, of which the
twelve SRAMs of each partition take 30 mW at their assumed 3 mW and 1.5 mW.
This is an estimate from cell counts. The sign-off figure comes from the
workload run on the final netlist, and the SRAM figures rest on the kit's
abstract SRAM models.

The block has one supply, VDD with VSS, and no power domains.


------------------------------------------------------------------------------
7  Start-up
------------------------------------------------------------------------------

After both resets the block takes no symbol until software has prepared it.
The usual sequence is:

1. read STATUS until CORE_RESET is 0
2. write 0 to TABLE_ADDR and the 1,024 words of V0 to V3 to TABLE_DATA
3. write IDLE_TIMEOUT
4. write 1 to IRQ_ENABLE bits as needed
5. write 1 to CTRL.ENABLE

After a core reset alone, steps 1 and 3 are repeated. The tables keep their
contents. After a fabric reset alone, steps 4 and 5 are repeated.


------------------------------------------------------------------------------
8  Hand-off views
------------------------------------------------------------------------------

The views of both levels are written by ``make views`` from the routed
layouts into ``build/views/rqd_engine`` and ``build/views/fraser_rqd``, and
each is read back once by a tool that would use it. The files are listed in
the following table, where ``LEVEL`` is ``rqd_engine`` or ``fraser_rqd``.

=========================== ============================================ =========== ==========
File                        Contents                                     Corner      Mode
=========================== ============================================ =========== ==========
``LEVEL.gds``               the routed layout, merged: the partition     \-           \-
                            with its 12 SRAM cells, the block with its
                            six partitions and 72 SRAM cells
``LEVEL.lef``               abstract with pins, obstructions by layer    \-           \-
                            and the supply pins (partition: M5 straps,
                            block: M9 straps)
``LEVEL_MODE_CORNER.lib``   timing model, one cell                       ``ss``,     ``func``,
                                                                         ``tt``,     ``shift``
                                                                         ``ff``
``LEVEL.v``                 routed netlist without physical-only cells   \-           \-
``LEVEL_physical.v``        routed netlist with the fill, tap and decap  \-           \-
                            cells, and with the supply connections
``LEVEL_nom.spef``          parasitics of the routed layout              ``nom``     \-
``LEVEL_func.sdc``,         the mode's sign-off constraints as           \-           ``func``,
``LEVEL_shift.sdc``         committed                                                ``shift``
=========================== ============================================ =========== ==========

The views listed here were made from the partition layout of 2026-12-20 19:19
and the block layout of 2026-12-20 20:01. Every view follows the layout it
was written from, so they are written again with each new layout.

The scan chains of the block are 16, from ``scan_in[i]`` to ``scan_out[i]``,
each of about 4,700 flip-flops in the estimate. The chains may invert.

8.1  Timing models
~~~~~~~~~~~~~~~~~~

Each model is written in a session of its own, with one corner's libraries
and one mode's constraints loaded, so that no model takes another corner's
delays. The constraints are the mode's sign-off SDC without
``set_driving_cell``, because a model written with the port driver would
count that driver's delay into every arc and show hold better than flat
timing does. The block's models time each partition by the partition's own
model of the same corner and mode. Clock insertion is given by the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock pins.

The corners are SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C) of the kit. The
kit has one set of extraction rules, which sign-off applies at every corner,
so each level has one extraction corner (``nom``), and its SPEF serves all
three.

The SRAM timing in the models rests on the kit's typical-only SRAM model
with a 10% derate, so timing through an SRAM is an estimate. The SDC views
source the sign-off command's SDC helper for ``at_mean_arrival``, which must
be at the same path where they are read. Their times and loads are in ps and
fF, so a session must read a standard-cell library first, since the first
library read sets the units. A session that read the SRAM libraries first
took the loads as pF and the delays as ns.

8.2  Read-back
~~~~~~~~~~~~~~

Every view is read back by the check of ``make views``, which fails on a
missing, empty or unreadable view. The reading of each view is listed in the
following table.

===================== ============================================================
View                  Read-back
===================== ============================================================
GDS                   KLayout: one top cell, the partitions' and SRAMs' placements
                      counted below it
LEF                   OpenROAD ``read_lef``; pins against the netlist's ports,
                      supply pins on their layer, obstructions present
Liberty               OpenSTA ``read_liberty`` and ``report_lib_cell``; OpenROAD
                      ``read_lef`` and ``read_liberty``, and a link of a design
                      with one instance of the level
Netlist               OpenSTA ``read_verilog`` and ``link_design``
Netlist, physical     OpenROAD ``read_verilog`` and ``link_design`` on the LEFs
SPEF                  OpenSTA timing run (netlist, ``read_spef``,
                      ``report_checks``) with no loaded net unannotated
SDC                   OpenSTA timing run of each mode on the netlist and SPEF
===================== ============================================================

The netlist is checked against the GDS by the sign-off run's lvs check of
each level, not by this check.

The kit's SRAMs have an abstract and no layout, so the 12 SRAM cells of each
partition are empty in both GDS files. The chip's GDS must take the SRAM
layout in their place. OpenSTA's ``report_lib_cell`` stops on the clock tree
path arcs, so the check reports each model's summary from a copy without
those two arcs, after the model itself has been read whole.

8.3  Partition model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's functional models are compared with flat timing of the
routed partition (netlist and SPEF of the views) under the same constraints,
by ``make views-compare``. Both are timed by OpenSTA, and every figure counts
from the edge at the clock port: the latest and earliest arrival at each
input that meets setup and hold, the latest and earliest arrival at each
output from a register, the delay from input to output, and the clock
insertion. A difference larger than the clock uncertainty (35 ps) is a
finding.

The worst difference over all ports of the functional models, model minus
flat, is given in the following table in ps, with the port where it occurs.
A negative difference in the latest arrival at an input, or a positive one
in the earliest, means that the model asks more of the driver than the
layout does. The figures were made by ``make views-compare`` on the
partition layout of 2026-12-20 19:19, with the constraints of 2026-12-20
22:38.

================================= ===================== ===================== =====================
Figure                            SS                    TT                    FF
================================= ===================== ===================== =====================
Input, latest arrival for setup   -14.1 (din_data[26])  -10.4 (din_data[26])  -5.8 (din_data[26])
Input, earliest arrival for hold  +15.8 (din_data[64])  +11.4 (din_data[64])  +9.3 (din_data[102])
Output, latest arrival            +1.4 (din_ready)      +1.0 (din_ready)      +0.8 (din_ready)
Output, earliest arrival          -0.8 (dout_data[223]) -0.5 (dout_data[223]) -0.4 (dout_data[31])
Input to output, longest          +0.1 (rst_core_n)     +0.1 (rst_core_n)     +0.1 (rst_core_n)
Input to output, shortest         0.0 (rst_core_n)      0.0 (rst_core_n)      0.0 (rst_core_n)
Clock insertion, latest           -19.1                 -14.9                 -12.5
Clock insertion, earliest         +14.7                 +11.2                 +9.1
================================= ===================== ===================== =====================

No difference reaches the clock uncertainty. At the ports the model is
pessimistic wherever it differs by more than 0.3 ps. The clock tree path arcs
of the models leave out the on-chip variation derate, which flat timing
applies to the clock tree (at SS, 381.3 ps x 1.05 = 400.4 ps latest, 294.5 ps
x 0.95 = 279.8 ps earliest), so their difference is the derate itself. Those
arcs give the insertion that the block's clock tree balances to. OpenSTA times
no path by them, since the clock-to-output arcs and the checks already hold
the insertion.

The shift models, compared under the shift constraints by the same run,
give the same worst differences at the ports. Their clock insertion differs
from flat timing by +15.3 ps (SS), +20.8 ps (TT) and +20.1 ps (FF) at the
latest, and as in the functional mode at the earliest.

Flat timing of the whole block, with each partition's netlist and SPEF, is
checked by a script of the repository.
