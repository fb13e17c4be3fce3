Design review
=============

The architecture plan was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets. Every
fault that could be shown with a failing case is listed here with its fix and
the test or run that covers it. A second review of the fixed plan found six more
cases, listed after the first. Each fix is part of the specification and the
interface specification, in the form in which it is built.

Bench runs are named as ``+test=NAME`` of the top-level testbench. All twelve
runs (workload, latency, ordering, errors, starve, reset_traffic, reset_apb,
stop, dllp, broadcast, ready_drops and flush) pass in the sign-off command's
bench check on the current RTL. Murphi configurations and broken variants are
those of "Protocol and reference models", and every configuration passes while
every variant fails as it must. RTL assertions are named by module. The
floorplan check and the placed-level checks run in CI on the placed levels.
Whatever is marked "to come" does not exist yet: routing, the clock tree, hold
repair, flat timing that passes, IR-drop analysis and the sign-off checks that
need them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - NP credits withheld: 16 reads fill the NP queue, the 17th stops intake,
       and a posted write and a completion behind it in one port FIFO never
       reach the tracker. A shared slot pool fails the same way.
     - serious
     - Admission per class at every hop: three queues per hub port, ``dn_ready``
       per class, egress slots held back from NP for P and Cpl, and reassembly
       space per path.
     - ``starve``; Murphi ``tunnel_dr1``, and the variant
       ``SHARED_ADMISSION``, which fails
   * - DR-2
     - Closing a partition's clock gate under traffic freezes valid and ready
       high, so beats are lost or repeated and TLPs spliced. An enable that
       resets to 0 leaves the partition unreset.
     - serious
     - Stop handshake before the gate closes, a stopped port matches nothing,
       and the gate is open during the clk reset and in test mode. The gate is
       opened by the clk reset synchronizer's output as soon as ``rst_n`` falls.
     - ``stop``; the testbench's check that a stopped or resetting partition's
       valid and ready outputs are low; four-state reset script, run with every
       gate closed before ``rst_n``
   * - DR-3
     - After ``rst_n`` in mid-traffic the transmit credits are zero, received
       credits are granted twice over, and sequence numbers restart against a
       far side that did not.
     - serious
     - A clk reset takes every path down. Software re-enables the paths, which
       loads credits and restarts both sequences, and reinitialises the far
       side. Both ends are enabled again only once no packet of the old session
       is on the link.
     - ``reset_traffic``; Murphi ``tunnel_reset``, and the variant
       ``REENABLE_WITHOUT_DRAIN``, which fails
   * - DR-4
     - A DLLP write is done and acknowledged, ``rst_n`` clears the acknowledge
       before ``pclk`` sees it, and the clk side takes the still-high request
       again: two DLLPs for one write.
     - serious
     - ``rst_n`` has its own synchronizer into ``pclk``, an access overlapping a
       clk reset gets PSLVERR and never acts after it, and the clk side takes a
       request only after seeing it low.
     - ``reset_apb``
   * - DR-5
     - PME_Turn_Off matches no address or ID and is dropped, so no
       PME_TO_Ack returns. Four acks would reach the fabric where one is
       expected.
     - serious
     - A broadcast is written into every enabled port's posted queue in one
       pass, and PME_TO_Ack is gathered into one.
     - ``broadcast``
   * - DR-6
     - With every partition input registered, a one-cycle drop of
       ``tp_tx_ready`` is seen a cycle late and a word is lost. A loss-free
       registered handshake halves the rate.
     - serious
     - On die ports each ready input steers its output register through a buffer
       tree and one gate. Internal links use ready per class at TLP granularity.
     - ``ready_drops``; the testbench's stability checks on ``tpN_tx`` and
       ``fab_up``; assertion of the ``up`` admission rule in pta_hub_up_port;
       placed timing of the ready paths in the flow; routed timing (to come)
   * - DR-7
     - With packets starting on 64-bit words a 256-byte posted write takes exactly
       36 words, so any grant word makes it slower than 36 cycles, and a one-way
       workload would not show it.
     - serious
     - Packets are packed on DW boundaries (35.5 words a TLP), grants are
       gathered to 36 credits or 256 cycles, and the workload runs both ways on
       all four ports.
     - ``workload``, 35.94 cycles per posted write against 36
   * - DR-8
     - At 335 x 50 um the hub's SRAMs leave 3.2 um of rows, the outer pairs
       overlap and about 1,200 hub pins lie under macros. The plan's own area
       gives 57%, not 53%.
     - serious
     - Hub sized from the SRAM footprint (about 306 x 56 um, one SRAM row, pair
       channels, south strip), adapters 100 x 104 um, die about 444 x 178 um,
       no pin over a macro.
     - floorplan check (utilization, pin sides, macro orientation and pin
       edges) and placed-level checks (macro legality) on the placed hub; hub
       global route with the adapters' pin groups (to come)
   * - DR-9
     - Skid buffers on ten 257-bit links are about 5,100 scan flops, and the
       SRAMs' 55 ps hold needs about five delay cells on each of 2,112 hub SRAM
       inputs, before any function logic.
     - serious
     - TLP-granular ready on internal links removes their skid buffers, SRAM read
       ports may drive links, SRAM clock pins hang on the register tree, and
       hold cells are counted in the size estimate.
     - floorplan check's utilization on the placed hub after scan synthesis;
       hold-repair cell count at FF after the clock tree (to come)
   * - DR-10
     - Balancing partition clock pins makes every partition register one
       insertion late: ``fab_up`` loses it from its budget and hold fails at FF
       on links into partitions.
     - serious
     - Balance register arrivals: each partition's clock pin is driven earlier by
       its insertion delay, with one target for hub and adapter.
     - top clock tree on the partitions' views (to come); sign-off timing at SS
       and FF (to come); flat-timing script, which runs on the placed netlists
       and is still to pass (to come)
   * - DR-11
     - With ``scan_en`` and ``test_mode`` held at 1 in the flow, shift hold is
       first seen at sign-off, and a chain hop between clocks or partitions is
       timed nowhere.
     - minor
     - The flow leaves both free, and chains stay within one clock and one
       partition.
     - scan shift script, which passes on the placed and stitched netlists of
       every level; floorplan check of the chains; sign-off shift mode at FF
       (to come)
   * - DR-12
     - A second DLLP 45 cycles after the first arrives before software reads the
       first and is lost silently.
     - minor
     - Four-entry receive queue with an overflow counter.
     - ``dllp``
   * - DR-13
     - The segmenter reads the header and LCRC from the banks too, 35 reads per
       TLP, not 32, so the bank counts were wrong.
     - minor
     - 35 words per TLP in slots of 36 words aligned to beats (28 slots), 35
       reads and 35 writes per 36 cycles, three staged words per bank.
     - assertions in pta_tx_banks (one access per bank a cycle, no staged word
       lost); ``workload``; count of bank accesses per TLP in the testbench
       (to come)
   * - DR-14
     - With ID-based ordering a completion may pass one older posted write and
       not another, and with relaxed ordering posted writes leave out of order,
       so a count of older posted TLPs is wrong either way.
     - minor
     - Each non-posted and completion descriptor holds a mask of older posted
       entries from the base revision on. Posted TLPs keep their order in both
       revisions.
     - Murphi ``issue_base`` and ``issue_rtl``, with the variants
       ``MASK_NOT_SET`` and ``NO_MASK_BYPASS``, which fail; Murphi
       ``issue_final``, with the variant ``IDO_IGNORES_ID``, which fails;
       ``ordering`` on both revisions, which in the final revision ends with
       one pass of ``relaxed`` and of ``id_based``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - A port's link is unplugged and its credits never return. Its posted queue
       fills, and the in-order fabric stream stops for all ports.
     - serious
     - Port disable flushes the port without waiting for ``tp_tx_ready``: the
       hub matches nothing for it and empties its downstream queues, the adapter
       abandons the packet on ``tp_tx`` and empties its tracker and slots, and
       every NP request still queued gets a UR completion. A request already on
       the link, or already taken for sending, is ended by the requester's
       completion timeout.
     - ``flush``; Murphi ``tunnel_disable``
   * - DR-16
     - ``rst_n`` in the middle of a packet restarts the receiver inside the far
       side's packet, which it takes as a header, so the link stays misframed.
     - serious
     - A start-of-packet marker per half word. After reset a receiver discards
       until a marker, and a marker inside a packet abandons it.
     - ``reset_traffic``; ``errors``
   * - DR-17
     - A packet or grant lost on the link leaks its credits for good, and the
       path slowly stops.
     - serious
     - Grants carry running totals. A path blocked for 1,024 cycles sends a debit
       report, never between two packets of a TLP on its path, and the receiver
       returns the credits of packets that never arrived and answers every
       report with a grant.
     - ``errors``; ``starve``; Murphi ``tunnel_loss``, and the variants
       ``DEBIT_KEEPS_PARTIAL``, ``DEBIT_WITHOUT_GRANT`` and
       ``DEBIT_INSIDE_TLP``, which fail
   * - DR-18
     - The synchronizer's asynchronous assertion reaches synchronous-reset
       registers directly, untimed, so they can go metastable or leave reset on
       different edges.
     - serious
     - Every reset synchronizer output passes two plain flops in its domain
       before any synchronous use.
     - ``reset_traffic``; ``reset_apb``; four-state reset script; sign-off
       crossing check (to come)
   * - DR-19
     - A lone TLP that ends in half 0 leaves half a word unused. The transmitter
       waits for the next packet to fill it, and the TLP is held indefinitely.
     - serious
     - An all-zero half with sop 0 is padding. A transmitter sends a half-full
       word at once when nothing follows, and receivers skip padding.
     - ``latency``; ``errors``
   * - DR-20
     - Upstream traffic shares one queue per hop, so completions wait behind
       non-posted requests that the fabric will not accept, and the fabric's
       requests wait for those completions.
     - serious
     - Upstream kept apart by class at every hop: three queues per hub port,
       ``up_ready`` per class, ``fab_up_accept`` per class, and the merge starts
       only a TLP whose class the fabric accepts.
     - ``ordering``; ``starve``; assertions in pta_rx_order and
       pta_hub_up_port; Murphi variant ``RECEIVE_PER_PATH``, which fails

