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

After release 1.1: run 023
--------------------------

Run 023 (``runs/023-receive-mends-and-top-tree.rst``) mends two defects of
the adapter's receive side after a path disable (design review DR-28 and
DR-29), takes the partitions' root clock gates off the top's clock tree, and
lays every level of both revisions out again. The partitions were laid out
and signed off at 77ed366, the tops laid out at 8536aff (base) and 32a889d
(final) and signed off with the testbench of 7a2b9e2, which adds two bench
runs that the sign-off command does not take. Its sign-off command runs,
each read in full:

=================== ============ ================================================
level               revision     run 023
=================== ============ ================================================
pta_adapter         base         SIGNOFF PASS at 77ed366 (28 checks; setup
                                 +31.8 ps, hold +12.8 ps, 37.6 mW, IR 0.71% /
                                 0.62%, 26,572 cells)
pta_hub             both         SIGNOFF PASS at 77ed366 (28 checks; setup
                                 +22.5 ps, hold +13.2 ps, 51.3 mW, IR 0.51% /
                                 0.52%, 21,068 cells)
pta_adapter         final        SIGNOFF PASS at 77ed366 (29 checks; setup
                                 +13.3 ps, hold +13.1 ps, 38.0 mW, IR 0.71% /
                                 0.66%, 27,557 cells, frozen outline and both
                                 bench goals passed)
pta_top             base         SIGNOFF PASS at 9c9fe3f (29 checks; setup
                                 +14.9 ps, hold +3.1 ps, 209.3 mW, IR 0.78% /
                                 0.55%, 14,673 cells of its own)
pta_top             final        SIGNOFF PASS at 32a889d (30 checks; setup
                                 +14.1 ps, hold +3.1 ps, 210.9 mW, IR 0.78% /
                                 0.55%, frozen against the base top passed)
=================== ============ ================================================

The top's registers now stand about 650 ps after the clock port at SS and
about 357 ps at FF, against about 820 ps at SS in run 022, and every
partition's registers stand within 21 ps of them at SS and 12 ps at FF in
the base top's own timing. Flat timing, each revision linked with its
partitions' sign-off netlists and parasitics, passes: base setup +4.6 ps at SS
(``tp3_tx_ready``) and hold +12.3 ps at FF, final setup +2.1 ps at SS
(``tp3_tx_ready``) and hold +13.1 ps at FF. The sections after this one record runs
022 and 021 and release 1.1.

After release 1.1: run 022
--------------------------

Run 022 (``runs/022-stop-disable-mends.rst``) mends four defects at the
ports in both revisions (design review DR-24 to DR-27) and lays every level
out again, in one clean clone of 96600b0 whose partition runs read the
testbench of a79ef7b (later commits change documents, records and runs
outside the sign-off list only). Its sign-off command runs, each read in
full where it had ended:

=================== ============ ================================================
level               revision     run 022
=================== ============ ================================================
pta_adapter         base         SIGNOFF PASS at a79ef7b (28 checks; setup
                                 +14.1 ps, hold +13.4 ps, 37.7 mW, IR 0.73% /
                                 0.75%, 27,040 cells)
pta_hub             both         SIGNOFF PASS at a79ef7b (28 checks; setup
                                 +22.5 ps, hold +13.2 ps, 51.3 mW, IR 0.51% /
                                 0.52%, 21,068 cells)
pta_adapter         final        SIGNOFF PASS at a79ef7b (29 checks; setup
                                 +11.3 ps, hold +13.8 ps, 37.9 mW, IR 0.65% /
                                 0.66%, 27,761 cells, frozen outline and both
                                 bench goals passed)
pta_top             base         whole run not made; slack check alone
                                 -22.8 ps setup, +10.7 ps hold
pta_top             final        whole run not made; slack check alone
                                 -31.6 ps setup, +10.7 ps hold
=================== ============ ================================================

