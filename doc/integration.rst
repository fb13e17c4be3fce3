Chip integration
================

The subsystem is delivered as one hard macro, ``pta_top``, built in ASAP7 with
four instances of the adapter block and one hub block inside it. It connects to
the SoC fabric on its north edge, to the four USB4 transport layers on its south
edge and to the APB configuration bus on its west edge. It is delivered in two
revisions, base and final, with the same outline, pins and power pins, so either
drops into the same place in the chip.

Levels and views
----------------

=========== ============================================= ======================
level       contents                                      used by integration as
=========== ============================================= ======================
pta_top     hub, four adapters, APB bridge, register      hard macro
            file, synchronizers, root clock gates
pta_hub     fabric intake and routing, eight 64x256        inside pta_top only
            SRAMs, upstream merge
pta_adapter segmentation and reassembly, six 256x64        inside pta_top only
            SRAMs, ordering tracker
=========== ============================================= ======================

The chip sees only ``pta_top``. The abstracts of the hub and adapter are part of
the hand-off for flat timing and debug, not for placement.

Hand-off views
~~~~~~~~~~~~~~

Each revision is handed over with the following views of ``pta_top``, and the same
set for ``pta_hub`` and ``pta_adapter``.

============ ==================================================================
view         contents
============ ==================================================================
GDS          merged layout with the SRAMs and partitions in place
LEF          abstract: outline, pins, power pins, obstructions on M1 to M9
Liberty      timing model at SS (0.63 V, 100 C), TT and FF, one file per corner
netlist      routed Verilog netlist with scan inserted
SPEF         extracted parasitics, one file per corner
SDC          one file per mode: ``func`` and ``shift``
============ ==================================================================

The macro has no combinational path from an input to an output.
``tpN_tx_ready`` and ``fab_up_ready`` reach their output registers through a
buffer tree and one gate, so theirs are the longest input arcs in the Liberty
views. Timing figures that rest on the SRAMs' typical-only views carry a 10%
derate and are estimates.

``make handoff`` builds the views of both revisions into ``build/handoff/base/``
and ``build/handoff/final/`` from each revision's routed databases and sign-off
runs. Nothing of it is committed. Each run makes the revision's folder afresh, so
no earlier file can stand in for a view that can no longer be made, and fails
with a non-zero exit if any view is missing or empty.

===================== ======= ===================================================
file                  view    made from
===================== ======= ===================================================
``LEVEL.gds``         GDS     the level's final GDS from the flow; that of
                              ``pta_top`` holds the partitions' layouts merged in
``LEVEL.v``           netlist the level's final netlist from the flow, with the
                              scan chains stitched, as signed off
``LEVEL.lef``         LEF     ``pta_top``: written from its routed database;
                              a partition: the abstract that the top was built
                              and signed off with, whose supply pins are cut
                              into pieces at the top's strap pitch
``LEVEL_CORNER.lib``  Liberty written from the routed database, in a session of
                              its own for each corner
``LEVEL_CORNER.spef`` SPEF    the extraction of the level's sign-off run
``LEVEL_MODE.sdc``    SDC     the level's constraints, read in that mode on the
                              routed database and written out flat
``MANIFEST.csv``              every file above, with its size and checksum
===================== ======= ===================================================

