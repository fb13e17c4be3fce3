Flat timing's reference and the fast input buffers
===================================================

Flat timing of the release 1.1 layouts (run 020) missed setup at SS by
19.2 ps on fab_dn_data[84] into the hub and by 7.1 ps on tp0_tx_ready, while
the top's own sign-off run met every input with +7.6 ps. This run breaks the
difference down, changes the top's flow at its cause, and runs sign-off on
every level again.

What was run
------------

``make signoff`` started in a clean clone of 696e71b (13:53 UTC). Its layouts
(9.5 minutes) equal those of release 1.1: the top's sign-off slack check on
them, run alone, gave +7.6 ps setup and +7.8 ps hold again. The flat timing
script and ``scripts/top_inputs.tcl`` then timed every fabric and transport
input of those layouts in both views (``scripts/input_offsets.py``; worst
slack per group, ps, and the mean difference between the views):

================ ===== ======== ====== ======== ====== =========== ===========
inputs           count setup SS        hold FF         flat - top
---------------- ----- --------------- --------------- -----------------------
..                     top      flat   top      flat   SS          FF
================ ===== ======== ====== ======== ====== =========== ===========
fab_dn_data      256   +7.6     -19.2  +9.3     +23.5  -19.0       +13.1
fab_dn_valid     1     +30.4    +11.9  +21.5    +37.3  -18.5       +15.8
fab_dn_last      1     +38.8    +20.1  +28.7    +47.9  -18.7       +19.2
fab_up_ready     1     +30.4    +10.9  +11.7    +28.5  -19.5       +16.8
fab_up_accept    3     +76.0    +62.4  +36.6    +43.8  -13.6       +7.6
tp*_tx_ready     4     +13.3    -7.1   +7.6     +21.1  -20.4       +13.6
tp*_rx_valid     4     +140.9   +120.6 +22.2    +35.3  -20.5       +13.1
tp*_rx_sop       8     +136.2   +114.9 +21.7    +34.8  -21.4       +13.2
tp*_rx_data      256   +124.9   +103.9 +20.5    +33.9  -21.9       +13.4
================ ===== ======== ====== ======== ====== =========== ===========

Cause
-----

Every input into a partition reads 19 to 22 ps less setup at SS flat than in
the top's run, and 13 to 19 ps more hold at FF: one offset, the same for the
fabric and the transport inputs. Along fab_dn_data[84] the two views share
the path up to the hub's pin (port, two delay cells of the top's hold repair,
the port buffer: 141.8 ps in both). The 34.8 ps between them (+15.6 ps in the
top's run, -19.2 ps flat) splits into:

- 24.7 ps of reference. The input delay counts from the mean register
  arrival. In the top's run that is the top's own registers
  (u_register_file...cfg_mem_limit[38], 575.6 ps late-derated at SS); flat it
  is the mean of every level's registers (a u_adapter3 register, 600.3 ps).
  The partitions' registers stood 6.5 to 35.9 ps after the top's own at SS and
  15.8 to 28.9 ps at FF, so the mean of all levels stood 16.0 ps (SS) and
  19.3 ps (FF) after the top's.
- 9.9 ps inside the hub. The hub's timing view gives the pin a setup of
  -57.5 ps against its clock pin; flat, the hub's own tree (259.4 ps,
  early-derated) less its path to the register (189 ps, late-derated) less
  the register's setup leaves -47.6 ps. The view carries no derate.

Hold at FF moves the other way by the same reference, so the window of each
input (its setup at SS and its hold at FF) is about as wide in both views;
flat timing reads it 20 ps later. The top's flow repaired to the top's
reference and left that much of the window on the wrong side.

Fix
---

Two changes to the top's flow, neither in sign-off's modes:

- The flow's setup bounds on the fabric and transport inputs stand 30 ps
  beyond sign-off's (constraints/pta_top.sdc, flow mode): the offset above
  and a margin, so that placement, the tree and repair treat those inputs as
  flat timing does. Hold keeps sign-off's bounds.