The tops' slack checks, run alone on these layouts, miss setup at SS (base
-22.8 ps on five fabric inputs, final -31.6 ps on nine inputs with
``tp0_tx_ready`` into adapter 0 worst) and meet hold (+10.7 ps). Flat timing
of the base revision misses setup by 13.9 ps at SS and hold by 3.1 ps at SS
and 9.8 ps at FF, with every level's registers within 43 ps of the top's. The
run record gives the cause: the top's tree now reaches its registers about
820 ps after the clock port at SS, and the 5% derate on the launch and capture
clock paths, which share only the root buffer, leaves ``fab_dn_valid`` a
window of 4.5 ps.

After release 1.1: run 021
--------------------------

The sections after this one record release 1.1. Run 021
(``runs/021-flat-timing-reference.rst``) changed the top's flow so that flat
timing passes, and signed the levels off again from clean clones:

=================== ============ ================================================
level               revision     whole run of run 021
=================== ============ ================================================
pta_hub             both         SIGNOFF PASS at 696e71b (28 checks)
pta_adapter         base         SIGNOFF FAIL at 696e71b on rtl only;
                                 SIGNOFF PASS at 4d554ce (28 checks), every
                                 time-out tripled
pta_adapter         final        SIGNOFF FAIL at 696e71b on rtl only;
                                 SIGNOFF FAIL at 4d554ce on rtl again (pending,
                                 ``tool:``)
pta_top             base         SIGNOFF PASS at 07b5c93 (29 checks), second
                                 run, on the base adapter run of 4d554ce
pta_top             final        SIGNOFF FAIL at 07b5c93 on levels only (the
                                 final adapter's run failed); 29 checks passed
=================== ============ ================================================

The partitions' layouts at 696e71b, 07b5c93 and 4d554ce are those of release
1.1 (equal DEF, netlists, LEF and timing views; GDS apart from the time
stamps of their records), and their figures equal the release's: adapter
setup +17.2 ps and hold +14.0 ps (final +14.6 and +13.6 ps), hub +6.4 and
+12.4 ps. The rtl check of both adapters' whole runs at 696e71b compared at a
conflict limit of 100 instead of 3,000, paired none of four register arrays
with the RTL and reported 194 next-state differences through them; alone on
the same layout it passed 7 of 7. With every tool's time-out tripled
(``patience = 3``, 4d554ce) the base adapter's whole run took the full path and passed; the final
adapter's fell back to the optimised read again and failed, and alone it
passes 7 of 7 (361 s). Every failing run shows the optimised read in the
check's folder and a conflict limit of 100, every passing one neither, so
``signoff/pending`` lists the final adapter's rtl check as a fault of the
command.

The tops were laid out again at 07b5c93 with fast input buffers and the
flow's setup bounds 30 ps beyond sign-off's on the fabric and transport
inputs. The base top's run meets setup with +3.7 ps (fab_dn_data[186] into
the hub) and hold with +10.0 ps, IR drop 0.55% / 0.60% (VDD / VSS) at the bump
pattern, 209.2 mW on the workload, 15,418 cells (synthesized), DRC and LVS
clean. The final top's run (ECO stage: 11 buffers and 2 delay cells) passed
29 checks, frozen (25 allowed changes) and both bench goals among them, with
the same slack, IR drop 0.55% / 0.60% and 210.6 mW, and failed levels only,
since the final adapter's run that it reads had failed.

Flat timing now passes at both corners on both revisions:

============================== ========================== ==========================
paths                          base, SS setup / FF hold   final, SS setup / FF hold
============================== ========================== ==========================
whole design                   +8.0 / +10.0 ps            +10.6 / +10.0 ps
fabric ports                   +8.0 / +22.5 ps            +10.6 / +25.1 ps
transport ports                +30.4 / +12.2 ps           +23.5 / +13.0 ps
============================== ========================== ==========================

In these layouts the top's own registers stand 2.2 ps before the mean of all
levels at SS and 3.5 ps after it at FF (16.0 and 19.3 ps before at release
1.1), so the flat check and the top's run count the port delays from nearly
the same point.

