The hub's tree and the fabric window at the top
===============================================

The base top of 649f0a9 missed setup at SS by 6.1 ps and hold at FF by 9.3 ps
on the fabric inputs into the hub (run 016). The layouts of 260e055, which
carry the framing fix of run 017, were laid out again from a clean clone, and
a timing-only sign-off run of their top (``--only slack,electrical``) missed
by more:

.. code-block:: text

   fail setup/func/SS: -0.014673 ns, fab_dn_valid to u_hub/fab_dn_valid
   fail hold/func/FF: -0.027919 ns, fab_dn_valid to u_hub/fab_dn_valid

Cause
-----

Every fabric input runs from its port through one port buffer into the hub,
so its window is set by the clocks alone: the input delay counts from the
top's mean register arrival, and the capture is the hub's clock pin plus the
hub's own tree, which the hub's timing view carries. With the stock spacing
the hub's tree had few large buffers and long wires between them (83 ps a
stage at SS, fanouts of 3 to 28), while the top's own registers sit behind
up to 13 cell stages. Wire delay scales less from SS to FF than cell delay, so
a hub balanced to the top at SS was late at FF: flat timing of 649f0a9 put
the hub's registers 7.2 ps before the top's mean at SS and 22.9 ps after it
at FF. The top's tree builder balances at one corner, and its insertion moved
between builds (the reference register's arrival at SS was 568 to 840 ps in
the trials below), which moves the OCV share of the window with it.

Trials
------

Each trial laid the hub out again from its placement with another tree
setting, rebuilt the top on the new views, and ran sign-off's slack and
electrical checks on both (``--only``, the sign-off command's own extraction).
Figures are the worst fabric slack at the top and the hub's own worst slack.

============================================= ============ ========== ============ ===========
trial                                         top setup SS top hold FF hub setup SS hub hold FF
============================================= ============ ========== ============ ===========
stock hub tree (260e055)                      -14.7        -27.9      not run      not run
hub buffers at most 40 um apart               -48.4        +8.7       +4.7         +14.2
hub buffers at most 50 um apart               -29.1        -23.1      +17.4        +13.9
hub buffers at most 60 um apart               -4.2         -1.5       +6.4         +12.4
60 um, top tree of BUFx4 and larger only      -62.5        +7.2       +6.4         +12.4
50 um, top tree of BUFx4 and larger only      +4.7         -6.3       +17.4        +13.9
60 um, the top's routed repair at 10 ps hold  -6.8         -1.7       +6.4         +12.4
============================================= ============ ========== ============ ===========

At 40 um one of the hub's hold buffers also broke the slew limit (320.6 ps
against 320 ps). The top's tree without the kit's delay cells and small
buffers (the builder had used HB1xp67 to HB3xp67, INVx1 and BUFx2 for its
delay) came out 270 ps longer at SS in one of the two builds. A hold margin of
10 ps in the top's routed repair changed nothing, since the flow's own view of
these inputs has no setup slack to give (-15.1 ps against sign-off's -4.2).

The 60 um setting is kept (commit c5fb671). Per input, the window of the
worst ones is 4 to 6 ps wide in that layout (setup at SS and hold at FF, ps):

==================== ======== =======
input                setup SS hold FF
==================== ======== =======
fab_dn_data[190]     -4.2     +27.9
fab_dn_data[152]     +6.6     -1.5
fab_dn_data[188]     +10.3    -1.0
fab_dn_data[240]     +6.7     -0.5
fab_dn_data[235]     +3.8     0.0
==================== ======== =======

These figures come from the sign-off run's own database and extraction, timed
one corner a session with the project's constraints. A delay cell costs about
2.3 times at SS what it gives at FF, so padding the hold side of
fab_dn_data[152] or [235] leaves at most 1 ps on either side.

A scripted ECO on the routed top tried the inputs one by one (not kept):

- fab_dn_data[190]'s port buffer moved from beside the hub (29 um from the
  port) to the port: setup at SS from -4.2 to +7.3 ps, hold at FF from +27.9
  to +23.8 ps, since the port's driver then sees a short wire.
- The port buffers of fab_dn_data[152], [188] and [240] down to BUFx2 (RVT):
  hold at FF +5.3 to +6.7 ps, setup at SS -13 to -18 ps, so all three then
  missed setup.
- The same move, [152] and [240] down to BUFx2 (LVT) and [188] up to BUFx3:
  the worst setup -1.0 ps (fab_dn_data[195], which no edit touched and which
  moved by 2.7 ps) and the worst hold -2.2 ps (fab_dn_data[188], which the
  larger buffer made faster at both corners).

No cell step lies between BUFx2 (LVT) and BUFx2 (RVT) for fab_dn_data[188],
whose window is 9.3 ps wide, and neighbouring inputs move by a few ps with each
edit, so per-input repair leaves margins of about 1 ps at best. The misses
stand in signoff/pending with the figures of the whole sign-off run.

Not run here: flat timing of the trials, and the hub's whole sign-off run of
the 40 and 50 um settings. The trials' databases and the ECO script were not
kept.
