Protocol and reference models
=============================

Two Murphi models check the tunnel protocol before its RTL is relied on, and a
Python reference model states what is seen at the ports. The message model
(``model/murphi/tunnel.m``) follows TLPs, credit grants, debit reports and
completions between one adapter and its far side over a link that can lose
messages. The issue model (``model/murphi/issue.m``) runs the adapter's issue
pipeline cycle by cycle: tracker, credit check, eligibility, round-robin pick,
credit update and issue queue. The reference model (``model/pta_model.py`` and
the modules beside it) is the executable form of the Interface specification,
and it writes the directed vectors in ``tests/cases``.

The models are checked with Rumur, whose generated C is compiled with
``cc -std=c11 -O2 -mcx16``. Fields of empty slots are
undefined so that states differing only in stale contents are not counted
twice.

Tunnel message model
--------------------

The model holds the fabric, the hub's queues for one port, the adapter's
tracker and segmenter, one link each way, the far side's receiver with its
reassembly space per path, the far side's requester, and the connection
manager. Every rule is one atomic step of one of these. A message that arrives
where the receiving state defines no action is an error.

The fabric sends a fixed number of TLPs, each of a class and a size chosen by
the model checker, in order. The hub keeps one queue per class and sends the
adapter the oldest TLP whose class has room in the tracker, unless an older TLP
ahead of it may not be passed. The adapter picks any eligible head whose cost
fits its path's credits (a non-posted or completion head is eligible when no
older posted TLP is in the tracker), debits the path and sends the TLP as one or
two data packets with per-path sequence numbers. A blocked path may send a debit
report. The far side checks sequence numbers, reassembles, counts and frees
credits, returns running-total grants and passes complete TLPs upward in
arrival order, letting a TLP pass only where the ordering rules allow. It
answers every non-posted request with a completion, which crosses the link back
to the adapter.

The link may drop any one message in either direction. A port disable empties
the hub's queues for the port, the tracker and the issue queue, answers each
non-posted request found there with UR, and lets the segmenter finish a TLP of
which a packet has gone. A disabled receiver drops every TLP in reassembly,
complete or not. A clk reset of either side, or a port disable, is followed by
the connection manager disabling the other side and enabling both again once
both are idle and the link is empty.

==========================  =====  =============================================
constant                    value  meaning
==========================  =====  =============================================
``TLP_COUNT``               4      TLPs the fabric sends in one run
``TRACKER_DEPTH``           1      tracker entries per class
``HUB_DEPTH``               1      hub queue entries per class
``LINK_DEPTH``              2      messages in flight each way
``SPACE_P/NP/CPL``          2/1/1  far-side reassembly lines per path
``TOTAL_MOD``, ``SEQ_MOD``  4      running totals and sequence numbers wrap at 4
``NP_LIMIT``                3      open non-posted requests the fabric allows
``LOSS_LIMIT``              1      messages the link may drop
``RESET_LIMIT``             0      clk resets (1 in ``tunnel_reset``)
``DISABLE_LIMIT``           0      port disables (1 in ``tunnel_disable``)
``FAR_NP_AFTER_CPL``        0      far requester that holds non-posted requests
                                   until a completion has arrived (1 in
                                   ``tunnel_dr1``)
==========================  =====  =============================================

A posted TLP is one line and one packet or two lines and two packets. A
non-posted request and a completion are one line and one packet. The fabric's
limit on open non-posted requests is the hub's non-posted queue, the tracker's
non-posted queue and the non-posted credit added together (1 + 1 + 1), so that
the in-order fabric stream never stops behind a non-posted request.

The properties checked are:

=======================================================  ======================
property                                                 kind
=======================================================  ======================
reassembly never holds more lines than its space         error at every write
no grant gives more credit than the reassembly space     error at every grant
no debit report below the credits counted                error at every report
no TLP spliced from two TLPs                             error at completion
no TLP delivered twice, or after it was lost             error at delivery
no TLP delivered ahead of an older posted TLP            error at delivery
at most one completion per non-posted request            error at every answer
a request answered with UR never reaches the far side    invariant
no TLP lost without a link loss, a reset or a disable    invariant
every TLP delivered or lost and every request answered   liveness
or timed out, reachable from every state
=======================================================  ======================

