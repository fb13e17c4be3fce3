Top clock tree and the routed timing round
==========================================

The whole sign-off run of the first routed top failed on its own clock tree
and on the ports into and out of the partitions:

.. code-block:: text

   fail setup/func/SS: -0.11005 ns (at least 0), tp3_tx_ready to u_adapter3/tp_tx_ready; 8 of 12488 endpoints miss
   fail output_setup/func/SS: -0.057263 ns (at least 0), u_hub/fab_up_valid to fab_up_valid; 20 of 588 endpoints miss
   fail slew/func/TT: 117.05 ps (at most 60), u_register_file.u_access_port.write_data[20]$_DFFE_PP_/CLK; 2104 of 4420 pins over

Clock arrivals were read on the routed top with one corner loaded at a time.
At SS the top's own registers were clocked at 750 ps on average, and the
adapters' registers (clock pin plus the insertion of their timing view) at
about 755 ps, so the tree was balanced at SS but deep. The depth came from
the placement region that holds the top's own logic at the west end. Cells
outside the region's group may not stand inside it, so every leaf buffer of
the tree and every hold buffer of the top's registers was legalized into the
free lane along the hub's west edge, up to 90 um from its loads. The leaf nets
then ran 135 um on the lower metals, and the tree padded every other branch to
match. The same lane held the two hold buffers (80 ps at SS) in front of each
tp_tx_ready, which cost the setup miss above. Without a skew bound, an earlier
tree had also clocked the partitions about 95 ps after the top's registers.

Fixes, in the flow from the commit that carries this record:

- The region is removed once placement is legal, before the tree is built.
- The tree is built with a skew bound of 25 ps, a sink slew aim of 75 ps and
  clusters of at most 40 um.
- Timing repair after the tree may no longer fold a port buffer into the
  logic behind it. It had done so on 39 APB inputs, which the sign-off
  command's port buffer check caught on a trial layout.
- A timing round after detailed routing times the extracted routes at SS and
  FF, repairs setup and hold (hold margin 5 ps), and routes the touched nets
  again, at every level.

Flow figures, from the flow's own extraction, one corner per session, mode
func (the partitions of the same flow's abstracts; before is the layout with the
region and the skew bound, after is the last layout):

=========================== ============ ============
top                         before       after
=========================== ============ ============
register clock latency, SS  750 ps       536 ps
clock pin slew at TT        93 ps worst  27.9 ps worst
setup at SS                 -41.7 ps     -0.9 ps
hold at FF                  -0.8 ps      +2.0 ps
=========================== ============ ============

On the last top layout the routed round moved setup from -2.8 to -0.9 ps and
hold from -14.1 to +2.0 ps, and the partitions from +6.7 to +14.1
ps (adapter) and +2.6 to +12.6 ps (hub) of hold at unchanged setup. The last
setup miss is one fab_dn_data bit into the hub, whose path is the port, its
buffer and the hub's pin: the hub's registers are clocked about 17 ps ahead
of the top's, within the tree's skew of 17.8 ps.

The sign-off command's whole runs on the layouts of commit ff30e8e:

=========== ============ ============ ======================================
level       setup at SS  hold         checks that failed
=========== ============ ============ ======================================
pta_adapter +15.7 ps     +13.9 ps     none but stale pending rows and record
pta_hub     +34.6 ps     +11.1 ps     none but stale pending rows
pta_top     -10.3 ps     met          slack (fabric inputs into the hub), ir
                                      at the bump pattern (6.28% and 7.63%)
=========== ============ ============ ======================================

At the top the clock slew, port skew and port buffer checks pass, and flat
timing puts every partition's mean register arrival within 13.5 ps of the
top's at SS (DR-10).

A trial with the top's hold margin after the tree lowered from 15 to 5 ps
(build of the same commit with only that setting changed) read -6.0 ps of
setup at SS and +6.0 ps of hold at FF in the same sessions, against -4.4 and
+5.0 ps without it, so the setting was not kept. The fabric inputs into the
hub carry hold cells (HB1xp67, 42 ps at SS) that the flow's session, with
both corners loaded and the partitions clocked through their root gates,
asks for and that a session with FF alone reads as 20 to 30 ps more than
needed. Repairing hold in a session of its own per corner is the next step.
