Closure record
==============

The subsystem is built in two revisions in one frozen outline. The base
revision is the design as specified. The final revision adds the relaxed-ordering
and ID-based-ordering pass rules to the adapter (``eco/``). Its hub is the base
hub, and its top is the base top's routed database taken through an ECO stage
with the final adapters' views, then filled and merged with the final adapters'
layouts. Every figure below names the sign-off run and the commit that made it.
The sign-off command's whole runs are the only verdicts. The project's own
checks (``doc/checks.rst``) cover what it leaves out.

Paths that touch the SRAMs are estimates, because the SRAMs have a typical view
only. They carry a 10% derate of their own in every corner (specification,
Timing corners), and the sign-off command notes them as estimates in every run.
The SRAMs' power is the figure that the integration notes give for each macro,
not a measurement.

State at this record
--------------------

=================== ============ ================================================
level               revision     state
=================== ============ ================================================
pta_adapter         base         SIGNOFF PASS, run ``pta_adapter-base`` at 260e055
pta_adapter         final        SIGNOFF PASS, run ``pta_adapter-final`` at 260e055
pta_hub             both         SIGNOFF PASS, run ``pta_hub-base`` at c5fb671
pta_top             base         SIGNOFF OPEN at 303e388: slack open on the
                                 fabric window alone, 28 checks passed
pta_top             final        SIGNOFF OPEN at 5d84145: slack open on the
                                 fabric window alone, 29 checks passed
=================== ============ ================================================

The runs are the steps of ``make signoff`` in one clean clone with an empty
build folder. Every layout of both revisions was built at 260e055 (664 s).
The hub and both tops were laid out again after the hub's tree spacing
(c5fb671) and the final top's ECO stage (8a20efb) came in, and the final top
once more after the stage's repairs of run 019 (5d84145). The adapters'
layouts were kept, since nothing that they are built from changed. The three
partition runs went side by side at four threads, the tops one after the
other at twelve. A run's commit is the clone's checkout when it started, and
each level's inputs at that commit are those of the release.

Partitions
----------

Every check of the three partition runs passed: timing in both modes at every
corner, electrical, clocks, IR, power, DRC on the deck's sampled windows, LVS
by the metal trace, the bench, gate-level simulation, coverage and mutants,
equivalence and the rtl check, and for the final adapter the frozen outline
and the two bench goals. The rtl check passes since the framing fix (run 017).
The hub's tree now has its buffers at most 60 um apart (run 018), which cost
the hub 15 ps of its own setup margin (+21.4 ps at 649f0a9, +6.4 ps now).

.. include:: closure_figures.rst

Top level
---------

The base top's whole run (303e388) passed 28 checks, DRC on the deck's
sampled windows, LVS by the metal trace, IR (0.55% on VDD, 0.55% on VSS, at
most 2% at the bump pattern), power (209.0 mW on the workload, each partition
counted with its own run's power), levels (both partitions' runs pass on the
same GDS and RTL), the bench, gate-level simulation, coverage and mutants
among them. Its slack check is open on the fabric window alone: setup at SS
-4.2 ps on fab_dn_data[190] into u_hub (2 of 12,488 endpoints, -4.7 ps in
all), and hold at FF -1.5 ps on fab_dn_data[152] into u_hub (3 endpoints,
-3.0 ps in all), in both modes. Neither path has a cell besides the held port
buffer.

The final top's whole run (5d84145) reads the base top's routed database with
the final adapters' views, after the ECO stage of run 019 (13 buffers beside
final adapter pins near their slew limit, 4 delay cells before the adapters'
tp_tx_ready inputs). It passed 29 checks: frozen (the ECO stage's 17 cells and the 14 cells whose
input they now drive excepted; no cell moved, resized or removed),
electrical, DRC, LVS, IR (0.55% on VDD, 0.55% on VSS), power (210.5 mW) and
levels among them. Its slack check is open on the same fabric window as the
base top's, with the same figures; the transport inputs into the final
adapters meet hold at FF with the ECO stage's delay cells.