Issue pipeline model
--------------------

One rule firing is one rising edge of ``clk``. Its inputs are the descriptor
that intake writes this cycle (or none), the credit line granted this cycle on
one path (or none) and whether the segmenter takes the head of the issue queue.
Everything the pick reads comes from the state before the edge, and everything
it decides is written at the edge, so a change made in a cycle is seen by the
next cycle only.

The tracker holds the posted entries by slot and the non-posted and completion
entries in queues, oldest first. Each entry holds its cost, its relaxed-ordering
and ID-based-ordering bits, its ID and its mask of the posted slots it waits
for. Each cycle the pipeline finds the posted candidate (the oldest posted entry
with an empty mask) and the two queue heads with empty masks, keeps those whose
cost fits their path's credit counter, picks one round-robin after the last
pick, clears the picked posted slot's bit in every mask, debits the counter,
adds the grant and puts the pick into the issue queue. A pick needs the issue
queue to hold fewer than two entries, and intake writes only into a queue that
has room, both judged from the flops. A new entry's mask holds the posted slots
that are valid and not picked in the same cycle, less those the revision's rules
let it pass. In the final revision's copy of the model a posted entry's mask
holds every such slot in both revisions, because the adapter keeps posted TLPs
in order.

Beside the design state the model keeps, for every entry, the set of posted
entries that were older and still held when it entered. At every pick it checks
the pick against that set with the PCIe rules, and the credit counter against
the pick's cost. One descriptor at a time can be marked at intake and is
followed to the segmenter.

Deadlock freedom is checked from every reachable state: with intake quiet,
every debited credit returned and the segmenter taking every TLP, each held
entry must be able to issue. A posted entry issues once every slot in its mask
has issued, a queue head once its own mask has emptied, and a mask bit on an
empty slot never clears. This takes as given that credits come back (the
message model checks that) and that the round-robin pick serves every ready
head within three picks. Rumur's own liveness search was tried first and had
not finished after fifteen minutes on a final configuration with a two-entry
issue queue.

=====================  =========  =========  =================================
constant               base       final      meaning
=====================  =========  =========  =================================
``P_DEPTH``            2          2          posted slots
``Q_DEPTH``            2          1          non-posted and completion entries
``ISSUE_DEPTH``        2          1          issue queue entries
``CREDIT_P/NP/CPL``    2/1/1      1/1/1      initial credit lines per path
``P_COST_MAX``         2          1          largest posted cost in lines
``TRACK_MARK``         1          0          follow a marked descriptor
``FINAL``              0          1          relaxed and ID-based ordering
=====================  =========  =========  =================================

Two further constants give the pipelining that the adapter's RTL chose. With
``CANDIDATE_STAGE`` the pick works from candidates registered in the cycle
before: for each class the head, whether its mask is empty and whether its cost
fits the counter, with no candidate in the cycle after a class was picked. With
``CLEAR_DELAY`` a picked posted slot's bit clears in every mask one edge after
the pick, and an entry written in that cycle leaves the bit out. The deadlock
check counts a bit that is due to clear at the next edge as cleared. The
``issue_rtl`` configuration sets both on the base sizes, without the marked
descriptor.

Non-posted and completion costs are one line. IDs take two values, and Rumur's
symmetry reduction treats them as interchangeable. The final configuration is
cut down from the base to stay under five minutes: it keeps the two posted slots
that DR-14 needs (a completion that may pass one older posted write and not the
other) but leaves the queue depths, the two-entry issue queue, posted costs
above one line and the marked descriptor to the base configuration.

The properties checked are:

======================================================  =========================
property                                                kind
======================================================  =========================
no pick passes an older posted TLP unless the rules     error at every pick
allow it (base: never)
no pick beyond its path's credits                       error at every pick
credits conserved (counter + outstanding = initial)     invariant
the marked descriptor is held exactly once until taken  invariant
every held descriptor can issue once intake stops       invariant
======================================================  =========================