The mutants checks of run 021, with the testbench of 4c3dcaf, left no
survivor in the adapters' runs (base and final), one in the hub's and four in
each top's (three of the 30 drawn over all modules, one of the 20 in control
logic). The hub's, g_dn[3].u_dn.flush_discard_request stuck at 1 in
``flush_discard_request && flush_discard_grant``, cannot change any output:
the intake grants a discard only to a port that requests one (its grant is
the lowest set bit of the requests), so the term is redundant at the hub, and
the check's proof, which cuts the instances apart, cannot show it. The tops'
survivors are those of release 1.1: a bank's stage_nonempty stuck at 0, a
constant bit of the first-dword count, an adapter's reset register stuck at
1 in the status relay, the segmenter's advance stuck at 1. No test was added
for them in this run.

State at release 1.1
--------------------

=================== ============ ================================================
level               revision     state
=================== ============ ================================================
pta_adapter         base         SIGNOFF PASS, run ``pta_adapter-base`` at 260e055
pta_adapter         final        SIGNOFF PASS, run ``pta_adapter-final`` at 260e055
pta_hub             both         SIGNOFF PASS, run ``pta_hub-base`` at c5fb671
pta_top             base         SIGNOFF PASS, run ``pta_top-base`` at 0d40869
pta_top             final        SIGNOFF PASS, run ``pta_top-final`` at 0d40869
=================== ============ ================================================