LEVEL is ``pta_top``, ``pta_hub`` or ``pta_adapter``, CORNER is ``ss``, ``tt`` or
``ff`` (sign-off's SS, TT and FF) and MODE is ``func`` or ``shift``.

Each Liberty view is written with one corner's cells and parasitics loaded,
because a session with several corners gives the fast view the slow corner's
clock-to-output delays. The constraints are read without their
``set_driving_cell`` lines, since the model would otherwise count the driving
buffer into every arc from an input, and without a mode, so that the scan
controls are free and a view holds the shift arcs as well as the functional ones,
at the functional periods. The top's views are timed with the partitions' views
of the same revision and corner. Path exceptions with ``-through`` or ``-to`` are
not carried into a model. At the top these are the bounds between ``clk`` and
``pclk``, which lie between registers inside the macro, so no port arc depends on
them.

The SPEF files are copied from each level's sign-off extraction. ASAP7 has one set
of extraction rules, so the three corners' files are identical and the corners
differ only in the cells' Liberty.

The SDC files are written by the timer once the constraints have been read on the
routed database at SS with clocks propagated. Their port delays count from a named
register clock pin near the mean clock arrival (``-reference_pin``), as at
sign-off. Times are in ps and capacitances in fF, the units of the Liberty files.
In a partition the register named can differ from sign-off's choice among
registers of equal arrival (in the adapter both read 216.9 ps at SS), which leaves
every budget as it was.

The SRAMs (``fakeram_256x64`` and ``fakeram7_64x256``) are the platform's abstract
memories and have no layout. They stand in each GDS as empty cells of their own
name, and the chip's merge must supply the memories' layout.

The manifest has one row a file:

================ ===============================================================
column           contents
================ ===============================================================
file             name in the revision's folder
revision         ``base`` or ``final``
level            ``pta_top``, ``pta_hub`` or ``pta_adapter``
view             ``gds``, ``netlist``, ``lef``, ``liberty``, ``spef`` or ``sdc``
corner, mode     the view's corner or mode, where it has one
bytes, sha256    size and SHA-256 checksum
source           the file copied, or the script and database that wrote it
database         the flow's results folder that holds the level's routed database
signoff_run      the sign-off run that judged that database
verdict          that run's verdict
commit           the project's commit, marked ``+modified`` where the constraints
                 or the hand-off scripts differ from it
================ ===============================================================

Each revision takes its levels from these builds and sign-off runs, which are
variables of the make rules:

=========== ================================= =================================
level       base                              final
=========== ================================= =================================
pta_adapter ``build/flow``, variant base,     ``build/flow-final``, variant
            run ``pta_adapter-base``          final, run ``pta_adapter-final``
pta_hub     ``build/flow``, variant base,     as base
            run ``pta_hub-base``
pta_top     ``build/flow``, variant base,     ``build/flow-final``, variant
            run ``pta_top-base``              final, run ``pta_top-final``
=========== ================================= =================================

Besides a missing or empty view, the target fails when a level's sign-off run has
no report, when that run recorded another final DEF or GDS than the one handed
over, when the top's run read another partition GDS or LEF than the one handed
over, and when a partition's cell in the top's GDS differs from that partition's
own GDS in its shapes per layer, its instances or its box. A verdict other than
PASS is written into the manifest and does not stop the target, because a
revision that is not signed off is still handed over from its best routed
database.

For release 1.1 ``make handoff`` made all 33 views of each revision from the
sign-off runs of the release (the partitions' at 260e055 and c5fb671, the
tops' at 0d40869), in the clone that made them. The manifests record every
run as PASS. The manifests' commit column gives that clone's checkout
(0d40869) for every view. At commit b437b06 the target had
been seen to fail with every sign-off run pointed at an empty folder, with one
timing view emptied, and with the final adapter's GDS given in place of the
base adapter's.

Clocks
------

======== ========================== ===============================================
clock    frequency                  notes
======== ========================== ===============================================
clk      1.125 GHz (888.8 ps)       all traffic, register file and status
pclk     100 MHz                    APB only, asynchronous to clk
======== ========================== ===============================================

``pclk`` may stop between APB accesses, after the edge that samples PREADY
high, and must run again from the setup phase of the next access. ``apb_irq`` is
registered on ``pclk``, so it follows the interrupt status only while ``pclk``
runs.

In shift mode both clocks run at 10 ns. The chip must give ``clk`` a setup
uncertainty of no more than 27 ps and a hold uncertainty of no more than 8 ps at
the macro pin.

The macro gates its own partitions. Five root clock gates (one per adapter, one
for the hub) sit inside ``pta_top`` and are controlled by the CLOCK_EN register
through a stop handshake, so the chip provides one free-running ``clk`` and needs
no gating of its own. The gates are held open during the clk reset and while
``test_mode`` is high.

The macro's clock tree balances register arrivals across its levels, and its
Liberty view gives the insertion delay from the ``clk`` pin. The chip balances
against that figure like any other macro's.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized inside
the macro. The chip must hold ``rst_n`` low for at least 48 ``clk`` cycles and
``presetn`` low for at least 4 ``pclk`` cycles, with ``clk`` and ``pclk``
running. They may be asserted in any order and at any time.

A ``rst_n`` reset takes every port and path down. Afterwards software must
reinitialise both ends of each tunnel link, because the far side's credits and
sequence numbers no longer match, and may enable them again only once no packet
sent before the reset can still arrive at either end. A ``presetn`` reset alone
touches only the APB bridge. Reset latencies and each reset's effect are given
in the interface specification.

Port timing
-----------

================================= ============= ============= ===============
ports                             input delay   output delay  clock
================================= ============= ============= ===============
tpN_tx_*, tpN_rx_*                320 ps        355 ps        clk
fab_dn_*, fab_up_*                445 ps        445 ps        clk
apb_*                             4 ns          4 ns          pclk
scan_in, scan_out, scan_en        4 ns          4 ns          shift mode
test_mode                         static
================================= ============= ============= ===============

The budgets count from the mean clock arrival at the macro's port registers.
Inputs are timed with a BUFx2_ASAP7_75t_L as driver and outputs with a load of
5 fF. The chip must meet the rest of each cycle outside the macro. Hold is
checked with zero minimum delay on every port.

``tpN_tx_ready`` and ``fab_up_ready`` act on the output registers in the cycle
they arrive, and the transport layer and fabric see standard valid/ready
handshakes with one exception. When software disables a port, ``tpN_tx_valid``
may fall before its word is taken, because the packet in progress is abandoned.
When software stops every port, the hub's stop completes only once every
upstream TLP that has reached the hub has gone out on ``fab_up``, so it waits
for ``fab_up_accept``. ``tpN_rx_ready`` and ``fab_dn_ready`` come from flops.

Physical data
-------------

Outline and pins
~~~~~~~~~~~~~~~~

The macro is a rectangle of 581.904 x 232.740 um (2.5:1), the frozen outline
that both revisions keep; its LEF gives the same size. Pins lie on the edges
that face the blocks they connect to:

========== ====================================================================
edge       pins
========== ====================================================================
north      fab_*, above the hub's centre; the hub's scan_in and scan_out
           [19:16] beside them
south      tpN_* under adapter N (west to east: 0 to 3), two groups of 68 each;
           adapter N's scan_in and scan_out [4*N+3:4*N] beside them
west       clk, rst_n, pclk, presetn, apb_*, test_mode, scan_en, and the top's
           own scan_in and scan_out [21:20]
east       none
========== ====================================================================

The pin sides above are read from the base top's routed DEF. Signal pins are
on M5 (north and south edges) and M4 (west edge), one per track on the north
and south edges. The macro routes signals on M1 to M7. M8 and M9 hold its
power mesh, so the chip routes no signal over the macro.

Keep-out for the reference PLL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A square at the north-east corner of the outline, a sixth of its height on a
side (38.790 x 38.790 um; its corners are under Physical views, Keep-out for
the reference PLL), holds no cell, wire or power strap of the macro. It is
reserved for the reference PLL of the USB4 PHY complex, and the LEF shows it
as a region with no obstruction on any layer.

Power
~~~~~

The macro has one supply (VDD) and one ground (VSS). Its top power layers are an
M8 and M9 mesh, fed from bumps 50 um apart on each rail, and the chip connects
at the M9 straps under its bumps. The IR-drop limit of 3% per rail is shared as
1% inside each partition and 2% from the bumps to the partitions, so the macro
meets 3% from its bumps. The chip's drop above the bumps is not included. For
SRAM power the analysis takes 1.5 mW for each 256x64 and 2 mW for each 64x256.

Scan
----

The macro is full scan, with 22 chains, all shifting at 100 MHz:

================ ==============================================================
scan_in bits     chains
================ ==============================================================
[4*N+3:4*N]      adapter N (N = 0 to 3), four chains each
[19:16]          hub, four chains
[20]             top, clk domain
[21]             top, pclk domain
================ ==============================================================

``scan_out`` follows the same order. ``scan_en`` and ``test_mode`` are held at 1
during shift. ``test_mode`` opens every clock gate, so each chain shifts on its
own free-running clock. Chains stay within one clock and one partition, so the
chip's scan controller needs no lockup latch between them.

Software bring-up
-----------------

After both resets have ended:

#. Read ID (0x50544101) to check the macro.
#. Write HUB_COMPLETER_ID, and each port's windows and bus range (HUB_MEM_*,
   HUB_IO_*, HUB_BUS).
#. Write each adapter's AD_COMPLETER_ID and initial credits (AD_CREDIT_P,
   AD_CREDIT_NP, AD_CREDIT_CPL), at least 18, 4 and 18 and no larger than the
   far side's reassembly space (112, 32 and 112 lines for another such adapter).
