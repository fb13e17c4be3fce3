Transport and fabric windows in flat timing
===========================================

Flat timing of the layouts signed off in run 011 passed with +0.3 ps of setup
at SS on tp3_tx_ready into adapter 3 and +3.7 ps on the fabric inputs into
the hub, and the top's own sign-off read its worst hold at FF (+7.2 ps) on the
same transport input. A few ps of clock skew or extraction closes such a
window, so both corners were traced on that layout.

Transport. The SS path from tp3_tx_ready to ``u_output.pending_q[0]`` of
adapter 3 (flat timing, sign-off extraction):

.. code-block:: text

   input external delay                          320.0   885.3
   hold6096 (top, BUFx4)                          40.0   927.4
   input623 (top port buffer)                     20.8   948.2
   u_adapter3/hold4435 (BUFx2)                    27.3   975.4
   u_adapter3/hold4436 (HB2xp67)                  52.3  1027.8
   u_adapter3/input435 ... AO33x2 (logic)        290.6  1318.4
   required                                             1318.6   slack +0.3

Three hold buffers, 120 ps at SS, sat on the input's trunk, which the long
setup path shares with the short hold path into ``u_output.dllp_sent``. The
top's buffer hold6096 was there because adapter 3 was clocked late at FF only:
its clock pin arrived 188.3 ps after the edge at FF against 177.7 to 180.7 ps
for the other adapters, while at SS it stood among them (311.5 against 307.8
to 318.1 ps). The top's tree fed adapter 3's clock gate, which is placed by
the mirrored adapter's clock pin at x = 472 um, from a leaf buffer at x = 334
um over 138 um of wire (the gate's stage took 33.3 ps at FF against 15.2 ps
for adapter 2's). Wire delay scales less than cell delay from SS to FF, so the
tree, balanced at SS, was late there at FF. The same long wire (119 to 138 um,
always to adapter 3's gate) came back in three of four rebuilds. The
adapter's own buffers were its hold repair on an input whose setup budget
(345 ps) left no room for that skew.

Fabric. The SS path from ``fab_dn_data[157]`` into ``u_intake.buffer_data_q``
of the hub carried the top's port buffer and a delay cell (71 ps) and three
hold buffers of the hub's own (114 ps) around one AO33 and one AO21. The
hub's registers run ahead of the top's at SS and behind them at FF (-9.8 and
+13.9 ps against the top's mean in a rebuild with the delay cells of run 013),
as run 011 found: the hub's tree is wire-heavy and scales less between the
corners than the top's, whose cells dominate.

Fixes, each tried on a full rebuild of the levels it touches, with flat timing
on the flow's own extraction (about 2 to 5 ps below sign-off's on these
paths, see the first row):

- The delay cells allowed for hold repair at every stage (run 013).
- The top's tree cells at most 60 um apart (``-distance_between_buffers``),
  so that no partition's clock gate hangs on a long unbuffered wire.
- The adapter's transport inputs get 20 ps more (max only) in its own run,
  for the adapters' corner skew, so its repair keeps hold padding off the
  setup paths. The hub's fabric inputs get 42 ps instead of 35 for the same
  reason.

Worst slack (ps) of the transport and fabric inputs in flat timing, setup at
SS and hold at FF:

=================================================== ========= ======== ======== ========
layout                                              transport fabric   transport fabric
                                                    setup SS  setup SS hold FF  hold FF
=================================================== ========= ======== ======== ========
run 011, sign-off extraction                        +0.3      +3.7     +16.0    +18.0
run 011, the flow's extraction                      -1.1      -1.5     +17.5    +21.1
delay cells                                         +12.9     +0.8     +11.2    +18.8
and the hub's fabric inputs 50 ps, tree cells 60 um +13.2     +2.5     +10.1    +19.4
delay cells, the hub's tree cells 40 um             +24.0     +9.4     +5.8     +24.1
delay cells, the hub's fabric inputs 42 ps          +27.9     +25.7    +5.5     +12.3
and the top's tree cells 60 um                      +21.4     +17.2    +2.7     +6.9
and the adapter's transport inputs 20 ps            +50.3     +25.6    +16.9    +13.5
=================================================== ========= ======== ======== ========

The second trial missed the hub's own setup (-0.8 ps before its routed
repair) and the top's (-11.3 ps after it), so 50 ps was too much for the hub.
The third cut the hub's swing between the corners from 23.7 to 4.8 ps, but its
tree grew by 45 ps at SS and the top missed setup by 1.1 ps in the flow's
view; it was not kept. The last row's settings were committed at abdf8e9;
the layouts rebuilt from that commit and their sign-off runs are in the
index.

Not checked in the trials: the final revision's adapter (built the same way
at that commit), and sign-off's own extraction, which only the sign-off runs
use.