The ordering check allows what the PCI Express rules allow (PCI Express Base
Specification, section 2.4.1, Transaction Ordering Rules). In the final
configuration a non-posted request may pass an older posted TLP only with
ID-based ordering set and a different requester ID, and a completion with
relaxed ordering set, or with ID-based ordering set and a completer ID different
from the posted TLP's requester ID. The rules would also let a posted TLP with
relaxed ordering, or with ID-based ordering and another requester ID, pass an
older one. The model of the base sources sets the design's masks by the same
rules, so its final configuration lets a posted TLP pass too. The final
revision's copy keeps posted entries in order, as the final RTL does, under a
constant ``POSTED_PASSES`` that is 0 in the design, and adds a check that no
posted pick passes an older posted TLP (error at every pick).

Two runs of the final revision's copy go beyond ``make model``, because each
takes longer than its five minutes. Both use the final settings with the RTL's
pipelining (``CANDIDATE_STAGE=1 CLEAR_DELAY=1``), the form in which the final
revision is built. The figures are from ``model/murphi/run.sh issue`` in the copy
that ``make final-rtl`` writes at commit e030df6, with Rumur 2025.02.02 on two
threads while a build shared the machine:

=====================================  ==========  ====  ======================
settings added to the final ones       states      s     result
=====================================  ==========  ====  ======================
RTL pipelining                         4,157,814   543   pass
RTL pipelining, ``POSTED_PASSES=1``    4,050,640   537   pass, no posted pick
                                                         ahead of an older one
=====================================  ==========  ====  ======================

``POSTED_PASSES=1`` masks posted entries by the pass rules instead of by age,
with the oldest released posted entry as the candidate. The second run shows
that this never lets a posted TLP leave ahead of an older one, which is one
reason the design keeps posted TLPs in a FIFO.

Running the models
------------------

``make model`` (from ``model/model.mk``) runs every design configuration and
then every broken variant. ``model/murphi/run.sh`` does the same work directly:
without arguments it runs the design configurations and fails if any finds an
error, with ``variants`` it runs the broken variants and fails if any of them
passes, and with a model name and ``NAME=VALUE`` settings it runs one model with
those constants changed in a copy under ``build/model/murphi``. The log of each
run stays there beside the generated C.

The figures below are from ``make -f model/model.mk model`` with Rumur
2025.02.02 and GCC 12.4, design configurations on two threads and variants on
one, so that each counterexample is a shortest one and the same in every run.
The whole target took 12.5 minutes while other jobs shared the machine, and
times vary with the load.

==================  ==================================  ==========  ====  ======
configuration       settings                            states      s     result
==================  ==================================  ==========  ====  ======
``tunnel_loss``     defaults                            4,360,596   92    pass
``tunnel_dr1``      no loss, ``FAR_NP_AFTER_CPL=1``     304,739     6     pass
``tunnel_reset``    no loss, one reset                  4,334,952   86    pass
``tunnel_disable``  no loss, one port disable           4,134,068   80    pass
``issue_base``      defaults                            1,087,229   142   pass
``issue_rtl``       RTL pipelining, no marked entry     575,954     71    pass
``issue_final``     final settings above                944,848     130   pass
==================  ==================================  ==========  ====  ======

What the models leave out
-------------------------