#. Set AD_CTRL[0] (port enable) and then AD_CTRL[3:1] (path enables) of each
   adapter in use, and bring up the far side of each link the same way.
#. Set HUB_PORT_CTRL[0] of each port in use. Traffic now flows.
#. Enable the interrupts wanted in IRQ_ENABLE.

The fabric must keep at most 17 non-posted requests outstanding to each port
(``TRACKER_DEPTH`` + 5 at the built depth of 12), and fewer under the conditions
that the interface specification gives (Outstanding non-posted requests), and
must end by its completion timeout any request that was on a link when its
port was disabled or the macro was reset, because such a request gets no
completion. Unused adapters can be stopped by clearing their CLOCK_EN bits.
Disabling, flushing, stopping and restarting a port, the rule for enabling both
ends of a link again, and the known limitation on stopping every port while a
broadcast message waits are described in the interface specification.

Integration with the views
--------------------------

Placement and pins
~~~~~~~~~~~~~~~~~~

The LEF of ``pta_top`` gives the outline as 581.904 x 232.740 um. Its signal pins
lie on three edges, as the base revision's LEF has them:

====== ====== ===== ============================================================
edge   layer  pins  ports
====== ====== ===== ============================================================
south  M5     576   ``tpN_tx_*`` and ``tpN_rx_*`` under adapter N (68 each way),
                    with ``scan_in`` and ``scan_out`` [4*N+3:4*N] beside them
