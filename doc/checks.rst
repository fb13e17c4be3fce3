Project checks
==============

The sign-off command judges simulation, equivalence, crossings, timing at each
level, layout and the decks. The scripts below cover what it leaves out. Each
prints one verdict line (``NAME PASS`` or ``NAME FAIL`` with the reason) and
exits non-zero on a failure, and on any input that it cannot find, read or
decide. A trial on incomplete inputs never passes.

======================== ================================================ ==============================
script                   checks                                           target
======================== ================================================ ==============================
``four_state_reset.sh``  no control output of ``pta_top`` is X or Z after  Interface specification,
                         both resets at their minimum lengths, with the    Resets
                         root clock gates open and closed
``slvt_share.py``        share of SLVT standard cells                     at most 25% of cells
``flat_timing.sh``       setup and hold across the hierarchy at SS and    no negative slack, partition
                         FF, register clock arrivals by level             arrivals within 89 ps of the
                                                                          top's
``scan_shift.py``        a pattern shifted through every chain            every bit out in order, chain
                                                                          lengths add up to the scan
                                                                          flops
``compare_outline.py``   each level's final routed DEF against the        same die, core, pins and pin
                         base's                                           order, SRAM and partition
                                                                          places, rows and power grid
======================== ================================================ ==============================

The floorplan rules (utilization, keep-out, channels between partitions, pin
sides, macro orientation, chains as stitched, routing layers) are held by the floorplan check, which runs in CI.

Four-state reset
----------------

.. code-block:: sh

   SIMULATOR="COMMAND" scripts/four_state_reset.sh

``SIMULATOR`` is the four-state simulator's command as the Tools page lists it.
It must take ``-f``, ``--top`` and plusargs and exit non-zero on ``$error``. The
testbench (``tests/four_state/pta_four_state_tb.sv``) starts ``pta_top`` with
every register and both reset pins at X, drives ``clk`` at 888.8 ps and ``pclk``
at 10 ns, and holds every other input at an idle value (valid low, ready and
``fab_up_accept`` high, data zero, ``test_mode`` and ``scan_en`` low). It then
pulls ``rst_n`` low for 48 clk cycles and ``presetn`` for 4 pclk cycles, from
the same clk edge.

The control outputs are ``fab_dn_ready``, ``fab_up_valid``, ``fab_up_last``,
every ``tpN_tx_valid``, ``tpN_tx_sop`` and ``tpN_rx_ready``, ``apb_pready``,
``apb_pslverr``, ``apb_irq`` and ``scan_out``. They are sampled once at the end
of the reset, then on every falling clk edge from the eighth rising edge after
``rst_n`` rises and on every falling pclk edge from the sixth pclk edge after
the later reset rises, for 100 pclk cycles. The RTL's assertions are switched
off until the end of the first reset, because they see X before it.

The second run (``+gates_closed``) first resets the design, writes 0 to
CLOCK_EN, reads CLOCK_STATUS until every gate reports closed, and only then
applies the same reset.

The script was seen to fail on the RTL as it stands: ``fab_up_last`` and every
``tpN_tx_sop`` are X throughout, because their output registers load unreset
data whenever the port is idle. With those two registers cleared while no word
is loaded, both runs passed (1,279 and 1,623 samples). A copy of that passing
RTL in which the adapter's ``tp_tx_valid`` register had lost its reset failed in
both runs, at the sample at the end of reset.

SLVT share
----------

.. code-block:: sh

   scripts/slvt_share.py NETLIST_OR_DEF [...]

The script counts the standard cells of each netlist or DEF by threshold, from
the kit's name suffix (``_R``, ``_L``, ``_SL``). Fill, decap and tap cells, and
macros and partitions, are counted apart and left out of the share, so fill
cannot dilute it. A DEF whose component count disagrees with its header, or a
netlist with more than one module, is refused.

It was seen to fail on a copy of the adapter's synthesized netlist in which
every inverter, buffer, NAND, NOR, AO and OA cell was renamed to its SLVT
twin (59.7% SLVT), and on a DEF cut short before its components.

Flat timing
-----------

.. code-block:: sh

   scripts/flat_timing.sh [TOP_RUN ADAPTER_RUN HUB_RUN]

Each argument is a level's sign-off output folder, by default
``build/signoff/LEVEL-$REV``. The timer runs once per corner (SS, then FF) on
two threads. In each session it reads the kit's Liberty for the corner and the
SRAM views, links the three levels' final netlists as one design, reads the
top's parasitics and each partition's with the instance as path, and reads
the top's constraints in the ``func`` mode with propagated clocks. The SRAM
instances take a 10% derate on delays and on their setup and hold margins,
because their views are typical only. The parasitics are read again after the
constraints so that the port loads take effect. A loaded driver left without
parasitics fails the check.

