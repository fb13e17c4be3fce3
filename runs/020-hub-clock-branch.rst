The hub's clock branch and the transport inputs
===============================================

The top of 303e388 missed the fabric window on both sides (run 018): setup at
SS -4.2 ps on fab_dn_data[190] and hold at FF -1.5 ps on fab_dn_data[152],
both into u_hub. Every other pin of the hub had 59 ps or more at both corners
(a timing-only pass over each hub pin of that layout, worst slack per bus).

Cause
-----

The fabric inputs count from the mean arrival of the top's own registers and
end at the hub's registers. The top's tree fed the hub's clock gate from the
trunk: the root on the west edge, then four stages of INVx11 to BUFx16f with
45 to 60 um of wire each, to a leaf BUFx8 beside the gate. Those stages scale
by about 1.7 from SS to FF (figures from the sign-off reports, with the
derates taken out), while the branches of the top's registers, behind BUFx2,
BUFx4 and delay cells, scale by about 2.1. A hub balanced to the registers at
one corner is then early at SS and late at FF, and the 5% derate on both
clock paths takes the rest. The hub's own intake registers add the same
pattern inside the hub (47 ps before the hub's mean at SS, 40 ps after it at
FF in the hub's own run), which its hold cells on every fabric input absorb.

Fix
---

A step after the tree (flow/clock_branch.tcl, set by CLOCK_BRANCHES in the
top's settings) feeds the hub's clock gate from the root buffer's output
through six BUFx4f placed evenly from the root to the gate. A chain of cells
scales as the registers' branches do, so against the top's mean the hub's pin
moves 38 ps later at SS and 5.5 ps earlier at FF:

=================================== ======== ======== ======== ========
layout                              mean SS  hub SS   mean FF  hub FF
=================================== ======== ======== ======== ========
303e388, stock tree                 568.3    215.0    258.6    147.9
kept (t12), six BUFx4f from root    575.6    260.5    273.3    157.1
=================================== ======== ======== ======== ========

(ps: the reference register of the input budgets, and u_hub/clk, from the
sign-off reports; the hub pin at SS is early-derated, at FF late-derated.)

Two settings came with it. The top's hold margin before routing is 5 ps
instead of the partitions' 15, since the top has no SRAM and its routed
round repairs hold on extracted wires; with 15, repair put a delay cell on
fabric inputs that sign-off found in time, each costing 28 to 55 ps of setup
at SS. And the router's extraction puts the adapters' clock pins 8 to 16 ps
earlier at SS and 2 to 8 ps earlier at FF than sign-off's (the same layout
timed both ways, trial t3 below), so in the flow the transport inputs' bounds
are moved by 12 ps (max) and 4 ps (min) toward sign-off's view.

Trials
------

Each trial laid the top out again from its tree (t7 on, from synthesis, since
the constraints changed) with the partitions of run 018, and ran sign-off's
slack and electrical checks on it (``--only``). Worst slack, ps:

===== ============================================== ========= ======== ========== =========
trial change                                         fabric SS fabric FF transport SS transport FF
===== ============================================== ========= ======== ========== =========
-     303e388                                        -4.2      -1.5     +13.5      +1.0
t3    hub gate from the root, 4 BUFx4f               -0.5      +13.5    +22.6      -5.7
t1    t3 and the fabric port buffers at the ports    -0.2      +13.7    +23.6      -3.1
t2    BUFx3, BUFx3, BUFx4f, port buffers at ports    -23.6     not read not read   -4.8
t4    5 BUFx4f                                       +5.8      +7.7     +21.9      -3.2
t5    t4, adapters 2 and 3 from stage 4, BUFx8       +0.9      +7.7     +11.5      -14.1
t6    t4, adapters 2 and 3 from stage 4, BUFx6f      +3.5      +8.3     +28.2      -8.9
t7    t4, transport bounds moved 12 and 8 ps         -3.7      +16.3    +14.4      +6.8
t8    t7 with 6 BUFx4f                               +7.6      +8.5     -8.5       +10.3
t9    t7 with 7 BUFx4f                               -13.3     +8.4     -0.5       +9.2
t10   t8, hold margin 5 ps before routing            +13.8     +6.2     -2.5       +9.7
t11   t9, hold margin 5 ps before routing            -15.3     +4.7     +0.5       +8.9
t12   t10, transport min bound moved 4 ps (kept)     +7.6      +9.5     +13.3      +7.8
t13   t10, transport min bound moved 6 ps            +8.7      +10.9    -8.0       +13.1
===== ============================================== ========= ======== ========== =========

Moving the fabric port buffers to the ports (t1, t2) helped some inputs by up
to 42 ps and slowed others by 16 ps, since the port buffer then drives the
long wire. Chains from stage 4 to adapters 2 and 3 (t5, t6) spanned 300 um
in 60 um hops, behaved as wire, and made the transport window narrower. The
misses of t8 to t11 and t13 each sit behind one delay cell that repair put on
an input (HB1xp67 driving the wire to the hub, or HB2xp67 and HB1xp67 before
adapter 3), so a setting decides the window of single inputs by 28 to 85 ps
at SS. The flow is repeatable at four threads: the release build of 5da70d1
gave the same netlist and DEF as t12.

Not run here: the whole sign-off of the trials, and flat timing of trials
other than t12 and t4. Flat timing of t12 still misses at SS (fabric -19.2
ps, transport -7.1 ps on tp0_tx_ready) since it counts from the mean of every
level's registers, which stands 16 ps after the top's own at SS in that
layout; the hub's registers now stand 36 ps after the top's there.