north  M5     529   ``fab_dn_*`` (259) and ``fab_up_*`` (262) above the hub,
                    with ``scan_in`` and ``scan_out`` [19:16]
west   M4     96    ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``apb_*`` (86),
                    ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
                    [21:20]
east   none
====== ====== ===== ============================================================

The top's SDC files hold the port budgets, driver and load given under Port timing.
The partitions' budgets matter only for flat timing inside the macro. In ``func``
they are:

=========== ================================================================= ======== ========
level       ports                                                             input    output
=========== ================================================================= ======== ========
pta_adapter ``tp_tx_ready``, ``tp_rx_valid``, ``tp_rx_sop*``, ``tp_rx_data*`` 365 ps
pta_adapter ``tp_tx_valid``, ``tp_tx_sop*``, ``tp_tx_data*``, ``tp_rx_ready``          380 ps
pta_adapter ``rst_n``, ``up_ready*``, ``cfg_*``                               488.8 ps
pta_adapter ``dn_ready*``, ``up_valid``, ``up_data*``, ``up_last``, ``sts_*``          488.8 ps
pta_adapter ``dn_valid``, ``dn_data*``, ``dn_last``                           622.2 ps
pta_hub     ``fab_*``                                                         512 ps   470 ps
pta_hub     ``rst_n``, ``pN_dn_ready*``, ``pN_up_valid``, ``pN_up_data*``,    488.8 ps
            ``pN_up_last``, ``cfg_*``
pta_hub     ``pN_up_ready*``, ``sts_*``                                                488.8 ps
pta_hub     ``pN_dn_valid``, ``pN_dn_data*``, ``pN_dn_last``                           355.5 ps
both        ``scan_in*``, ``scan_en``, ``test_mode``                          222.2 ps
both        ``scan_out*``                                                              222.2 ps
=========== ================================================================= ======== ========

In each partition's own run, the hub's fabric inputs carry 42 ps more (max only)
for the top's clock skew against the hub at SS, and the adapter's transport
inputs 20 ps more (max only) for the later clock at its pins at FF (runs 011
and 014); the table includes them. In ``shift`` every budget follows the 10 ns period.