The partition runs are the steps of ``make signoff`` in one clean clone with
an empty build folder. Every layout of both revisions was built there at
260e055 (664 s), and the hub once more after its tree spacing (c5fb671). The
three partition runs went side by side at four threads. The tops were laid
out again in the same clone at 5da70d1, after the hub's clock branch of run
020, and run one after the other at twelve threads from 0d40869, which adds
only sign-off configuration and pending rows. That commit changes the flow
scripts that every level reads, but not for the partitions: the hub laid out
again from its tree at 5da70d1 gave the same netlist, DEF and database as the
signed-off one, so the partitions' layouts and runs were kept, and their
inputs equal those that their runs read (the runs' recorded input hashes).
A run's commit is the clone's checkout when it started.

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

The base top's whole run (0d40869) passed 29 checks, slack in both modes at
every corner among them: setup +7.6 ps at SS, hold +7.8 ps at FF, the fabric
inputs +7.6 ps setup and +9.5 ps hold, the transport inputs +13.3 ps setup and
+7.8 ps hold. It also passed DRC on the deck's sampled windows, LVS by the
metal trace, IR (0.74% on VDD, 0.61% on VSS, at most 2% at the bump pattern),
power (209.0 mW on the workload, each partition counted with its own run's
power), clocks, levels (both partitions' runs pass on the same GDS and RTL),
the bench, gate-level simulation, coverage and mutants.

The final top's whole run (0d40869) reads the base top's routed database with
the final adapters' views, after the ECO stage of run 019, which added 12
buffers beside final adapter pins near their slew limit and 3 delay cells
before the final adapters' tp_tx_ready inputs. It passed 30 checks: slack
(setup +7.6 ps at SS, hold +9.5 ps at FF; the fabric inputs as in the base,
the transport inputs +9.5 ps setup and +9.9 ps hold), frozen (the ECO stage's
cells and the 13 cells whose input they now drive excepted; no cell moved,
resized or removed), electrical, DRC, LVS, IR (0.74% on VDD, 0.61% on VSS),
power (210.5 mW), levels and both bench goals among them.

Flat timing (both netlists and their sign-off SPEF, ``scripts/flat_timing.sh``)
counts port delays from the mean of every level's registers, which stands
16.0 ps after the top's own mean at SS in the base layout. The hub's registers
stand 35.9 ps after the top's there and the adapters' 6.5 to 30.5 ps. Flat
timing of the base reads setup at SS at -19.2 ps on fab_dn_data[84] into the
hub and -7.1 ps on tp0_tx_ready, and passes at FF (hold +9.7 ps, +23.5 ps on
the fabric inputs, +21.1 ps on the transport inputs). The fabric path that
misses carries two delay cells of the top's hold repair ahead of its port
buffer (66 ps at SS), and its port buffer drives the wire into the hub at a
95 ps slew. How much of the 26.8 ps between this path's flat slack and the
top's own worst fabric setup comes from the reference, from the derates on
the hub's own tree and from the slew was not broken down. On the final layouts flat timing reads setup
at SS at -18.4 ps (fab_dn_data[84]) and -11.1 ps (tp2_tx_ready, behind the
ECO stage's delay cell), and passes at FF (hold +9.7 ps).

The fabric window
~~~~~~~~~~~~~~~~~

Every input from the fabric runs from its port through one port buffer into
the hub, so its window is set by the clocks: the input delay counts from the
top's mean register arrival, and the capture is the hub's clock pin plus the
hub's own tree, which its timing view carries. The top's tree fed the hub's
clock gate from its trunk, whose long wires scale less from SS to FF than the
small cells ahead of the top's registers, so the hub was early at SS and late
at FF against them (run 018: -4.2 ps setup, -1.5 ps hold after three hub tree
spacings and other trials). The gate is now fed from the root buffer through
six BUFx4f placed along the way (run 020), which moves the hub's pin 38 ps
later at SS and 5.5 ps earlier at FF against the top's mean. With it the
top's hold margin before routing is 5 ps, and the transport inputs' bounds in
the flow are moved by the router's extraction offset against sign-off's.
Single inputs still move by a delay cell (28 to 85 ps at SS) with each
setting of repair, so the kept layout is one of fourteen trials, repeatable at
four threads.

Mutant survivors
----------------

Every mutants check of the release runs passed its rate, and each left
survivors (the run's mutants.csv names each):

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

After the release runs the testbench was extended for these survivors
(commits d2069e8 to 207c401: the ordering, errors, starve and flush runs;
20788ec sends the lowest-bit ID check's TLPs in an order that the in-order
issue of each class lets pass). Mutants checks alone (``--only mutants``) on
the testbench of 207c401, with the same draw:

================= ======================== ================================================
run               caught (all, control)    surviving mutants
================= ======================== ================================================
pta_adapter-base  30 of 30, 19 of 20       segmenter read request (need_read)
pta_hub-base      29 of 30, 20 of 20       downstream flush discard (port 3)
================= ======================== ================================================

The final adapter's and the tops' mutants checks were not run again on the
extended testbench for this record, and no whole run has used it yet.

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
                               the routed DEF, 260e055)
SLVT share                     0% at every level of both revisions
scan shift, base               PASS: adapter 4 chains (5,720 flops), hub 4
                               chains (5,295), both at 260e055; top 22 chains
                               (32,586) at 0d40869
scan shift, final              PASS: final adapter 4 chains (5,912 flops) at
                               260e055, final top 22 chains (33,354) at 0d40869
four-state reset run           PASS for both revisions, gates open and closed
                               (RTL, at 260e055; the RTL has not changed since)
flat timing, base              FAIL at SS: setup -19.2 ps (fab_dn_data[84]),
                               -7.1 ps (tp0_tx_ready); PASS at FF: hold +9.7 ps
flat timing, final             FAIL at SS: setup -18.4 ps (fab_dn_data[84]),
                               -11.1 ps (tp2_tx_ready); PASS at FF: hold +9.7 ps
============================== ===================================================

Not run
-------

- ``signoff run --release`` at any level. Every run above passed, but a
  release run repeats each whole run under the release bars (about four hours
  for the five runs on this machine), which this record did not wait for.
- ``make signoff`` in one piece. Its steps were run one by one in the clone:
  the partitions' runs at 260e055 and c5fb671, then the tops at 0d40869. The
  first start of the base top's run stopped when the disk filled and was
  started again with an empty folder.
