Stop, disable and receive mends, and the hub's clock branch
============================================================

Four defects at the ports of ``pta_top`` were mended in the RTL of both
revisions (design review DR-24 to DR-27): stopping every adapter hung while
one held complete upstream TLPs, a port disabled behind a closed gate was
never flushed, a port disabled while a packet arrived counted receive faults,
and a path disable fired the upstream sender's assertion. Every level of both
revisions was laid out again with them. The top's first layout missed the
fabric window by 198 ps, because a fixed hub clock branch no longer matched
the tree that the builder made. This run records both.

RTL and tests
-------------

The mends touch the hub (``pta_hub``, ``pta_hub_dn_port``,
``pta_hub_up_port``), the top's clock control and adapter registers, and the
adapter's receive side (``pta_adapter_rx``, ``pta_rx_framing``,
``pta_rx_assembly``, the assertion in ``pta_rx_sender``). None touches a file
of the final revision's patch. Each defect has a bench run of its own
(``stop_all_drain``, ``disable_stopped``, ``disable_receiving``,
``path_disable_held``). ``scripts/bench_extra.sh`` with the testbench of
a79ef7b and the RTL of e030df6, before the mends, fails every one of them with
seeds 1 to 3:

================== ================================================================
run                first failure before the mends (seed 1)
================== ================================================================
stop_all_drain     CLOCK_STATUS stays at 0x0D12, waiting for 0x0F10 (cycle 12,846)
disable_stopped    port 2: a read of the old session (serial 0) reaches the new
                   link (cycle 7,889)
disable_receiving  round 3, adapter 3 cleared to 0 in a stream: 1 LCRC and 1 path
                   error counted (seeds 2 and 3: a sequence error, an LCRC error)
path_disable_held  the assertion in pta_rx_sender fails (adapter 3)
================== ================================================================

``make bench-extra`` at a79ef7b, with the mends, passes all four with seeds 1
to 3 on both revisions (base at seed 1: 18,750, 13,491, 79,910 and 83,476
cycles). The twelve bench runs of the sign-off list pass with seeds 1 and 2
at the cycle counts they had before the mends.

The sign-off command's design check allows at most twelve bench runs, so the
four new runs stand outside its bench check and are run by ``make
bench-extra`` on both revisions. Two tests in one run, the second after a
whole reset of the design and the models, were tried and failed in the second
test (CLOCK_STATUS held at 0x0F1F after the restart, 0 of 14 writes on
``fab_up``), so the composition was dropped; its cause was not found.

The hub's clock branch
----------------------

Since run 020 the hub's clock gate hangs on a fixed chain of six BUFx4f from
the root. With the mended RTL the tree builder made a deeper tree (its
adapters' clock pins at about 520 ps at SS), and the top's sign-off slack
check failed by 198 ps on ``fab_dn_valid`` into the hub. Flat timing of that
layout gave the reason (register clock arrival at SS, ps):

=========== ====== ======= =========
level       mean   clk pin from top
=========== ====== ======= =========
top         761.2
u_adapter0  756.0  542.2   -5.2
u_adapter3  724.2  510.7   -37.0
u_hub       562.7  279.0   -198.5
=========== ====== ======= =========

The branch now takes as many cells as bring the hub's registers, its clock
pin plus its own insertion from its slow view (285 ps), to the mean arrival
of the top's registers, as the placement estimate reads them after the tree.
Four trials of the base top on the same partition layouts, judged by the
sign-off command's slack check alone:

===== ================================= ====== ============= ===========
trial branch                            cells  setup SS (ps) hold (ps)
===== ================================= ====== ============= ===========
t1    six cells (as before)             6      -198.3        +11.5
t2    aimed at the top's registers      16     -22.8         +10.7
t3    aimed 55 ps later                 18     -58.2         +10.5
t4    17 cells, fabric inputs' hold     17     -41.2         +9.9
      repaired on the routes only
===== ================================= ====== ============= ===========

In t2 the fabric window still misses on five endpoints (``fab_dn_valid`` and
four ``fab_dn_data`` bits), and the other fabric paths have room: ``fab_up``
setup +75.7 ps at SS, ``fab_dn`` hold +35.8 ps and ``fab_up`` hold +57.8 ps
at FF. The placement estimate reads the chain about a fifth slower than the
routed extraction (334 against 279 ps with six cells, 565 against 449 with
sixteen), so repair after the tree sees the hub clocked later than it is and
pads the fabric inputs for hold at FF: a BUFx6f on ``fab_dn_valid`` in t2,
an HB3 of 83 ps at SS in t3. Moving the hub later therefore cost more setup
through that padding than it gave (t3). In t4 the post-tree repair left the
nets from the input buffers to the hub alone, and placed its padding ahead of
the input buffers instead; the routed round then added 943 hold cells, and
``tp0_tx_ready`` missed too. The flow keeps t2's settings; its layout repeats
exactly in the release clone.

The window itself is the limit. At SS the t2 layout gives ``fab_dn_valid``
-22.8 ps of setup and +27.3 ps of hold, a window of 4.5 ps, because the input
delay counts from the top's registers (about 820 ps after the clock port at
SS) and the hub's registers stand about 730 ps after it on a branch that
shares only the root buffer with them: the 5% derate acts on both whole
paths, with nothing to take back as common path. In run 021's kept layout the
top's registers stood at 607 ps. A scripted ECO on the routed top was tried
(e1): it removed the hold pads of fabric inputs near a setup miss where the
FF hold slack covered their delay. It left setup at -4.7 ps on two endpoints
and broke hold at SS by 3.8 ps on ``fab_dn_data[78]``; checking hold at SS
too, it could remove one pad of 22. The ECO was not kept. What would reopen
the window is a shallower tree at the top (it now runs through 22 buffer
stages to the top's registers), which this run did not reach.

What failed or was not run
--------------------------

- The base top misses setup at SS by 22.8 ps on five fabric inputs (t2's
  layout). It stands in ``signoff/pending``.
- The composition of two tests in one run (above).