Keep-out for the reference PLL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The keep-out is the square from (543.114, 193.950) to (581.904, 232.740) um,
38.790 um on a side. In the top's database it is a hard placement blockage with
routing obstructions on M1 to M9 and Pad, and no cell, wire or supply strap lies
in it, since the M9 straps of the columns under it end at y = 192.950 um. The LEF
cuts every layer's obstruction around the square, so the chip's tools see it free
and the reference PLL is placed in it. Its wires leave the square across the
macro's north or east edge, because the macro is obstructed on every layer around
it.

Power and IR drop
~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on M9, 58 straps each, 1.6 um wide at a 10 um pitch
with the two rails interleaved. The chip feeds them from bumps 50 um apart on each
rail, each a 16 um pad over the straps under it, at the points that the top's
sign-off configuration lists as supply sources. Bumps at other points need a new
analysis of the top. The sign-off runs of ``make signoff`` at a61d99e read these
static drops on the worst rail:

=========== ======= ===================
level       limit   drop
=========== ======= ===================
pta_adapter 1%      0.86% (5.4 mV)
pta_hub     1%      0.59% (3.7 mV)
pta_top     2%      0.65% (4.1 mV)
=========== ======= ===================

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk`` and ``pclk`` are the only clocks, each defined on its own port. The
Liberty view of ``pta_top`` gives their insertion delays as clock tree paths, at
SS with the fastest input slew 484 to 553 ps for ``clk`` and 148 to 157 ps for
``pclk`` (base revision, commit b437b06). The chip balances its tree against these
figures.

``rst_n`` and ``presetn`` have no hold check and a maximum delay of one ``clk``
period from the pin, counted without clock latency, because they reach only the
clear pins of the reset synchronizers. No view carries the minimum low times given
under Resets, so the chip's reset logic must meet them by design.

Scan and test controls
~~~~~~~~~~~~~~~~~~~~~~

The ``func`` SDC holds ``scan_en`` and ``test_mode`` at 0 by case analysis. The
``shift`` SDC holds both at 1, runs both clocks at 10 ns and gives every port 4 ns
each way. ``test_mode`` must stay high through the whole scan test, since it keeps
every clock gate open. The chains, counted in the hand-off netlists at commit
b437b06 from each ``scan_out`` back to its ``scan_in``, hold these flops:

============= ============= ===================== ====================
chains        ``scan_in``   base                  final
============= ============= ===================== ====================
adapter N     [4*N+3:4*N]   1,430 each            1,478 each
hub           [19:16]       1,324, 1,324, 1,324   unchanged
                            and 1,323
top, clk      [20]          4,313                 unchanged
top, pclk     [21]          98                    unchanged
============= ============= ===================== ====================

A load of the longest chain takes 4,313 shift cycles, 43.1 us at 100 MHz. The scan
flops have only an inverted output, so the data invert from flop to flop, and
pattern generation takes the order and polarity of each chain from the netlist.

Routing layers
~~~~~~~~~~~~~~

The top routes signals up to M7 and its partitions up to M6. M8 and M9 carry only
the power mesh. The LEF of ``pta_top`` obstructs M1 to M9 over the
whole outline outside the keep-out, so the chip routes no wire over the macro and
meets its signal pins at the edges on M4 and M5.

Differences between the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two revisions differ only in the adapters' netlists and layouts. The outline,
pins, supply pins, partition places and SRAM places are the base revision's, which
the outline comparison checks, so either revision drops into the same place. The
final top is the base top's routed database before fill, taken through an ECO
stage with the final adapters' views (a buffer beside any final adapter input
whose slew comes within 10% of its limit; none on the current layouts), then
filled and merged with the final adapters' layouts and the base hub's. Its own
netlist and wires are therefore the base top's, which its sign-off run checks
against that database.

=========== ==================== ========== =================================
view        pta_adapter          pta_hub    pta_top
=========== ==================== ========== =================================
GDS         changed              the same   changed in the merged adapters
netlist     changed              the same   the same
LEF         the same outline,    the same   the same
            pins and supply pins
Liberty     changed              the same   changed where arcs pass through
                                            the adapters
SPEF        changed              the same   the same
SDC         changed in the       the same   the same
            instances that the
            exceptions name
=========== ==================== ========== =================================
