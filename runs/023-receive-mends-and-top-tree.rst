Receive-side mends after a path disable, and the top's clock gates off the tree
===============================================================================

Two defects of the adapter's receive side were mended in the RTL of both
revisions, and every level of both revisions was laid out again with them.
The top's clock tree was rebuilt in the same run, since run 022 had left the
tops short of setup at SS.

RTL and tests
-------------

Both defects follow a path disable (interface specification, Receiver rules:
disabling a path drops every TLP of its class in reassembly and restarts its
counts).

In ``pta_rx_order`` the count of closures that a disabled class leaves on
waiting posted TLPs took the newest posted TLP's closure as lost in the first
cycle of the disable. A posted TLP that passed in that same cycle wrote that
closure to its line, so the count was one short and wrapped once the stale
closures had been selected. Every later closure of the class was then
skipped, and a completion or non-posted TLP behind a posted one was held for
good. The newest closure now counts as lost only when no posted TLP passes in
that cycle, or when the newest one is selected alone in it.

In ``pta_rx_parser`` the open-TLP bit of a path was cleared only at a header,
a debit report, a cut packet or a port disable, so a path cleared while a TLP
of it was unfinished kept the bit, and a stop never found the parser idle.
The open bits of inactive paths are now cleared every cycle.

Neither file is touched by the final revision's patch, which still applies
(its testbench hunk moves by 223 lines). Each defect has a bench run of its
own, built by ``scripts/bench_extra.sh`` beside the four of run 022:

======================== =============================================================
run                      first failure on the RTL before the mends (seeds 1 to 3)
======================== =============================================================
cpl_after_path_reset     round 0, path 3 of port 0 cleared and set again: a completion
                         sent after the path was set again did not reach ``fab_up``
                         within 600 cycles of ``fab_up_accept[0]`` rising
stop_after_path_disable  round 0, adapter 0 stopping with path 1 cleared in a TLP:
                         CLOCK_STATUS stays at 0x1F, waiting for bit 8 under mask 0x101
======================== =============================================================

Both fail with seeds 1, 2 and 3 on both revisions before the mends and pass
after them (base, seed 1: 73,513 and 19,234 cycles). The four runs of run 022
pass at the cycle counts they had (seed 1: 18,750, 13,491, 79,910 and 83,476).

``cpl_after_path_reset`` aims the clear at the hazard's cycle: each round
starts the stream a set number of cycles after a pclk edge and steps that
number by one, so that over 24 completion rounds and 16 non-posted rounds the
clear lands in every cycle of a pair. At the nominal clock its round 0 hits
the hazard for every seed, since the seed changes only waits that come after
round 0's clear, so seeds 1 to 3 repeat one case. Run on the RTL before the
mends at 40 clock periods from 0.8800 to 0.8976 ns with seeds 1 and 2, every
run failed, in rounds 0 to 17. Its non-posted rounds never run on the RTL
before the mends, since the run ends in a completion round; a build with the
16 non-posted rounds alone failed with seeds 1, 2 and 3 (rounds 10, 10 and
4), and that build is not kept. ``stop_after_path_disable`` ends at its first
failing round (port 0, path 1), so path 3 and ports 1 to 3 are shown passing
after the mends only.

The top's clock tree
--------------------

In run 022 the five root clock gates were sinks of the top's tree, each
counted with its partition's insertion (215.8 ps for an adapter and 285.1 ps
for the hub at SS, from their slow views). The tree builder delayed every
register of the top to meet the partitions' registers, about 820 ps after the
clock port at SS, and the 5% derate on both whole clock paths left the
fabric window of ``fab_dn_valid`` 4.5 ps wide.

The gates now leave the clock net before the tree is built and stand beside
their partition's clock pin. After the tree, each gate is fed through a
chain of BUFx12f, up to 100 um apart, from the tree net that reaches it with
the fewest cells. The farthest adapter's pin lies 510 um from the clock port
on the west edge, and at SS a chain cell takes about 55 ps, so cells between
the root buffer and the tree move the top's registers as late as that chain
needs (seven in the kept layout). Once every chain loads the tree, each chain
gains or loses cells at its gate's end and the gate's driver takes the size
that brings its partition nearest its wanted time. Trials of the base top on
the same partition layouts, judged by the sign-off command's slack and clocks
checks alone:

===== ============================================= ============= ============= ======================
trial chains                                        setup SS (ps) hold (ps)     partitions' registers
                                                                                against the top's (ps)