The message model leaves out the far side's own requests and their credits
(the reverse direction runs the same protocol, and the completions to the
adapter's requests travel without credit accounting), the DLLP path, grant
gathering (a grant may go whenever the freed total has changed), the 1,024-cycle
debit timer (a blocked path may report at any time, with one report per path in
flight), the egress pool and its reserved slots (the per-class tracker stands
in), the issue queue (one segmenter slot), broadcast, the other ports, word
packing (packets are atomic) and corruption (a message is delivered whole or
lost). Loss, reset and disable are checked in separate runs, at most once each.

The issue model leaves out intake and the egress banks, the segmenter's timing
(it takes the queue head in any cycle), grants of more than one line a cycle,
debit reports and port disable.

Broken variants
---------------

Each variant is a constant that is 0 in the design. ``run.sh variants`` sets
each one and requires the check to fail. Each counterexample is a testbench case
to write.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - variant
     - failure found
     - counterexample and the testbench case it becomes
   * - ``SHARED_ADMISSION`` (``tunnel_dr1`` settings)
     - liveness
     - DR-1. The far side holds the first read until it sees a completion, the
       second waits in the tracker for non-posted credit and the third stands
       at the head of the hub's single queue, so the completion behind it never
       reaches the tracker. Case: port 0 with its non-posted credits withheld,
       ``TRACKER_DEPTH`` + 5 reads (17 at the built depth), then a posted write and a completion to port 0 and a
       completion to port 1, all of which must leave within a stated bound.
   * - ``REENABLE_WITHOUT_DRAIN`` (one reset)
     - grant beyond the reassembly space
     - A posted write is delivered and its grant is in flight when the adapter
       is reset. Both sides are enabled before the link is empty, and the stale
       grant adds to the reloaded initial credits. Case: pulse ``rst_n`` while
       a grant is in flight on ``tp_rx``, re-enable both sides, and require the
       adapter's credit to equal ``AD_CREDIT_P``.
   * - ``DEBIT_KEEPS_PARTIAL``
     - grant beyond the reassembly space
     - The second packet of a two-packet write is lost and a debit report
       returns its credits while the first packet's line stays in reassembly.
       That line is counted again when the next TLP abandons it. Case: drop
       the second packet of a 256-byte write, block the path for 1,024 cycles,
       and require the credits returned to equal the credits lost.
   * - ``DEBIT_WITHOUT_GRANT``
     - liveness
     - The grant that returns the non-posted credit is lost and nothing else is
       in flight. The debit report finds no lost credit and, without a grant in
       answer, the path waits forever. Case: drop a grant on ``tp_rx`` with no
       later traffic on its path and require a grant within 1,024 cycles plus
       the round trip.
   * - ``DEBIT_INSIDE_TLP``
     - TLP lost without a link loss
     - A debit report sent between the two packets of a write ends the far
       side's partial TLP, and the second packet is then discarded. Case: hold
       ``tp_tx_ready`` low for more than 1,024 cycles between the two packets
       of a 256-byte write while the next write waits for posted credit, and
       require the first write to arrive whole.
   * - ``RECEIVE_PER_PATH`` (no loss)
     - TLP passed an older posted TLP
     - The far side passes each path's TLPs up on their own and a read goes up
       before the write received ahead of it. Case: receive a posted write then
       a read on ``tp_rx`` with ``up_ready[0]`` low and ``up_ready[1]`` high,
       and require the read to wait.
   * - ``MASK_NOT_SET``
     - TLP issued ahead of an older posted TLP
     - A read enters while two writes are held and gets no bit for the second
       slot. Case: two writes with posted credit for one, then a read, and
       require the read to leave after both writes.
   * - ``NO_MASK_BYPASS``
     - pipeline does not drain
     - A posted entry enters in the cycle its older neighbour is picked and
       keeps a bit for the freed slot. Case: two writes one cycle apart with
       credit for both and no later traffic, and require both to leave.
   * - ``LATE_DEBIT``
     - TLP issued beyond its path credits
     - The debit of a pick lands a cycle late and the next cycle's check sees
       the old counter. Case: two writes back to back with credit for the
       first alone, and require the second to wait.
   * - ``CANDIDATE_KEPT`` (RTL settings)
     - pick of a descriptor no longer held
     - A class picked in one cycle keeps its registered candidate into the
       next, and the same write is picked twice. Case: a write followed by a
       read with credit for both, and require exactly one copy of the write on
       ``tp_tx``.
   * - ``IDO_IGNORES_ID`` (final settings)
     - TLP issued ahead of an older posted TLP
     - DR-14. A completion with ID-based ordering and the same ID as two held
       writes gets an empty mask. Case (final revision): two writes from
       requester A, then a completion from completer A with ID-based ordering
       and without relaxed ordering, which must leave after both writes.

Rules the models depend on
--------------------------

The models were written against these rules. Most are in the Interface
specification. Those that it does not state, or states otherwise, are listed
under the next heading as well.

#. A packet's sequence number counts packets, not TLPs, on its path.
#. On a sequence number other than the expected one the receiver counts a
   sequence error, discards the path's unfinished TLP, expects the received
   number plus one next, and keeps the packet only if it starts a TLP.
#. A packet that continues a TLP on a path with no unfinished TLP is discarded.
   A packet that starts a TLP on a path with an unfinished TLP discards that TLP
   first.
#. The receiver counts credits by packet, one line for each started 16 bytes of
   payload. Every packet but the last of a TLP is 256 bytes, so a whole TLP
   counts exactly its cost.
#. Packets of one TLP follow each other on the link. Grants and DLLP packets may
   go between them. A path's debit report is sent only when no TLP of that path
   is partly sent.
#. A path has at most one debit report on its way.
#. A debit report discards the unfinished TLP of its path before the difference
   is taken, because no packet of that TLP can follow the report.
#. The receiver answers every debit report with a grant, also when the
   difference is zero, so that a lost grant is replaced on a path that frees
   nothing more.
#. The difference between a debit report's total and the credits counted never
   exceeds the path's reassembly space. The model treats a larger one as an
   error and finds none, so the specification's rule for ignoring a difference
   of 0x8000 or more is never needed in the model.
#. On port disable a non-posted request is answered with UR exactly when none
   of its packets has been sent, and the segmenter finishes a TLP that has
   begun. A request already on the link gets no completion from the subsystem,
   nor does one held at a clk reset, and the requester's completion timeout
   ends it.
#. A disabled receiver discards every packet and drops every TLP in
   reassembly, complete or not.
#. After a clk reset or a port disable the connection manager disables both
   ends and enables them again only when both report idle and no packet of the
   paths is in flight.
#. The fabric keeps few enough non-posted requests open per port that they fit
   in the hub's non-posted queue, the tracker and the path's non-posted credit,
   so its in-order stream never stops behind one.
#. The receive side passes complete TLPs upward in arrival order across paths,
   except where the passing rules let a later TLP go first.
#. A posted slot's bit is cleared in every mask either at the edge of its pick,
   with an entry written in the same cycle leaving the bit out, or (in the RTL)
   one edge later, with an entry written in that later cycle leaving it out.
#. The credit check reads the counters' flops, and a pick's debit is written at
   the edge of the pick. Where candidates are registered a cycle ahead, a class
   picked in one cycle has no candidate in the next.
#. Posted entries keep their order in both revisions. In the final revision's
   copy each posted entry's mask holds every older posted entry, so the posted
   candidate, the oldest posted entry with an empty mask, is always the oldest
   posted entry, which the RTL's posted FIFO gives without an age order. The
   model of the base sources masks posted entries by the pass rules in its final
   configuration, which needs an age order among posted slots that the RTL does
   not have.

Differences from the Interface specification
--------------------------------------------

#. The specification lets any control packet stand between two packets of one
   TLP. A debit report there makes the far side discard the TLP
   (``DEBIT_INSIDE_TLP``), so a path's debit report must wait until no TLP of
   that path is partly sent.
#. The specification sends a grant only after 36 freed credits or 256 cycles,
   so a grant lost on a path that then frees nothing is never replaced and the
   path waits for good (``DEBIT_WITHOUT_GRANT``). Every debit report must be
   answered with a grant.
#. The specification does not say that both ends of a link may be enabled again
   only when no packet of the old session is in flight. A grant from before a
   reset that arrives after the new enable adds to the reloaded credits
   (``REENABLE_WITHOUT_DRAIN``).
#. The specification does not say that a non-posted request already on the
   link when its port is disabled, or held at a clk reset, gets no completion
   from the subsystem.
#. The specification does not say that sequence numbers count packets, nor how
   a packet cut short by a marker affects the sequence number and the credit
   count (the reference model uses up its number and counts its lines).

Reference model
---------------

The reference model is plain Python 3.11 with the standard library only.

==================  ===========================================================
module              contents
==================  ===========================================================
``lcrc.py``         the LCRC, and dwords to bytes in stream order
``tlp.py``          header fields, class decode, TLP construction, UR
                    completion, the hub's PME_TO_Ack
``transport.py``    packet headers, segmentation, word packing, receiver with
                    reassembly and its checks, credit costs and running totals
``routing.py``      hub routing downstream by window, bus range and message
                    routing, upstream message handling, PME_TO_Ack gathering
``ordering.py``     what PCIe lets pass, what must be able to pass, and what the
                    subsystem lets pass in each revision (in the final
                    revision's copy, no posted TLP passes another)
``pta_model.py``    256-bit beats, adapter transmitter, flush, receive helper
``test_model.py``   self-test, ``python3 -m unittest`` from ``model/``
``make_cases.py``   writes ``tests/cases``
==================  ===========================================================

The self-test has 51 tests, and 52 in the final revision's copy, which checks
that the adapter keeps posted TLPs in order. Its known answers were worked out
by hand from the rules: the LCRC of ``123456789`` is 0xFC891918 (the catalogue check value of
this CRC), of no bytes 0x00000000, of FF FF FF FF 0xFFFFFFFF and of
FF FF FF FE 0xFB3EE248 (the polynomial, inverted). The LCRC is also compared on
random data with the reflected CRC-32 of the bit-reversed bytes. Other known
answers are the 18-credit cost and the 64 + 5 dword split of a 256-byte write
with a 4-DW header, its packet headers 0x18400000 and 0x14050001, its 36 words
with markers in word 0 half 0 and word 32 half 1, the UR completion of a read
(0x0A302000, 0x00F02004, 0x01001200 for TC 3, relaxed ordering, requester
0x0100, tag 0x12 and completer 0x00F0) and the hub's PME_TO_Ack (0x35000000,
0x00F0001B, 0, 0).

Where the Interface specification leaves a choice, the reference model takes
these:

#. A marker inside an unfinished data packet uses up that packet's sequence
   number (the next expected is its number plus one), and the lines of the
   dwords that arrived are counted and freed.
#. A packet that would overrun its path's reassembly space ends its TLP there.
   The lines of that TLP's earlier packets and of this packet are counted and
   freed, and its later packets are discarded without an error of their own.
#. A packet that leaves its TLP unfinished with fewer than 64 dwords marks the
   TLP, which counts its length error when its last packet arrives.
#. A data packet on a disabled path counts one unknown path ID for each of its
   packets.
#. Every debit report that is not ignored is answered with a grant (see the
   differences above).

