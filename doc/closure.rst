Closure record
==============

The subsystem is built in two revisions in one frozen outline. The base
revision is the design as specified. The final revision adds the relaxed-ordering
and ID-based-ordering pass rules to the adapter (``eco/``). Its hub is the base
hub, and its top is the base top's routed database finished again with the
final adapters' views and layouts. Every figure below names the sign-off run and
the commit that made it. The sign-off command's whole runs are the only
verdicts. The project's own checks (``doc/checks.rst``) cover what it leaves
out.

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
pta_hub             both         SIGNOFF PASS, run ``pta_hub-base`` at 649f0a9
pta_adapter         base         SIGNOFF FAIL at 649f0a9 on the rtl check alone;
                                 fixed in the RTL at 32ab08b, whole run not made
pta_adapter         final        SIGNOFF FAIL at 649f0a9 on the rtl check alone;
                                 same cause, whole run not made since
pta_top             base         SIGNOFF FAIL at 649f0a9 on slack (the fabric
                                 window) and on levels (the adapter's run)
pta_top             final        SIGNOFF FAIL at 649f0a9 on slack, one slew item,
                                 frozen and levels
=================== ============ ================================================

The runs at 649f0a9 are the steps of ``make signoff`` (layouts of both
revisions, the three partition runs side by side at four threads, then the base
top at twelve), run in a clean clone with an empty build folder. The final top
run followed, at twelve threads.

Partitions
----------

The rtl check compares the routed netlist with the RTL register by register. At
649f0a9 it paired no register of the RTL with path 0's ``received_q`` in the
adapter's framing stage, and found 23 registers (``close_dwords``,
``discard_dwords``, ``frame_kind0``, ``frame_kind1``, ``frame_position``,
``frame_write``) whose next states differ through them. In the final adapter the
same stage left 457 registers unpaired and 239 differing further on. The
framing stage indexes its per-path arrays, three entries each, with a 2-bit
path, and a record that names path 3 (which the parser never sends) wrote out of
range. The language makes such a write do nothing, and synthesis had resolved
it otherwise. The arrays now have a fourth entry that nothing reads back into
the registers (32ab08b). On a layout of that commit the check passed (``--only
rtl,equiv,structure,size``, four checks passed, 814 of 17,990 compare points
resting on 64 random runs of 20,000 cycles, no difference).

Every other check of both adapter runs passed at 649f0a9: timing in both modes
at every corner, electrical, clocks, IR, power, DRC on the deck's sampled
windows, LVS by the metal trace, the bench, gate-level simulation, coverage and
mutants, and for the final adapter the frozen outline and the two bench goals.

.. include:: closure_figures.rst

Top level
---------

The base top's whole run at 649f0a9 passed 27 checks, DRC on the deck's
sampled windows, LVS by the metal trace, IR (0.55% on VDD, 0.55% on VSS, at
most 2% at the bump pattern), power (209.0 mW on the workload, each partition
counted with its own run's power), the bench, gate-level simulation, coverage
and mutants among them. It failed two checks:

- slack: setup at SS -6.1 ps on fab_dn_data[122] into u_hub (10 of 12,488
  endpoints, -26.4 ps in all), and hold at FF -9.3 ps on fab_dn_valid into
  u_hub, in both modes. The setup path runs through a 36 ps hold buffer
  (BUFx2, ``hold6497``) that the flow's hold repair put ahead of the held port
  buffer. fab_dn_valid has no hold buffer: the flow's repair, with 5 ps of hold
  margin on its own extraction, saw no miss there. The window on the fabric
  inputs is the one of finding DR-21, now closed from the other side.
- levels: the base adapter's run had failed (rtl check, above).

Flat timing of the same layouts (both netlists and their sign-off SPEF,
``scripts/flat_timing.sh``) read the fabric inputs at +0.8 ps of setup at SS
and -5.6 ps of hold at FF, on the same two ports, and the transport inputs at
+17.0 ps of setup at SS. Adapters 2 and 3 are clocked 24 and 28 ps before the
top's own registers at SS (register means).

The hub's registers sit 7 ps before the top's mean at SS and 23 ps after it at
FF (flat timing's register means), so the fabric inputs lose about 30 ps of
window between the corners. One trial, not kept, moved that margin into the
hub's own run (fabric inputs 20 ps early at min, and 20 ps instead of 42 late
at max) and rebuilt the hub and the top from d8f6aec: the top's hold then
passed, but its setup missed by 60.9 ps on 212 fabric endpoints, the hub's own
setup fell to +7.7 ps, and two of the hub's hold buffers broke the slew limit
(runs with ``--only slack,electrical``). The window is narrower than the
corner swing of the two trees, so the repair needs the top's tree to clock the
hub alike at both corners, not a different split of the budget.

The final top's whole run at 649f0a9 reads the base top's routed database with
the final adapters' views. It failed the same slack items (three hold endpoints
at FF, -11.0 ps in all), and its electrical check, with one pin over its slew
limit: u_adapter0/cfg_dllp_tx_data[19], 295.7 ps against 285.9 ps at SS, since
the final adapter's input differs from the base's. Two checks of its
configuration failed as well: frozen, because its start (the base top's DEF)
has the same content as the final top's DEF, which the check takes as the
layout itself, and levels, because the hub GDS that the final top merges was
built from the patched copy, and the hub's run judged the base build's GDS.
Its other 26 checks passed, DRC and IR among them.

Project checks
--------------

On the layouts of 649f0a9 (``make signoff-checks-base`` in the same clone, and
the final revision's checks one by one):

============================== ===================================================
check                          result
============================== ===================================================
outline comparison             PASS at pta_adapter, pta_hub and pta_top: die,
                               core, pins and pin order, the five partition
                               places and every SRAM place, rows, power grid
final adapter's utilization    52.0% placed, 54.1% with hold buffers and the
                               clock tree, against about 55% (floorplan check on
                               the routed DEF)
SLVT share                     0% at every level of the base revision
scan shift                     PASS: adapter 4 chains (5,720 flops), hub 4
                               chains (5,295), top 22 chains (32,586)
flat timing, SS                PASS: setup +0.8 ps (fab_dn_data[122]), hold +33.0 ps
flat timing, FF                FAIL: hold -5.6 ps (fab_dn_valid into u_hub)
four-state reset run           PASS, gates open and closed
final: SLVT share              0% at every level of the final revision
final: scan shift              PASS: final adapter 4 chains (5,912 flops), final
                               top 22 chains (33,354)
final: flat timing, SS         FAIL: setup -5.9 ps (fab_dn_data[122] into u_hub)
============================== ===================================================

Not run
-------

- A whole sign-off run of any level at 32ab08b or later (the new slot reserve
  of run 015 and the framing fix).
- Flat timing at FF and the four-state run of the final revision: started on
  the 649f0a9 layouts after the final top's run, and stopped unfinished when
  the working session ended.
