Fabric inputs into the hub, and the repairs' setup margin at the top
===================================================================

The three levels were rebuilt from commit de4d2f0 (the flow of run 010 with
the partitions' supply pins cut into pieces in their abstracts). The routed
top, timed by the flow's own extraction with one corner loaded per session,
missed setup at SS on the fabric inputs into the hub, as the whole sign-off
run of run 010 had (-10.3 ps there):

.. code-block:: text

   fab_dn_valid (input port, 445 ps after the top's reference register)  arrives at u_hub  1038.3 ps
   u_hub/clk                                                             1111.5 ps (222.7 ps after the edge)
   u_hub's view: setup at fab_dn_valid                                   51.3 ps
   slack at SS                                                            -5.1 ps
   slack at FF (hold), the same path                                      +2.5 ps

The top's part of the path is only its port buffer and wire (25.2 ps at SS),
which is what the hub's constraints already leave for it (25 ps). The loss is
the clock. In the hub's own run the port budget counts from the hub's mean
register (313 ps after its clock pin at SS). In the top that register stands at
about 529 ps, against 561 ps for the top's reference register: the hub runs
about 32 ps ahead of the top at SS. At FF the two are balanced, and hold on the
same input has only 2.5 ps, so no skew at the top's clock pin of the hub can
mend one corner without breaking the other. The top's tree reaches its own
registers through twelve buffers and the hub's pin through a clock gate and
one buffer, with the hub's long internal tree behind it, and the two scale
differently from FF to SS. In the hub, the worst path from fab_dn_valid
(+26.0 ps in its own run) also carried two hold buffers (73 ps at SS) at the
register's D pin, which the fabric data inputs into the same register needed.

Fixes, in the commits that follow the one carrying this record:

- The hub's constraints give its fabric inputs 35 ps more (max only) in its
  own run, for that skew. The hub then closed at +16.6 ps setup and +8.4 ps
  hold in the flow's two-corner view, against +25.6 and +14.2 before.
- On the top built against that hub, the sign-off command's slack check read
  +6.0 ps setup and +8.7 ps hold. Timed one corner at a time by the flow's
  timer, it still missed by 2.0 ps on tp3_tx_ready: hold repair after the tree
  had put a 38.7 ps buffer in front of that port's buffer, and the round on the
  routes had sized fabric port buffers down to slow them for hold
  (fab_dn_data[49] through a BUFx2 of 49.5 ps), each time down to no setup
  slack in its own view. The top's repairs after the tree and on the routes
  now keep 10 ps of setup in hand, which their hold repair respects too.

Figures (ps), the flow's extraction, one corner per session, func mode:

========================================= ======= ============= ===============
figure                                    before  hub's budget  and the top's
                                                                10 ps margin
========================================= ======= ============= ===============
top, setup at SS                          -5.1    -2.0          +4.4
top, hold at FF                           +2.5    +10.3         +9.5
top, the flow's two-corner view, setup    -4.8    +3.1          +9.3
top, sign-off slack check, setup          not run +6.0          +9.4
top, sign-off slack check, hold           not run +8.7          +7.2
========================================= ======= ============= ===============

The sign-off figures come from ``signoff run --only slack`` on each layout; the
whole runs of the three levels at the commit that carries these fixes are in
the index.

The final revision's adapter was routed in the base floorplan in the same
session (``make final-outline``): the flow's two-corner view read +32.5 ps
setup and +13.7 ps hold (the base adapter +18.1 and +14.1), the routed outline
comparison found the die, pins, SRAM places, rows and power grid the same, and
the floorplan check read 52.9% of the free area in standard cells against the
plan's 55%. No sign-off run was made of the final revision.