===== ============================================= ============= ============= ======================
022   gates on the tree (run 022's layout)          -22.8         +10.7         top at 820 at SS
c1    BUFx4f from the root, gates where placed      -285 (flow)   not judged    gate drove 400 um,
                                                                                654 ps slew
c2    BUFx12f from the nearest tree net, gates      +25.8         -4.6 at FF    adapter 3 about 140
      beside the pins                                                           late at SS
c3    c2 with cells ahead of the tree, chains       +27.7         -4.2 at FF    +15 to +25 at SS,
      trimmed                                                                   +10 to +31 at FF
c4    c3, chains aimed 12 ps early, gate drivers    +24.4         -0.8 at TT    -11 to +17 at SS,
      sized                                                                     +2 to +16 at FF
c5    c4, chains aimed 20 ps early (kept)           +14.9         +3.1          -20 to +4 at SS,
                                                                                +3 to +11 at FF
===== ============================================= ============= ============= ======================

In c1 the gates stood by their enable logic at the west end, so the gates'
own outputs drove the wires to the partitions. BUFx4f cells 60 um apart took
54 ps a cell at SS and could not reach the hub in time from the root. In c3
the routed extraction read the top's tree 41 ps faster than the placement
estimate and the chains 22 to 37 ps faster, which is why the chains aim
early. A chain with long wires also slows less from FF to SS than the top's
tree (SS/FF 1.70 for adapter 3's pin against 1.82 for the top's registers),
so a partition balanced at SS stands late at FF. The routed round's hold
margin was raised to 10 ps between c3 and c4 (728 hold cells against 409); it
did not move sign-off's worst hold in c3. In c5 the top's registers stand
649 ps after the clock port at SS (mean of 4,352) and 357 ps at FF:

=========== ===================== =====================
level       SS, against the top   FF, against the top
=========== ===================== =====================
u_hub       +4.4                  +5.3
u_adapter0  -1.6                  +2.6
u_adapter1  -7.0                  +5.4
u_adapter2  -8.4                  +11.3
u_adapter3  -20.4                 +9.9
=========== ===================== =====================

These are each partition's clock pin, from the base top's own timing in the
sign-off command's setup at each corner, plus its insertion from its own
view (215.8 and 122.9 ps for an adapter, 285.1 and 160.0 ps for the hub, at
SS and FF).

The final top
-------------

The final top is the base top's routed database through the ECO stage with
the final adapters' views. On the new base top the stage met two faults of
its own. Its first buffer after an adapter output (``sts_dllp_rx_data[26]``
of adapter 0, slew 280 ps against a limit of 320 in the router's view) was
looked up by the name given to the router, which had appended a number, and
the stage stopped (5738908). With that mended, an HB1xp67 on each of the four
``tp_tx_ready`` inputs left ``tp3_tx_ready`` 6.4 ps short of setup at SS in
flat timing, with 21.9 ps of hold at FF; the pad is now a BUFx2 unless the
router's view asks for more than 12 ps at FF (dff1750), and only
``tp2_tx_ready`` takes an HB1xp67. The first whole run of the final top then
failed its frozen check, since the output's buffer drove a cell of the base
top that the output had loaded, which counts as a changed connection
whatever the net's name. Outputs near a slew limit are now only reported
(32a889d); sign-off's electrical check passes with that output unbuffered.
On the kept layout the final top's frozen, electrical and slack checks pass
(setup +14.1 ps, hold +3.1 ps).

Sign-off
--------

The whole runs, each read in full, and the project's own checks on the same
layouts (``make signoff-checks-base``, ``make signoff-checks-final``):

=================== ======== ============================================================
run                 commit   result
=================== ======== ============================================================
pta_adapter-base    77ed366  SIGNOFF PASS, 28 checks (setup +31.8 ps, hold +12.8 ps)
pta_hub-base        77ed366  SIGNOFF PASS, 28 checks (setup +22.5 ps, hold +13.2 ps)
pta_adapter-final   77ed366  SIGNOFF PASS, 29 checks (setup +13.3 ps, hold +13.1 ps)
pta_top-base        9c9fe3f  SIGNOFF PASS, 29 checks (setup +14.9 ps, hold +3.1 ps)
pta_top-final       32a889d  SIGNOFF PASS, 30 checks passed (frozen netlist, placement and
                             outline among them), 14:50 to 17:16 UTC
flat timing, base            PASS: setup +4.6 ps at SS, hold +12.3 ps at FF
flat timing, final           PASS: setup +2.1 ps at SS, hold +13.1 ps at FF
scan shift                   PASS at every level of both revisions
SLVT share                   PASS, 0% at every level
four-state reset             PASS on both revisions
outlines                     PASS: every level's die, core, pins, instances, rows and
                             grid equal in both revisions
bench-extra                  PASS: the six runs with seeds 1 to 3 on both revisions
=================== ======== ============================================================

The base top's run reads 209.3 mW on the workload and a static drop of
0.78% on VDD and 0.55% on VSS at the bump pattern, and counts 14,673 cells of
the top's own and 142,029 in all levels.


What failed or was not run
--------------------------

- The partitions' whole runs read the testbench of 77ed366, without the two
  new bench runs; the tops' whole runs read the testbench with them. The two
  differ only in runs that the sign-off command does not take.
- The first whole run of the base top was stopped after six minutes: its size
  check failed only because a pending row still held run 021's cell count,
  and the top now meets its bar (14,673 cells of its own against 15,000). The
  row was removed and the run made again from the start.
- The first whole run of the final top was stopped at its frozen check's
  failure (above), and made again on the layout of 32a889d.
- The final top's layout was made by the steps of ``make final-top`` after
  its first, by hand: that first step would have laid the base top out again,
  since a comment in ``flow/clock_branch.tcl`` changed after the layouts
  (52351a3), while the base top's whole run read its files.
- The base top's mutants check left the four survivors of runs 021 and 022
  (an adapter bank's stage occupancy stuck at 0, a constant bit of the hub's
  first-dword count, adapter 1's reset register stuck at 1 in its DLLP
  status, the segmenter's advance stuck at 1). No test was added for them.
- ``signoff run --release``, ``make handoff`` and CI on a clean clone were
  not run on this run's commits.