- Fast input buffers on those inputs (flow/port_buffers.tcl, set by
  FAST_INPUT_PORTS and FAST_INPUT_BUFFER in the top's settings): BUFx4f in
  place of the stock BUFx2, which drove the wire into the hub at up to 95 ps
  of slew and took 64 ps at SS. Hold repair adds what FF needs after it.

Trials
------

Each trial laid the top out again from synthesis with the partitions of this
run, then ran sign-off's slack and electrical checks on it (``--only``) and
flat timing with the partitions' runs. Reference: the top's register whose
clock the input delays count from, late-derated at SS.

===== ============================== ========= =========== =========== ========== ==========
trial change                         reference top setup   top hold    flat setup flat hold
                                     (ps)      SS (ps)     FF (ps)     SS (ps)    FF (ps)
===== ============================== ========= =========== =========== ========== ==========
-     release 1.1 (696e71b)          575.6     +7.6        +7.8        -19.2      +9.7
t9    both changes (kept)            607.1     +3.7        +10.0       +8.0       +10.0
t10   fast input buffers alone       765.1     -166.7      +9.8        -128.7     -3.7
t11   flow bounds alone              633.4     -48.4       +9.9        -37.8      +9.9
===== ============================== ========= =========== =========== ========== ==========

In t9 the top's own registers stand 2.2 ps before the mean of all levels at
SS and 3.5 ps after it at FF (16.0 and 19.3 ps before), and every level's
mean lies within 13.9 ps of the top's at both corners, so the two references
agree. The final top of t9, through the ECO stage of run 019 with the final
adapters' views, gave +3.7 ps setup and +10.0 ps hold in its own run and
passed flat timing at SS (+10.6 ps on fab_dn_data[193], +23.5 ps on the
transport inputs) and at FF (+10.0 ps; +25.1 ps fabric, +13.0 ps transport).
Its ECO stage added 13 cells, so the final top's frozen exceptions name the
cells that they now drive in this base layout.

Each change alone moved the top's tree: its insertion to the top's registers
grew by 58 and 190 ps, against the hub's clock branch that run 020 fixed at
six BUFx4f from the root, and setup missed at the top. The kept layout is
deterministic at four threads, but it is one of three trials, and the
fabric window still depends on where the tree builder puts the top's
registers against that branch.

The adapters' rtl check
-----------------------

The whole runs of 696e71b passed the hub (28 checks) and failed both adapters
on one check, rtl: 194 registers' next states differed from the RTL
(u_output.ring_q and out_q, u_issue.candidate_released_q), all through
register arrays that it could not pair with the RTL's
(u_tracker.wait_mask_q, u_segmenter.recipe_value_q and recipe_source_q,
u_rx.u_sender.head_q; 364 in the RTL, 356 in the netlist). The netlists,
layouts and RTL are those of release 1.1, whose whole runs passed this check
with 7 of 7 items. Run alone (``--only rtl``) on the same layout and
configuration, the check passed with 7 of 7 items in 356 s and paired every
register. The command lines in the check's folder show the difference: in
the whole run its comparison ran with a conflict limit of 100 after an
optimised read of the RTL, alone with 3,000. Whether a time-out set the lower
effort is not shown in the reports. The adapters' configuration now gives
every tool three times its time-out (``patience = 3``, the command's setting
for a large design), and both adapters' whole runs were made again with it
(4d554ce): the base adapter's passed, with no optimised read and a limit of
3,000; the final adapter's read the RTL optimised again, compared at 100 and
failed the same way, and run alone it passed 7 of 7 in 361 s. Every failing
run shows the optimised read and the limit of 100 in the check's folder, and
no passing one does, so the rtl check of the final adapter stands in
``signoff/pending`` as a fault of the command.

Sign-off runs
-------------

=================== ======== ======== ==============================================
run                 clone    commit   verdict
=================== ======== ======== ==============================================
pta_hub-base        first    696e71b  SIGNOFF PASS, 28 checks
pta_adapter-base    first    696e71b  SIGNOFF FAIL, rtl only
pta_adapter-final   first    696e71b  SIGNOFF FAIL, rtl only
pta_top-base        second   07b5c93  SIGNOFF FAIL, levels only (first run)
pta_top-final       second   07b5c93  SIGNOFF FAIL, levels only; frozen and both goals
                                      passed
pta_adapter-base    third    4d554ce  SIGNOFF PASS, 28 checks
pta_adapter-final   third    4d554ce  SIGNOFF FAIL, rtl only
pta_top-base        second   07b5c93  SIGNOFF PASS, 29 checks (second run)
=================== ======== ======== ==============================================

The first clone ran ``make signoff`` from 696e71b; it was stopped after its
partition runs. The second clone laid every level out from 07b5c93; its
partition layouts equal the first clone's, apart from the GDS time stamps,
and the first clone's GDS were put in place so that the tops' levels check
reads the GDS that the partition runs read. The third clone copied those
partition layouts. The tops' runs read the first clone's partition runs;
the second base top run read the third clone's base adapter run. The
project's checks of both revisions (outline comparison, the final adapter's
utilization, SLVT share, scan shift, flat timing and the four-state run) ran
in the second clone and passed. Flat timing, setup at SS and hold at FF:

============================== ========================== ==========================
paths                          base                       final
============================== ========================== ==========================
whole design                   +8.0 / +10.0 ps            +10.6 / +10.0 ps
fabric ports                   +8.0 / +22.5 ps            +10.6 / +25.1 ps
transport ports                +30.4 / +12.2 ps           +23.5 / +13.0 ps
============================== ========================== ==========================