The session reports setup and hold slack, the worst paths, and the worst paths
through the hub to adapter links. It then takes the clock arrival (midway
between early and late) at every rising-edge register on ``clk`` apart from the
SRAMs, and compares the mean of each partition with the mean of the top's own
registers. The limit of 89 ps is the 10% of the period that the design
specification (Partition ports) leaves for the channel, its buffers and the
skew between two partitions' registers. The specification gives no separate
figure for the skew alone, so this bound is loose. ``FLAT_MAX_SKEW_PS``
tightens it.

``FLAT_PARASITICS=none`` and ``FLAT_CLOCKS=ideal`` run the same steps on
netlists that have no parasitics or no clock tree yet, and such a run always
fails as a trial. The session also fails when a partition does not link, a
cell has no library cell, a loaded driver has no parasitics, ``check_setup``
reports anything, the log holds an error, or a corner runs past
``FLAT_TIMEOUT`` (1,800 s). It was seen to fail on a missing SPEF, on a fabric
budget raised from 445 to 800 ps, on a SPEF line with extra words, on a hub
netlist whose module was renamed, and on a time-out of 30 s.

Each session also writes ``inputs.tsv`` beside its reports: the worst setup
and hold slack of every fabric and transport input, in ps. For the records of
runs, ``scripts/top_inputs.tcl`` writes the same table from the top's own
sign-off run (its netlist and parasitics, the partitions' timing views and the
top's ``func`` mode), and ``scripts/input_offsets.py`` sets the two side by
side by group of inputs. Neither is a check: they print figures and stop with
an error on a missing or unreadable table.

The port delays count from the mean arrival of all registers when the levels
are read flat, and from the top's own registers in the top's sign-off run. The
two agree once the levels are balanced (7.8 ps apart at SS and 13.5 ps at FF in
the run below), so flat timing reads the top's inputs that much later than
the top's own run does.

On the routed levels of the whole sign-off runs ``pta_adapter-base``,
``pta_hub-base`` and ``pta_top-base`` that ``make signoff`` made from a clean
clone of commit a61d99e, in about four minutes a corner on two threads:

============================ ============ ============
paths                        SS setup     FF hold
============================ ============ ============
whole design                 +0.3 ps      +9.2 ps
fabric ports                 +3.7 ps      +18.0 ps
transport ports              +0.3 ps      +16.0 ps
hub to adapters              +266.9 ps    +87.3 ps
adapters to hub              +313.9 ps    +78.0 ps
top to partitions            +153.8 ps    +61.7 ps
partitions to top            +149.5 ps    +57.1 ps
============================ ============ ============

The worst setup path is tp3_tx_ready into the adapter's output register, and
the worst hold path lies inside the hub (between two of its intake
registers' scan pins). The mean register arrival of every partition lies
within 15.3 ps of the top's at SS and within 22.0 ps at FF. The check passes
at both corners. The same run on the layouts of commit ff30e8e, before the
hub's fabric inputs were given room for the skew at SS, failed there by
6.7 ps (fab_dn_data[244] into the hub's intake register).

Scan shift
----------

.. code-block:: sh

   scripts/scan_shift.py LEVEL_NETLIST [--link PARTITION_NETLIST ...]

The netlist is a level's stitched netlist, normally ``layout/final.v`` of its
sign-off run. At the top, the partitions' netlists are linked in with
``--link`` so that all 22 chains are shifted. Cell models are written from the
kit's Liberty by Yosys, except the clock gate and the SRAMs, whose models come
from ``tb/models``. Verilator runs the testbench (``tests/scan_shift``), which
holds ``scan_en`` and ``test_mode`` at 1, drives every clock of the level with
one 10 ns clock and shifts an independent random stream into each
``scan_in`` for as many cycles as the level has scan flops, plus 256.

For each chain the script finds the delay at which ``scan_out`` repeats the
input stream, which is the chain's length, and compares every bit after it.
SDFH has only QN, so the stream must come out inverted exactly when the length
is odd. The lengths must add up to the number of SDFH cells, counting each
partition once for every instance, and the chains of one partition may differ
by no more than their count.

On the placed and stitched netlists (scan stitched after global placement)
every chain passed:

=========== ====== ================= ==========
level       chains chain length      scan flops
=========== ====== ================= ==========
pta_adapter 4      1,526 to 1,527    6,107
pta_hub     4      1,323 to 1,324    5,295
pta_top     22     98 to 3,182       33,003
=========== ====== ================= ==========

At the top the partitions' netlists were linked in, and the top's own chains
hold 3,182 flops (``clk``) and 98 (``pclk``). Verilator takes about a minute to
build a partition's bench and six minutes for the top's.

The script was seen to fail on copies of the adapter's netlist with one flop's
scan input tied low (that chain never repeats its pattern), and with one flop
bypassed by joining its scan input to the next flop's (the lengths add up to
one flop less than the netlist holds).

Placed-level checks
-------------------

.. code-block:: sh

   make checks-LEVEL

``scripts/placed_checks.tcl`` runs inside the flow on the placed database. It
reads the level's committed constraints afresh and fails on any unconstrained
endpoint, on a constraint that names nothing (the router's "not found"
warnings in its log), on a macro that is not fixed, lies outside the core or
overlaps another, on a supply pin with no net, and on a supply net that is not
in one piece. It was seen to fail on the adapter with a copy of its constraints
that lacked the transport output delays and named a port that does not exist
(68 unconstrained endpoints, and the warning for the missing port).

Outline comparison
------------------

.. code-block:: sh

   make final-outline
   make final-outline-all
   scripts/compare_outline.py [--level LEVEL] BASE_DEF FINAL_DEF

``make final-outline`` routes the final revision's adapter in the base
floorplan (``FLOW_VARIANT=final``) and compares its routed DEF with the base
adapter's. ``make final-outline-all`` routes nothing. It compares the routed
DEF of every level in ``build/flow`` with the final revision's in
``build/flow-final``, runs all three comparisons and fails if any of them
fails, including a level whose final DEF does not exist yet.

The script reads both DEFs line by line and parses only the header, the vias,
the components, the pins and the special nets. It compares the design name and
units, the die area, the core (the box that the rows span), every pin with its
layer, shapes and placement, and the order of the signal pins along each die
edge (each pin is taken to the edge nearest its place). Every hard instance is
compared by name with its master, place and orientation. Hard instances are
the components whose master is not a standard cell of the kit, which are the
SRAMs in a partition and the partitions at the top. Rows and the power grid are compared
as well (the special nets, their wires as multisets, and the DEF's own via
definitions that those wires use). Standard cells, signal nets and fill are
not compared, since they are what the revision changes.

Each DEF must also hold exactly the hard instances of its level, placed:

=============== ====================================================
level           hard instances
=============== ====================================================
``pta_adapter`` six ``fakeram_256x64``
``pta_hub``     eight ``fakeram7_64x256``
``pta_top``     ``u_adapter0`` to ``u_adapter3`` (``pta_adapter``) and
                ``u_hub`` (``pta_hub``)
=============== ====================================================

A missing or unreadable file, a section whose entry count disagrees with its
header, a statement that cannot be parsed, a file cut short, a design name
other than ``--level`` and a DEF without the instances above all fail the
script. The top's base DEF (48 MB) is read in about 4 s.

At commit bc9a609 ``make final-outline-all`` gave these verdicts:

=============== ================================================================
level           verdict
=============== ================================================================
``pta_adapter`` ``OUTLINE PASS`` (817 pins, 6 SRAMs, 758 rows, 28,520 grid wires)
``pta_hub``     ``OUTLINE FAIL``, the final DEF does not exist yet
``pta_top``     ``OUTLINE FAIL``, the final DEF does not exist yet
=============== ================================================================

The two levels stay failed until the final revision's hub and top are routed.

Failing trials
~~~~~~~~~~~~~~

The first two trials are reproduced from the base DEFs by:

.. code-block:: sh

   tests/outline/make_bad_defs.py
   scripts/compare_outline.py --level pta_top \
     build/flow/pta_top/results/asap7/pta_top/base/6_final.def build/outline/pta_top_moved_partition.def
   scripts/compare_outline.py --level pta_hub \
     build/flow/pta_hub/results/asap7/pta_hub/base/6_final.def build/outline/pta_hub_moved_sram.def

``tests/outline/make_bad_defs.py`` writes copies of the top's and the hub's
base DEFs into ``build/outline/`` with one instance moved east by one site
(54 nm, the step of the first row). The two adapter copies in the table were
made by hand and are not kept. Every trial was run at commit bc9a609.

================================================ ==================================================
input                                            verdict
================================================ ==================================================
top with ``u_adapter2`` moved by one site        ``OUTLINE FAIL: pta_top differs in instances``
hub with the ``g_up[1]`` SRAM moved by one site  ``OUTLINE FAIL: pta_hub differs in instances``
final adapter with the VDD pin moved by 216 nm   ``OUTLINE FAIL: pta_adapter differs in pins``
final adapter cut short after 2 MB               ``OUTLINE FAIL: pta_adapter cannot be compared, the
                                                 final DEF cannot be read``
base adapter compared as ``--level pta_top``     ``OUTLINE FAIL: pta_top differs in the DEF header,
                                                 the expected instances``
================================================ ==================================================

The moved partition is reported as
``u_adapter2 differs: base ('pta_adapter', ('FIXED', (336960, 5130), 'FN')),
final ('pta_adapter', ('FIXED', (337014, 5130), 'FN'))``.