Review of the signed-off base
-----------------------------

The layouts signed off at commit a61d99e were reviewed in the same way before
the final revision's closure.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - Flat timing passed with +0.3 ps of setup at SS on tp3_tx_ready into
       adapter 3, and the top's worst hold at FF (+7.2 ps) was on the same
       input. Adapter 3's clock gate hung on 138 um of unbuffered clock wire,
       late at FF only, and the hold buffers that this cost (120 ps at SS on
       the input's trunk) left the setup path no room. The fabric inputs had
       +3.7 ps for the hub's corner skew against the top.
     - serious
     - The top's tree cells stand at most 60 um apart; the adapter's
       transport inputs and the hub's fabric inputs get the corner skew
       (20 and 42 ps, max only) in the partitions' own runs; the delay cells
       of DR-22 for hold; the hub's tree buffers at most 60 um apart, since
       its long tree wires scaled less between the corners than the top's
       cells; the hub's clock gate fed from the top's root through six
       BUFx4f, which scale as the top's register branches do, so that the
       hub is later at SS and earlier at FF against the top's registers
       (fabric +7.6 ps setup at SS and +9.5 ps hold at FF in the timing-only
       run of the kept layout); the transport inputs' bounds moved in the
       flow by the router's extraction offset against sign-off's. Flat
       timing then still missed at SS on every input into a partition by a
       fixed 19 to 22 ps against the top's own run: it counts from the mean
       of every level's registers, 16 ps after the top's own at SS, and it
       derates the hub's own tree and paths, which its view leaves out. The
       top's flow now repairs the setup of the fabric and transport inputs
       with 30 ps more outside than sign-off's bound, behind fast input
       buffers (BUFx4f), and in that layout the top's registers stand within
       3.5 ps of the mean of all levels at both corners.
     - runs 014, 018, 020 and 021; the top's sign-off slack check and flat
       timing at SS and FF in ``make signoff``, both revisions
   * - DR-22
     - Hold repair used the kit's HB delay cells, which the flow's list of
       barred cells names, because the routed-ECO hook ran without that list.
       The cells in a layout depended on which stage repaired it.
     - moderate
     - One setting, ``HOLD_CELLS``, names the allowed hold cells; the barred
       list leaves them out by name and every stage and hook sets it. The
       delay cells are allowed, since they halved the hold buffers (adapter
       1,191 against 2,012, hub 5,746 against 10,130).
     - run 013
   * - DR-23
     - The plan derived only the first outline estimates (462.8 x 192.0 um
       die), not the frozen outline that the flow builds and the final
       revision must keep.
     - minor
     - The plan derives the frozen outline from each partition's cell area,
       scan, hold buffers, halos and utilization target, and the top's from
       its rows, channels, band, west column, keep-out and ratio.
     - "Frozen outline" in the plan

Cases at the ports of release 1.1
---------------------------------

Six cases were worked through the ports of ``pta_top`` in both revisions, at
tracker depths 12 and 20, after release 1.1. Each failing case is now the
bench run of its own, which failed on the RTL before its fix. The sign-off
command's bench check takes twelve runs, so these six run outside it
(``make bench-extra``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - The fabric holds ``fab_up_accept[0]`` low while port 1's far side
       sends fourteen 256-byte writes; two fill the hub's posted upstream
       queue and the rest wait complete in reassembly. Software writes
       ``CLOCK_EN`` = 0x10 and the fabric then accepts again. The hub stopped
       its merge as soon as all four stop requests were high, port 1 waited
       for the stopped merge before it reported stopped, and the adapter
       could report idle only after passing its TLPs through the merge:
       ``CLOCK_STATUS`` stayed at 0xD12.
     - serious
     - The merge parks only once no adapter is sending on ``up`` and every
       upstream queue is empty. While no adapter sends, a port reports
       stopped only with the merge parked at a TLP boundary, and the top
       closes the hub's gate only after its conditions have held for seven
       cycles.
     - ``stop_all_drain`` (held writes on ports 1 and 3, and four stops in
       two-way traffic)
   * - DR-25
     - Port 2 holds nine configuration reads in its adapter with no NP
       credits. Software stops the adapter, disables the port at the hub and
       the adapter, brings it up again and restarts it. The adapter, whose
       clock was gated, never saw its enable fall: the old reads went out to
       the new link partner, and ``AD_STATUS[0]`` read the stopped adapter's
       idle as flushed.
     - serious
     - The register file remembers a port or path enable that is low at any
       time while the gate is closed and holds it low at the adapter for its
       first cycles after the gate opens; ``AD_STATUS[0]`` reads 0 until the
       adapter's reply has come back.
     - ``disable_stopped`` (a port disabled and a path restarted while
       stopped)
   * - DR-26
     - A port is disabled (``AD_CTRL`` 0x0 or 0xE) in the last cycles of an
       arriving 256-byte write. The path enables fell a cycle before the
       port's active flag, so the parser counted a header on a disabled
       path, and the framing stage closed the TLP with its LCRC check in the
       cycle that reset the path: 1 to 4 of 40 disables counted a path or
       LCRC error and raised ``IRQ_STATUS[8+N]``.
     - minor
     - The parser stops with the port enable itself; a record of a path that
       is reset in that cycle is dropped, and the assembly's failure is gated
       by the path's active flag as its pass already was.
     - ``disable_receiving`` (48 disables aimed at a write's last cycles)
   * - DR-27
     - A path is disabled while TLPs of its class wait complete in
       reassembly behind a held ``fab_up_accept`` bit. The sender abandons
       the class's TLP, its head moves, and in the next cycle the sender
       chooses a TLP of another class, which the assertion in
       pta_rx_sender forbade though no rule is broken.
     - minor
     - The assertion forbids a choice in the cycle after a choice, and a
       choice of a class whose own head moved in the cycle before, which is
       the rule that the registered release needs.
     - ``path_disable_held`` (64 path disables with held accepts);
       assertion in pta_rx_sender
   * - DR-28
     - The fabric holds ``fab_up_accept[0]`` and ``[2]`` low while port N's
       far side sends posted writes that fill the hub's posted queue, then
       pairs of a one-dword write and a one-dword completion. Software clears
       the completion path while the pairs arrive and sets it again later.
       Where the clear took effect in the cycle in which a posted write
       passed its checks right after a completion, the count of stale
       closures in pta_rx_order was one short and wrapped, and every later
       completion of the port was held for good.
     - serious
     - The newest posted TLP's closure counts as lost only when no posted
       TLP passes in that cycle, or when the newest one is selected alone in
       it. The non-posted count takes the same rule.
     - ``cpl_after_path_reset`` (24 completion and 16 request rounds)
   * - DR-29
     - Port N's far side sends the first packet of a 256-byte write on path 1
       or completion on path 3, and the second is lost. Software clears that
       path and then ``CLOCK_EN[N]``. The parser kept the path's open-TLP
       bit, so ``CLOCK_STATUS[N]`` never fell.
     - serious
     - The parser clears the open-TLP bits of inactive paths every cycle.
     - ``stop_after_path_disable`` (paths 1 and 3 on every port)