Flat timing of the base layouts (both netlists and their sign-off SPEF,
``scripts/flat_timing.sh``) counts port delays from the mean of every level's
registers, which the top's tree puts 14.9 ps after the top's own mean at SS
and 28.1 ps after it at FF, since it clocks the adapters 10 to 34 ps (SS) and
24 to 41 ps (FF) after the top's registers. It reads setup at SS at -18.5 ps
on fab_dn_data[190] and -1.1 ps on tp3_tx_ready, and passes at FF (hold
+11.6 ps, +17.6 ps on the fabric inputs, +19.4 ps on the transport inputs).
On the final layouts it reads -18.1 ps and -11.0 ps at SS on the same two
inputs (tp3_tx_ready now behind the ECO stage's delay cell) and passes at FF
(hold +11.6 ps).

The fabric window
~~~~~~~~~~~~~~~~~

Every input from the fabric runs from its port through one port buffer into
the hub, so its window is set by the clocks: the input delay counts from the
top's mean register arrival, and the capture is the hub's clock pin plus the
hub's own tree, which its timing view carries. With the stock spacing the
hub's tree had few buffers and long wires, whose delay scales less from SS to
FF than the top's cells, and the hub was late at FF. At 260e055 the top missed
by 14.7 ps of setup and 27.9 ps of hold. With the hub's buffers at most 60 um
apart the misses are 4.2 and 1.5 ps. The top's tree insertion, on which the
5% OCV acts without common-path credit against the input reference, moved
from 568 to 840 ps at SS between builds of the trials, and with it the
window. Per input the window of the worst inputs is 4 to 9 ps wide. Run 018
gives the trials: three tree spacings of the hub, the top's tree without delay
cells, a larger hold margin in the top's routed repair, and a per-input ECO
(the port buffer beside its port gains 11.5 ps of setup for 4.1 ps of hold on
one input, but a neighbouring input moved by 2.7 ps and no cell step was fine
enough for another). Before them, run 014 and a trial that moved the fabric
margin into the hub's own run had not closed it either.

Mutant survivors
----------------

Every mutants check passed its rate, and each left survivors, for which no
better test has been written yet (the run's mutants.csv names each):

================= ======================== ================================================
run               caught (all, control)    surviving mutants, by the logic they reach
================= ======================== ================================================
pta_adapter-base  27 of 30, 17 of 20       tracker wait mask, segmenter DLLP take and read
                                           request, parser kind reset, issue restart reset,
                                           control drained
pta_adapter-final 27 of 30, 17 of 20       tracker pass rule (posted ID compare), and the
                                           same segmenter, parser, issue and control ones
pta_hub-base      29 of 30, 17 of 20       downstream flush discard, queue class shift (two),
                                           queue entry count
pta_top-base      27 of 30, 19 of 20       adapter 3 stage occupancy, hub first-dword
                                           length constant, adapter 1 reset of its DLLP
                                           status, adapter 3 segmenter advance
pta_top-final     27 of 30, 19 of 20       the same four as the base top's, in the final
                                           RTL
================= ======================== ================================================

Project checks
--------------

On the layouts of these runs, in the same clone:

============================== ===================================================
check                          result
============================== ===================================================
outline comparison             PASS at pta_adapter, pta_hub and pta_top: die,
                               core, pins and pin order, the five partition
                               places and every SRAM place, rows, power grid
final adapter's utilization    52.2% placed, 54.3% with hold buffers and the
                               clock tree, against about 55% (floorplan check on
                               the routed DEF)
SLVT share                     0% at every level of both revisions
scan shift, base               PASS: adapter 4 chains (5,720 flops), hub 4
                               chains (5,295), top 22 chains (32,586)
scan shift, final              PASS: final adapter 4 chains (5,912 flops), final
                               top 22 chains (33,354)
four-state reset run           PASS for both revisions, gates open and closed
flat timing, base              FAIL at SS: setup -18.5 ps (fab_dn_data[190]),
                               -1.1 ps (tp3_tx_ready); PASS at FF: hold +11.6 ps
flat timing, final             FAIL at SS: setup -18.1 ps (fab_dn_data[190]),
                               -11.0 ps (tp3_tx_ready); PASS at FF: hold +11.6 ps
============================== ===================================================

Not run
-------

- ``signoff run --release`` at any level, since the fabric misses stand in
  the pending list.
- ``make signoff`` in one piece: its steps were run one by one in the clone,
  as above. The hub's run was stopped ten minutes in and started again, since
  the final revision's hub step had written the base hub's GDS again (the same
  layout, a new time stamp) while it ran. The final top's first run was
  stopped after its electrical and slack checks had failed (run 019).