Test vectors
------------

``tests/cases`` holds directed vectors for ``$readmemh``, written by
``model/make_cases.py`` (run it again after a change of the model, never edit
the files). Each file begins with a comment line naming the generator, and
``cases.txt`` lists the files with their line counts.

=================  =========  ==================================================
files              width      line layout
=================  =========  ==================================================
``*_dn.hex``,      257 bits   ``{last, data[255:0]}``, written as the last flag
``*_up.hex``                  and dwords 7 down to 0, separated by ``_``
``*_tx.hex``,      66 bits    ``{sop[1:0], data[63:0]}``, written as the sop
``*_rx.hex``                  bits, ``data[63:32]`` and ``data[31:0]``
=================  =========  ==================================================

========================  ====================================================
case                      content
========================  ====================================================
``posted_256``            MWr with a 4-DW header, 256 bytes at
                          0x0000_0012_3456_7000: 9 beats, and 36 words on
                          ``tp_tx`` (a 65-dword and a 6-dword packet, with the
                          last half word as padding)
``read_3dw``              MRd with a 3-DW header, 16 dwords at 0x8000_1000
``completion_data``       CplD with 8 dwords
``config_write``          CfgWr0 to bus 3, device 0, function 0, register 0x10
``mixed``                 the four TLPs above received back to back on
                          ``tp_rx`` (48 words) and the 13 beats expected on
                          ``up_*``
========================  ====================================================

The transmit files assume that the paths were just enabled with enough
credits, so every path's sequence numbers start at 0. A ``*_tx.hex`` file is
also the ``tp_rx`` stimulus for its TLP alone, and its ``*_dn.hex`` file the
beats then expected on ``up_*``.
