PCIe tunnel adapter subsystem
=============================

The subsystem carries PCIe traffic between the SoC fabric and the four USB4
ports of a host router. The hub takes the fabric's 256-bit TLP stream, routes
each TLP to one of four adapters and merges their upstream traffic back onto the
fabric. Each adapter turns TLPs and DLLPs into transport packets for its port's
transport layer and reassembles the packets that come back. The top level holds
the APB register block, the reset synchronizers, status and the root clock
gates. The design is built in ASAP7 at 1.125 GHz as two hardened blocks (the
adapter, used four times, and the hub) under a top level.

The ports, packets, registers and resets are specified in the interface
specification, which this document does not repeat. The requirements are those
of "PCIe tunnel adapter subsystem, requirements and exit criteria".

Design
------

Levels
~~~~~~

=========== ========================= ==================== ==================== ============= =========
level       instances                 cells (estimate)     SRAMs                utilization   layers
=========== ========================= ==================== ==================== ============= =========
pta_adapter u_adapter0 to u_adapter3  23,000 (final        6 x 256x64           51% (final    M1 to M6
                                      revision 24,800)                          55%)
pta_hub     u_hub                     19,000               8 x 64x256           53%           M1 to M6
pta_top     (top)                     10,000 of its own    none of its own                    M1 to M7
=========== ========================= ==================== ==================== ============= =========

The whole design is about 121,000 placed cells and 32 SRAMs. M8 and M9 carry
only power.

Data flow
~~~~~~~~~

Downstream, a TLP enters on ``fab_dn``, is decoded and routed by the hub, waits in
its port's downstream buffer and crosses to the adapter on ``dn``. The adapter
computes its LCRC, stores it in an egress slot, orders it against the other
TLPs in the ordering tracker, issues it when the far side has credits, and the
segmenter sends it as transport packets on ``tp_tx``.

Upstream, transport packets arrive on ``tp_rx``. The adapter's parser sorts them
by path, reassembly checks and stores each TLP, and the upstream sender passes
complete TLPs to the hub on ``up``. The hub holds them in its port's upstream
buffer and the merge sends them to the fabric on ``fab_up``.

Traffic classes and paths
~~~~~~~~~~~~~~~~~~~~~~~~~

Every TLP belongs to one of three classes: posted (P), non-posted (NP) and
completion (Cpl). Each class has its own queue and its own admission at every
hop, so that a class blocked downstream never blocks another class that may pass
it. The tunnel gives each class its own data path with its own credits and
sequence numbers. Three control paths carry credit grants, DLLPs and debit
reports, and need no credits.

===== ================ ============================================
path  carries          credits
===== ================ ============================================
1     P TLPs           112 lines at the receiver
2     NP TLPs          32 lines
3     Cpl TLPs         112 lines
4     credit grants    none
5     DLLPs            none
6     debit reports    none
===== ================ ============================================

Adapter
-------

The adapter's transmit side is a pipeline of intake, egress banks, ordering
tracker, issue unit, segmenter and output register. Its receive side is a
pipeline of intake, parser, framing checks, reassembly, upstream sender and
credit unit.

Intake
~~~~~~

Intake takes ``dn`` beats into its input register. On the first beat of a TLP
it decodes the class and size, takes the egress slot that the slot list has
ready, enters the descriptor into the ordering tracker and opens an entry in a
progress list of five TLPs. The beats are written into the slot as they arrive.
The LCRC is computed over all eight DWs of each beat, 256 bits a cycle, and then
corrected for the zero DWs that follow the TLP's end in its last beat, one DW a
cycle. The LCRC DW is written into the slot once it is known. When it and all
the TLP's staged words have reached the banks, the TLP is marked complete in the
tracker, oldest first.

Because ``dn`` has no beat backpressure, ``dn_ready`` for a class is high only
while four more TLPs of the largest size would fit: four free tracker entries of
the class, four free progress entries, four free slots beyond the class's
reserve, and no staged word waiting in any bank. Four TLPs cover all that the
hub can start, of every class together, against one value of ``dn_ready``.

Egress pool
~~~~~~~~~~~

The four egress banks (256 x 64 each) hold the slots. A slot holds one TLP with
its LCRC: a 4-DW header, 64 DW of payload and the LCRC DW make 69 DW, which is 35
words. A slot is aligned to ``dn`` beats: it takes nine rows, the same rows in
all four banks, so that each beat lands as one word in each bank. Word ``w`` of
slot ``s`` lies in bank ``w mod 4`` at row ``9*s + w div 4``. The 256 rows hold 28
slots (252 rows), and each slot leaves its 36th word unused.

The slots are shared. Intake admits a class only while the free slots, less four
for TLPs that the hub may still start against the same ready value, leave a
reserve: two slots for NP and Cpl, none for P. The last request and the last
completion can each be admitted against a ready value that does not count the
other, so together they still leave four slots, and a posted TLP always finds
its room (run 015). The tracker depth limits every class to ``TRACKER_DEPTH`` slots, 12
as built, so a class that waits for credits indefinitely holds at most 12 of the
28 slots, and the other classes keep at least 16.

Bank schedule
~~~~~~~~~~~~~

Each TLP costs 35 word writes (intake) and 35 word reads (segmenter, which reads
the header and LCRC as well as the payload). At one TLP every 36 cycles the banks
must therefore give 70 accesses in 36 cycles, out of the 144 that four
single-port banks offer. The schedule:

#. The segmenter reads at most one word a cycle, in address order, so its reads
   step through the banks in rotation and touch each bank at most once in any
   four cycles.
#. A ``dn`` beat carries one word for each bank. A word is written straight
   through when its bank is neither read nor holding older staged words, and is
   otherwise staged. Each bank writes one staged word in any cycle without a
   read.
#. A TLP can arrive as nine beats in nine cycles while the segmenter reads every
   cycle. Each bank is then read in at most three of those cycles, so at most
   three of its words wait, and each bank stages up to three words.
#. Only when a bank's staging is full and another beat arrives does the write
   take the bank ahead of a read. ``dn_ready`` stays low while any bank stages
   a word, so this happens only under a burst that meets a full staging, and the
   segmenter then retries the read in the next cycle.

Over a 36-cycle TLP time each bank serves about 9 reads and 9 writes, half of its
cycles.

Ordering tracker
~~~~~~~~~~~~~~~~

The tracker holds one queue of descriptors per class, ``TRACKER_DEPTH`` entries
each (planned 16, accepted 8 to 20, 12 as built), in flops. In the base revision
a descriptor holds the TLP's size in DWs and its slot, and each NP and Cpl
descriptor also holds a mask of the older posted entries that it must wait for.
The final revision adds the Requester ID of each P entry (Final revision). The
mask is set at entry from the posted entries then in the tracker. Each bit
clears one cycle after that posted TLP issues, which keeps the mask fan-out out
of the pick, and an entry written in that cycle leaves the bit out. A count per
class tracks how many of its entries are complete in their slots, and only a
complete head is a candidate.

Base revision rules:

- P entries issue in order from their queue.
- An NP or Cpl head is eligible when its mask is empty, so it never passes an
  older P TLP.
- NP and Cpl entries issue in order within their class. Between NP and Cpl there
  is no mask, so either may pass the other.

The tracker depth does not limit the throughput: a sustained posted stream needs
only two P entries, one being sent and one ready behind it.

Issue unit and the credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The issue unit keeps, per path, the available credits (the limit, which is the
initial credits plus the far side's granted total, less the debited total) and
the debited total, both modulo 2^16. It works in two stages:

#. Candidate stage: each tracker head is copied into a candidate register with
   its cost in credits (``ceil((DWs + 1) / 4)``), its mask state, and whether the
   cost fits the path's available credits as they stand in their register. A
   grant therefore counts from the cycle after it arrives, which keeps the
   adders out of the path into the candidate registers.
#. Pick stage, the credit loop: among the candidates that are valid, released by
   their mask, fit their credits, whose path is enabled, and with room in the
   issue queue, one is picked round-robin (P, NP, Cpl). The pick's cost is added
   to its path's debited total and taken off its available credits, and its
   descriptor enters the issue queue.

A grant sets the path's available credits to the initial credits from
``cfg_init_credit`` plus the new granted total, less the debited total and less
the cost of a pick of the same path in the same cycle. Every sum that this
update may need is formed from registers in parallel with the pick, so the pick
only selects among them. A path's enable and the end of a flush load the
available credits from ``cfg_init_credit`` and clear the debited total.

Every input of the pick stage comes from a flop and the pick, the credit
registers and the issue queue go to flops. A class just picked has no candidate
in the next cycle, so its new head's credit fit is computed against the debit of
the pick.
The two-entry issue queue lets the next pick be made while the segmenter sends
the current TLP, so TLPs of different classes follow each other without a
bubble. The credit loop must close at placed timing with at least 20% of the
period to spare (178 ps at SS). The final revision applies its pass rules when a
descriptor enters the tracker, so the loop is the same in both revisions.

Segmenter
~~~~~~~~~

The segmenter takes the head of the issue queue and sends the TLP and its LCRC as
data packets of at most 64 payload DW, each behind a 1-DW header. Packets are
packed on DW boundaries with no gap. Because every packet carries at least one
payload DW, a 64-bit word holds at most one header, and ``tp_tx_sop`` marks it.

A 256-byte posted write with a 4-DW header is 68 DW, and its LCRC makes 69 DW.
It goes as a 64-DW packet and a 5-DW packet:

============================== ========
part                           DW
============================== ========
first header and 64 DW         65
second header and 5 DW         6
total                          71 DW = 35.5 words
============================== ========

The segmenter plans one output word a cycle: which half comes from a header or
control payload, which from the bank word read in that cycle, and which from the
upper half of the previous bank word, kept in a residue register. This is the
half-word realignment that each inserted header makes necessary. One cycle later
the bank word arrives and the word is built into the output stage.

Between packets, control packets go ahead of waiting data, including the second
packet of a TLP: grants first (P, NP, Cpl), then a written DLLP, then debit
reports. Each is a 1-DW header and 1 DW of payload. A debit report counts the
TLPs that the issue unit has debited, so a path's report waits while a TLP of
that path is in the issue queue or being sent. The far side would otherwise
count credits of TLPs still to come, and it takes the report as the end of any
TLP left open on the path. When no further packet is ready and a word is half
full, the other half is sent as zero with its sop bit 0 (padding). Every packet
takes the next sequence number of its path, so the numbers count packets.

While the adapter stops or flushes, the segmenter starts nothing new: it sends
only the second packet of a TLP whose first has gone. During the first step of a
flush it is held cleared instead, which abandons the TLP in progress. A DLLP
packet cut this way is planned again once the port is back, and the flush waits
for the done pulse of any DLLP word that the cut let through before it clears,
so that each DLLP is reported sent once.

The output stage is a two-entry buffer and the output register that drives
``tp_tx``. The register loads when ``tp_tx_ready`` is high and also when it is
empty, so valid never waits for ready. The segmenter plans a word only while the
stage has room for it, and ``tp_tx_ready`` selects, one gate ahead of the
registers, between the stage's next state with the word taken and with it held.
Reset and the first step of a flush clear both next states before ready picks
one, which drops the words not yet taken and can lower ``tp_tx_valid`` while
``tp_tx_ready`` is low. The start markers are cleared in reset and while no
word is loaded.

Throughput
~~~~~~~~~~

The target is one 256-byte posted write every 36 cycles on each adapter, with
traffic both ways:

#. A TLP takes 35.5 words on ``tp_tx``, leaving half a word per 36 cycles.
#. The receive side frees 18 credits per TLP received. Grants are gathered until
   36 credits have freed, so one grant packet (2 DW, one word) goes for every two
   TLPs received, which is half a word per TLP.
#. Two TLPs and one grant take 71 + 1 = 72 words in 72 cycles: one TLP per 36
   cycles, with ``tp_tx_ready`` high.
#. The same stream arrives on ``tp_rx``, one word per cycle, which the receive
   side takes without dropping ``tp_rx_ready`` (see Reassembly).
#. The egress banks need 70 of 144 accesses per 36 cycles (Bank schedule), the
   hub needs 9 beats per TLP on ``dn`` and ``up`` (Hub), and the issue unit picks
   the next TLP while the current one is sent.

The target covers only 256-byte posted writes. Short TLPs go at the rate at
which intake admits them. Streamed from ``fab_dn``, one adapter sends short
TLPs of alternating classes (about four words each on ``tp_tx``) at one per 6.0
to 6.4 cycles, while TLPs that already wait in its tracker leave back to back.
These are the design's rates under that load, and no testbench run measures
them.

Grant-to-first-word latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency from the edge that takes a grant's payload word on ``tp_rx`` (edge 0)
to the edge that takes the first word of a TLP that the grant made eligible on
``tp_tx`` is at most 8 cycles without contention. The stages:

#. Input register: edge 0 takes the word.
#. Parse register: the grant is recognised and its running total registered
   (edge 1).
#. Credit update: the path's available credits take the grant (edge 2).
#. Credit check: the waiting head's fit is registered in its candidate register
   (edge 3).
#. Pick: the TLP enters the issue queue (edge 4).
#. Plan and bank read: the segmenter plans the word with the packet header and
   reads the first slot word (edge 5).
#. Build: the bank word and the header are merged into the output register
   (edge 6).
#. Output: ``tp_tx`` takes the word (edge 7).

This leaves one cycle to spare, and the testbench's latency run
measures 7. A waiting word in the output stage, a control packet or a refused
bank read adds to it.

Receive intake and parser
~~~~~~~~~~~~~~~~~~~~~~~~~

``tp_rx`` words enter an input register and, only while the parser holds, a
two-word skid buffer. ``tp_rx_ready`` is registered and stays high while the
skid buffer is empty and the parser is not held by a stop. The parser takes a
word a cycle, both halves in stream order, finds packet headers by
``tp_rx_sop``, skips padding, and applies the framing rules of the interface
specification. It passes data packets to the framing checks two DWs at a time,
grant totals to the issue unit, debit reports to the credit unit, and DLLPs to
``sts_dllp_rx``, all through its parse register. While the port is disabled it
takes and drops every word, counting nothing, and after the enable it waits for
a start marker. A port disabled once is taken as enabled again only after the
receive side has been idle, so no state of the old session survives into the new
one.

Framing checks
~~~~~~~~~~~~~~

The framing stage keeps, per path, the expected sequence number, whether a TLP is
open, whether it has already failed, how many of its DWs have arrived and its
size from the header. It checks sequence numbers, ``first`` and ``last``, the
64-DW length of every packet that leaves its TLP open, the header's class and
payload size, and the DW count at the TLP's last packet. The first fault marks
the TLP failed, which keeps its later faults from counting again. Every data
packet presented to the stage takes a sequence number, including one that a
start marker cuts after its first payload DW. A TLP that is cut short, by a
marker, a sequence error, a new ``first`` or a debit report on its path, is
closed with the credits of the DWs that did arrive. While a path is disabled its
state is held at the enable state.

Reassembly
~~~~~~~~~~

The two reassembly banks are read side by side as 256 lines of 16 bytes (4 KiB).
Each path owns a region used as a ring: P lines 0 to 111, NP lines 112 to 143,
Cpl lines 144 to 255. A TLP is stored from a line boundary without its LCRC,
which is checked as the DWs arrive, so a 256-byte posted write takes 17 lines
while its credit cost is 18. The space a TLP needs is checked at its first DW.
A TLP that does not fit counts a length error at once and writes nothing, but
its packets are still framed, and its credits are counted and freed when it
ends. A TLP's lines become visible to the upstream sender only when its last
packet has passed every check. Disabling a path resets its region, which drops
every TLP of the path held there.

The incoming DWs are gathered into lines, and each line is written to both banks
in one cycle. At one word a cycle a line is written at most every other cycle,
which leaves the cycles between for reads:

#. A 256-byte posted write is 68 DW, 17 line writes.
#. The upstream sender reads the same 17 lines, two lines per beat.
#. 17 writes and 17 reads fit in 36 cycles, with writes first.

Upstream sender
~~~~~~~~~~~~~~~

The sender reads complete TLPs out of reassembly, one line a cycle in cycles
without a bank write, and sends them to the hub in 256-bit beats, one beat every
other cycle at most. The oldest complete TLP of each path, and a UR completion
for a flushed request, are candidates when the hub admits their class
(``up_ready``, registered). As the passing rules require, an NP or Cpl TLP is a
candidate only while no older complete P TLP is waiting. An order unit keeps
this with a barrier on each NP or Cpl TLP that passes its checks while P TLPs
wait, released when the newest of those P TLPs is chosen. The UR completions
are not ordered against received TLPs. The choice among the candidates is
round-robin (P, NP, Cpl, UR). The sender checks the class's ``up_ready`` again
at the first beat, which waits if the bit has fallen since the choice. After
it starts a TLP, the sender starts no other until the first beat has gone and
three more cycles have passed, so that the hub's ready accounts for it. When a
TLP's last beat has gone, its lines are freed and its credits counted as freed.
A TLP of a path disabled before its first beat has gone is dropped, and one
whose first beat has gone is finished without freeing credits.

Credit unit, grants and debit reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit unit keeps, per path, the running totals of credits counted and freed
since the path's enable, and the freed credits not yet granted. It asks the
segmenter for a grant carrying the freed total once 36 credits are ungranted, or
once ungranted credits have waited 256 cycles, or at once after any debit
report. The 36-credit threshold is two full-size posted writes, which fits the
half word per TLP that the segmenter has spare. A debit report is compared with
the counted total two cycles after the framing stage passes it on, when every
TLP ahead of it has been counted. The difference is added to both totals a cycle
later, and a grant is asked for even when the difference is zero or ignored, so
that a lost grant is replaced on a path that frees nothing more.

On the transmit side, the issue unit counts for each path the cycles in which its
candidate was refused for credits alone. At 1,024 it asks for a debit report with
the path's debited total, and it asks again every 1,024 cycles while the path
stays blocked.

The P path's 112 credits cover a round trip of 112 / 18 = 6.2 TLP times, 224
cycles, at full rate. The round trip in cycles:

===================================================== ========
step                                                   cycles
===================================================== ========
issue to first word, transmit pipeline                 4
sending the TLP                                        36
checks and entry into the send order                   5
upstream send to the hub                               18
gathering to 36 credits (the second TLP of a pair)     36
grant waiting behind a data packet                     33
parse and credit check                                 3
total without the links                                135
===================================================== ========

This leaves 89 cycles, about 44 each way, for the transport layers and the link
between the two adapters.

DLLP paths
~~~~~~~~~~

A write of AD_DLLP_TX raises ``cfg_dllp_tx_valid`` for one cycle. The segmenter
holds the DLLP until it may send, which is at the next packet boundary while the
port runs, and after the enable when the port is disabled. ``sts_dllp_tx_done``
pulses when its payload word has been taken. A received DLLP packet pulses
``sts_dllp_rx_valid`` with its payload, and the top queues it. DLLPs need no
credits.

Flush and stop
~~~~~~~~~~~~~~

With ``cfg_port_enable`` low the adapter flushes, under a small state machine.
It first drains: ``dn_ready`` falls, intake finishes the TLPs that still arrive,
and the segmenter and output stage are held cleared, which abandons the packet
on ``tp_tx`` at a word boundary. A flush must not wait for ``tp_tx_ready``,
because a port is often disabled when its link has gone. A TLP that the
segmenter had taken from the issue queue counts as sent, and a non-posted one
gets no UR completion. The machine then walks the issue queue and the tracker's
NP queue, reads the first header words of each NP request from its slot, and
answers it with a UR completion, passed one at a time to the upstream sender on
the Cpl class. P and Cpl entries are dropped. Finally the tracker, slots and
issue queue are cleared, and every path's credits and sequence number return to
their enable state.

The receive side drops every TLP in reassembly, finishing only one whose first
beat has gone up, and resets its paths. ``sts_idle`` rises when both sides are
done, and the receive side does not take the port as enabled again until it has
been idle once.

With ``cfg_stop`` high the adapter admits nothing on ``dn``, the segmenter
finishes the TLP it is sending and starts no packet, and the parser takes words
until no packet and no TLP is open on any path and then holds, which drops
``tp_rx_ready``. The upstream sender then passes up every complete TLP in
reassembly, as ``up_ready`` allows. Every valid and ready output is then low,
``sts_idle`` rises, and the state stays as it is until the stop request falls.
TLPs in the tracker and the issue queue stay there.

Hub
---

Intake and routing
~~~~~~~~~~~~~~~~~~

Fabric intake takes ``fab_dn`` beats into a two-entry skid buffer at one beat per
cycle. ``fab_dn_ready`` is registered and falls only when the skid buffer fills,
which happens when the write stage stalls, or, while all four ports are being
stopped, once the TLP being taken has been taken whole. The write stage judges
room from a register that follows the queues' free counts a cycle late, so it
can stall, and ``fab_dn_ready`` stay low, one cycle longer than the room
requires. The first beat of each TLP is decoded
as it leaves the skid buffer: its class, size in beats, and the ports whose
windows or bus range it matches, in one cycle. The write stage then checks that
the TLP's queue at its port has room for all its beats and a descriptor, writes
the TLP beat by beat, and records the descriptor at its last beat. A broadcast
message is written into every enabled port's posted queue in one pass that waits
until all of them have room. An unmatched non-posted request is passed to the UR
source, which must have room, and an unmatched posted TLP or completion is dropped
and counted. The enables and stops are applied again in the write stage, so a
port disabled or stopped after the decode takes nothing more.

Downstream buffers
~~~~~~~~~~~~~~~~~~

Each port has one 64 x 256 SRAM as its downstream buffer, divided into three
ring queues. A queue reserves room for a TLP's beats at its first beat and
records a descriptor (class and beats) at its last. The descriptors of all three
queues stand in one array in arrival order, oldest first, and removing one
moves every later one down:

====== ======= ============ ==============================================
queue  lines   descriptors  holds
====== ======= ============ ==============================================
P      24      4            two full-size TLPs, or four smaller ones
NP     16      8            eight requests
Cpl    24      4            two full-size completions, or four smaller
====== ======= ============ ==============================================

Fabric writes take the SRAM first, and reads for the adapter use the other
cycles, so ``dn`` beats may have gaps. Under the sustained load a port's buffer
sees 9 writes and 9 reads in 36 cycles, and its reads to the adapter take a
quarter of its cycles.

Send order
~~~~~~~~~~

The hub sends a port the oldest eligible queue head. A head is eligible when its
class is admitted by the adapter's registered ``pN_dn_ready`` and, for NP and Cpl,
when the P head is younger than it or absent, which the descriptor array gives
by position. A P TLP is never held by an NP or Cpl TLP, which is
the admission per class that the ordering rules need. After the first beat of a
TLP of a class, the hub starts no other TLP of that class for the port in the next
five cycles, so that the adapter's ready has accounted for it.

Upstream buffers and merge
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port's upstream buffer is one 64 x 256 SRAM with the same three queues
(P 24, NP 16 and Cpl 24 lines) and 16 descriptors, six for P and five each for
NP and Cpl. ``pN_up_ready`` for a class is high while its queue has a free
descriptor and four lines more than the class's largest TLP: 13 for P and Cpl,
6 for NP. The adapter starts at most one TLP of a class against one value of the
signal, and the four spare lines keep its writes out of the merge's reads of
the TLP before, since the adapter's writes take the SRAM first. A PME_TO_Ack or
local message from the port is marked when it arrives, taken out of the posted
queue in its turn without waiting for ``fab_up_accept``, and not sent on.

The merge picks whole TLPs round-robin from the four ports and the hub's own
source, at TLP boundaries, into a two-entry pick queue. Each port offers its
oldest eligible head whose class ``fab_up_accept`` admits (registered, with no
other TLP of the class picked and not yet started, and three cycles passed since
the last one started). The merge reads the picked TLP's beats one per cycle into
a two-entry buffer ahead of the output register, which ``fab_up_ready`` steers
through one gate. A read is started only while the buffer, the output register
and the read in flight hold fewer than three beats, because the read cannot see
``fab_up_ready`` and must find room for the beats already on their way when it
falls.

A merge read of a port's buffer waits in any cycle in which that port's adapter
writes, because ``up`` has no beat backpressure and the SRAM is single-port. The
adapters write a beat at most every other cycle, and about every fourth cycle
under the sustained receive load, so the merge loses about a quarter of a cycle
per beat when all four ports are loaded (see Fabric load).

UR source and PME_TO_Ack
~~~~~~~~~~~~~~~~~~~~~~~~

The UR source holds the fields of up to two non-posted requests that need a UR
completion, unmatched or flushed from a port's queue: Requester ID, tag, TC, T9,
T8 and attributes. Intake goes first, then the lowest-numbered flushing port, one
request a cycle, so no order is kept between an unmatched request and a flushed
one. When the source is full, intake holds the next unmatched non-posted
request, which stops ``fab_dn``. The PME_TO_Ack gathering keeps one bit per
port, set when that port's PME_TO_Ack is read out of its queue, and when the set
covers every port that the hub's ``cfg_port_enable`` enables, the source sends
one PME_TO_Ack of its own, ahead of its UR completions. Acks read while that one
waits count toward the next gather.

Fabric load
~~~~~~~~~~~

A 256-byte posted write is 272 bytes, 9 beats of 32 bytes. Four adapters at one
TLP per 36 cycles need 4 x 9 = 36 beats in 36 cycles, so ``fab_dn`` must deliver
a beat every cycle and the merge must send one every cycle. Intake, decode and
buffer writes run at one beat per cycle with no bubble at TLP boundaries, so the
downstream direction meets the load.

The upstream direction, as built, falls short of it once more than two ports
are loaded. A merge read waits in every cycle in which its port's adapter
writes, about one cycle in four under this load. The adapters' reassembly then
fills and their grants slow, so the far sides settle at the rate that the merge
gives. With all four adapters transmitting 256-byte posted writes at full rate,
the far sides of the loaded ports sending the same on ``tp_rx``, and the fabric
always ready and accepting, ``fab_up`` carries from each loaded port:

============== ==================================================
ports loaded   cycles per posted write from each port on fab_up
============== ==================================================
1 or 2         35.8 to 36.0
3              37.2 over 140 writes, 36.95 over 400
4              42.4
============== ==================================================

These are the design's rates under that load. The workload run (seed 1, commit
e030df6) loads all four ports with 48 writes each, and its trace (``+trace``)
shows 42.5 to 42.7 cycles between each port's writes on ``fab_up`` from its 7th
write to its 44th. No run measures the other rows. Each adapter's own transmit
rate, which the throughput target measures, is unaffected. A staging buffer of
five beats per port in front of the upstream SRAMs, with the merge's reads
first, would meet the full load at about 5,200 more flops.

Under the same conditions, 4-DW posted writes from the far sides reach
``fab_up`` at one per 8.5 cycles from one port, and at one per 8 cycles in all
from four ports. These too are the design's rates under that load, and no
testbench run measures them.

Stop and flush
~~~~~~~~~~~~~~

With ``cfg_stop[N]`` high the port matches nothing but broadcasts, the hub
finishes the TLP it is sending on ``pN_dn`` and then raises ``sts_stopped[N]``.
Its queued TLPs stay.

When all four stop requests are high the hub stops its fabric interfaces before
its gate closes. Intake lowers ``fab_dn_ready`` once the TLP being taken has
been taken whole and keeps it low, and then reports itself stopped, with any
TLPs it holds left in place. The merge goes on passing upstream TLPs to
``fab_up`` as ``fab_up_accept`` admits them, so that adapters that are still
draining can finish. Only once intake has stopped, no adapter is sending on
``up`` and the upstream queues are empty does the merge stop: it starts no
further TLP and finishes every TLP whose beats it has begun to read, and the
hub's own TLPs (UR completions and PME_TO_Ack) wait until the restart. The
upstream side stops after the downstream side because a TLP still arriving may
wait for the UR source, which drains upstream. While no adapter is sending on
``up``, a port's ``sts_stopped`` also waits for the merge to have stopped at a
TLP boundary with its upstream queues empty. All four ports therefore report
stopped only once every upstream TLP that reached the hub has gone out on
``fab_up`` and ``fab_up`` is at a TLP boundary.

A broadcast that waits for room in the posted queue of a port already stopped
holds intake, and if the fabric is in the middle of a TLP then, intake never
reaches a TLP boundary. The hub's stop then completes only when that port is
restarted. The interface specification lists this as a known limitation.

With ``cfg_port_enable[N]`` low the port matches nothing and its downstream
queues are flushed oldest first, one TLP at a time: posted TLPs and completions
are dropped and counted, and for each non-posted request the first beat is read
and its fields passed to the UR source. ``sts_flushed[N]`` rises when the queues
are empty. The upstream queues keep draining.

Top
---

APB bridge
~~~~~~~~~~

The APB bridge runs on ``pclk``. It captures the address, data and direction
into hold registers in the setup phase, and acts only in the access phase (PSEL
and PENABLE high), so an access that is already in its access phase when the
bridge leaves reset is still carried out. It raises a request level once the
previous acknowledge has fallen, and waits for the clk side's acknowledge
through a two-stage synchronizer. The clk side takes the request through its
own synchronizer and then works in three register stages: each register group
decodes the address into its own select flops, acts in the next cycle and
registers its read data there, and the response takes the OR of the groups'
read registers one cycle later, so no path spans the register file with more
than a gate level. The acknowledge rises with the read data and falls once the
request has fallen (a four-phase handshake). Address and data stay in the hold
registers for the whole handshake. An access takes seven or eight ``pclk``
cycles of access phase.

The bridge has its own copy of the clk reset, through a reset synchronizer and
two plain flops in the pclk domain, which shows a fall of ``rst_n`` two
``pclk`` edges later. An access that starts while the copy is low is answered
with PSLVERR in its second access cycle. One whose acknowledge comes back waits
two more edges before it answers, to see whether a clk reset began first. A
fall of ``rst_n`` before the edge three ahead of the one at which PREADY is
sampled is therefore always answered with PSLVERR, and a later one is answered
OKAY, for an access that the clk side carried out before the reset. After a clk
reset the clk side takes a request only once it has seen the bridge's copy of
the reset with the request low, and then its release, so an access is never
carried out twice.

Register file and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file holds the configuration of the hub (per-port enable, windows,
bus ranges and completer ID) and of each adapter (port and path enables, initial
credits, completer ID, DLLP transmit register), drives them to the partitions as
static ``cfg_*`` levels, and registers ``sts_*`` on the way back. Each
adapter's links pass one more register each way, a relay placed between the
register file at the west end and the adapter, because one cycle cannot cross
the 450 um to the far adapter. The hub stands beside the register file and
needs none. A partition
whose gate is closed holds its outputs, so each event pulse is masked from the
cycle after the gate closes until the gate has opened and the partition has had
an edge of its own. Each ``sts_event`` bit drives a 32-bit clear-on-read
counter. Beside each count the counter keeps a flag for each of its lower three
bytes that says the byte is all ones, and the carry into a byte is the AND of
the flags below it, so an increment spans one byte of logic and the count is
exact in every cycle. An increment in the cycle of a clearing read lands after
the read, so the read returns the old value and the counter restarts at 1. A
DLLP transmit write is refused while the previous DLLP is pending or while the
adapter is being stopped, since a stopped adapter would never report it sent.

DLLP queues and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~

Each adapter's received DLLPs go into a four-entry queue with an overflow counter.
A read of a full queue frees the slot that an arrival in the same cycle takes.
The interrupt status bits are set by their events and cleared by writes of 1, a
set winning over a clear in the same cycle. Bit 13 is set by the clk reset itself
and, like the rest of the register file, lives in the clk domain. ``apb_irq`` is
the OR of the enabled bits, registered on clk and passed through a synchronizer
and a flop to ``pclk``.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``rst_n`` passes a three-stage reset synchronizer (asynchronous assertion,
synchronous release) and two plain flops in the clk domain, whose output resets
the top's clk logic. The second flop is copied once for each register group (the
global registers, each hub port and each adapter), so that no reset net spans
the register file. A registered copy goes to each partition, which registers it
once more. ``rst_n`` also passes its own synchronizer and two plain flops in the
pclk domain for the bridge, and ``presetn`` the same in the pclk domain. Every
synchronizer output passes two plain flops before any synchronous use, so that
reset assertion reaches synchronous-reset registers as a synchronous signal. The
one direct use of a synchronizer output is the root clock gates' enable, below.

Root clock gates and stop handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five root clock gates (``pta_clock_gate``, one per adapter and one for the hub)
give each partition its own gated clk. A gate's enable is its gate-open flop,
ORed with the clk reset synchronizer's output, and its test enable is
``test_mode``. The synchronizer output opens every gate as soon as ``rst_n``
falls, before the gate-open flops are reset to open, so each partition is
clocked through its whole reset. It can only open a closed gate, and a short
first pulse that an unlucky phase may give falls on a partition that is about
to be reset. The stop handshake is a small state machine per adapter.
On a cleared ``CLOCK_EN`` bit it raises the hub's stop request for the port, waits
seven cycles and then for ``sts_stopped``, raises the adapter's stop request,
waits nine cycles and then for ``sts_idle``, and closes the gate. These settle
times cover the request's way into the partition and the status's way back
(the adapter's links pass a relay register each way), so a level from before
the request is never taken. On a set bit it opens the gate
(only while the hub's gate is open), then releases the adapter, then the hub's
port. The hub's gate closes once ``CLOCK_EN[4]`` is clear, every adapter gate is
closed with its bit clear, and all four ports report stopped, and these have
held for seven cycles.

An adapter whose gate is closed cannot see its enables, so the top remembers
each port enable and path enable of the adapter that is low at any time while
the gate is closed. When the gate opens again, the top holds that enable low at the
adapter for the adapter's first cycles, so the adapter flushes the port, or
restarts the path, exactly as if the enable had fallen while it ran, and comes
up afterwards if software has set the enable again. While such a port disable
is pending, and until the adapter's flush has begun, AD_STATUS[0] reads 0
instead of ``sts_idle``.

Clocking and resets
-------------------

Clocks and modes
~~~~~~~~~~~~~~~~

======== ======= ========================= ==========================================
clock    port    period                    domain
======== ======= ========================= ==========================================
clk      clk     888.8 ps (1.125 GHz)      adapters, hub, top register file, status
pclk     pclk    10 ns (100 MHz)           APB bridge, asynchronous to clk
======== ======= ========================= ==========================================

====== ======================================= ==========================
mode   settings                                clocks
====== ======================================= ==========================
func   ``scan_en`` = 0, ``test_mode`` = 0      clk 888.8 ps, pclk 10 ns
shift  ``scan_en`` = 1, ``test_mode`` = 1      both 10 ns
====== ======================================= ==========================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock in both
modes. Setup and hold are checked at SS (0.63 V, 100 C) and hold also at FF, with
5% OCV on cells and nets. The SRAM views are typical-only and carry a 10% derate,
which makes their 218 ps clock-to-output 240 ps and their 50 ps setup and hold
55 ps. ``clk`` and ``pclk`` are asynchronous. Every crossing is a two-stage
synchronizer or data held stable behind one, and is bounded by a maximum delay of
one clk period (888.8 ps) in both directions with the hold check removed, so that
the APB handshake keeps its latency. ``rst_n`` and ``presetn`` reach only the
reset synchronizers and are bounded the same way.

The flow's own constraints leave ``scan_en`` and ``test_mode`` free, so that the
shift paths are timed and hold-repaired together with the functional ones. Only
the sign-off modes hold them by case analysis.

Resets
~~~~~~

Each clock domain has one reset input, ``rst_n`` for clk and ``presetn`` for
pclk, both asynchronous at the pin. Every register other than the synchronizers'
uses a synchronous reset or none, because ASAP7 has no scan flop with an
asynchronous reset. Reset latency, the effect of each reset alone and together,
and the minimum lengths (48 clk cycles for ``rst_n``, 4 pclk cycles for
``presetn``) are given in the interface specification. Data registers and SRAM
contents are not reset. Every valid output and every control register is.

A clk reset alone takes every path of every adapter down. After it an adapter
drops every packet it receives and sends none until software enables its port
and paths again.
Enabling a path loads its transmit credits and restarts both sequence numbers at
zero. The far side is brought back the same way by the connection manager, and
the testbench does that for its far-side model.

Clock gating
~~~~~~~~~~~~

The root gates at the top are the only gates that stop a partition. Inside the
partitions synthesis may infer clock gates on register banks that load together
(slot staging, descriptors, counters). Each of those gates has ``test_mode`` on
its test enable, so every register shifts in shift mode.

Register-arrival balancing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition builds its own clock tree below its clk pin. The top balances
register arrivals, not pins: each partition's clock pin is driven earlier than
the top's own registers by that partition's insertion delay, taken from its
timing view. The hub and the adapter are built to one insertion target, the
hub's, because it is the larger block, so the four adapters and the hub need the
same early arrival at their pins. The root gates stand in the top's tree before
that point. The SRAM clock pins hang on the register tree, which keeps the hold
buffers that the SRAMs' 55 ps hold needs to a minimum. Flat timing across the
hierarchy checks the hub-to-adapter paths at both corners.

Interfaces and budgets
----------------------

Die ports
~~~~~~~~~

============================ ============== ============== =================================
ports                        input delay    output delay   clock, mode
============================ ============== ============== =================================
tpN_*                        320 ps         355 ps         clk, func
fab_*                        445 ps         445 ps         clk, func
apb_*                        4 ns           4 ns           pclk, func
scan_in, scan_out, scan_en   4 ns           4 ns           both, shift
============================ ============== ============== =================================

Every input is driven by a BUFx2_ASAP7_75t_L and every output loads at least
5 fF. Minimum input and output delays are zero.

On the die ports every ready output (``tpN_rx_ready``, ``fab_dn_ready``) comes
from a skid-buffer flop, and every ready input (``tpN_tx_ready``,
``fab_up_ready``) steers its port's output register through a buffer tree and
one gate level. Behind the output register a buffer (two words in the adapter,
two beats in the hub) lets the pipeline run on a registered copy of ready. The
budgets for these paths inside the partition, after the partition's input delay
(below) and the 27 ps uncertainty:

=================== ========================================== ========
input               path                                       budget
=================== ========================================== ========
tp_tx_ready         output register and buffer of the adapter  517 ps
fab_up_ready        output register of the hub (258 flops)     392 ps
=================== ========================================== ========

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered inside: outputs straight from a flop (an SRAM
read port counts as one) and inputs straight into a flop, apart from clock,
reset, scan enable and the two ready inputs above. The top keeps 25 ps between
a die pin and the partition pin next to it for its port buffer and the few um of
wire, which is added to the die budgets.

The links between the hub and an adapter are flop to flop across two partitions
and the channel. Each side keeps 45% of the period (400 ps, from which the 27 ps
uncertainty is taken), and the remaining 10% (89 ps) covers the 12 um channel
wire, its buffers and the skew between the two partitions' registers. Each link
port therefore has an input or output delay of 55% of the period, 489 ps. The
same split serves the top's ``cfg_*``, ``sts_*``, reset copies and the partitions'
scan ports.

========================================== ============ ============ ==============
partition ports                            input delay  output delay inside budget
========================================== ============ ============ ==============
adapter tp_rx_*, tp_tx_ready               345 ps                    517 ps
adapter tp_tx_*, tp_rx_ready                            380 ps       482 ps
hub fab_dn_*, fab_up_ready, fab_up_accept  470 ps                    392 ps
hub fab_up_*, fab_dn_ready                              470 ps       392 ps
hub pN_*, adapter dn_*, up_*               489 ps       489 ps       373 ps
cfg_*, sts_*, rst_n                        489 ps       489 ps       373 ps
scan_in, scan_out, scan_en, test_mode      55% of       55% of
                                           the period   the period
========================================== ============ ============ ==============

In shift mode the transport and fabric ports of the partitions take the die's
4 ns plus the same 25 ps.

The hub's ``pN_dn_data`` comes straight from the port's downstream SRAM read
port, which spends 240 ps of the 373 ps, and leaves 133 ps for wire and buffers
to the pin. The hub's SRAM pair for each port sits above that port's pin group,
so that wire stays under about 60 um.

Floorplan
---------

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The die is a rectangle of about 2.5:1. The four adapters stand in a row along
the south edge, each above its own transport pins, with adapters 2 and 3 placed
mirrored (MY). The hub lies above the adapter row, with the fabric pins on the
north edge above a gap at its centre. The APB, clock, reset and scan pins are on
the west edge, and the top's own logic sits in the space the partitions leave,
mostly at the west end near them. A square keep-out of a sixth of the die height
on a side stands in the north-east corner for the USB4 PHY complex's reference
PLL. It holds no cell, wire or power strap of this design, and the hub stands
west of it. Channels between partitions are at most 12 um wide. Partitions
route to M6 and the top to M7, and M8 and M9 carry power.

First estimates
~~~~~~~~~~~~~~~

The review of the plan sized the levels at about 0.13 um2 a cell, from the cell
estimates of the requirements and the SRAMs' LEF sizes:

========================= ================================================= ===============
item                      derivation                                        estimate
========================= ================================================= ===============
256x64 SRAM               LEF                                               16.72 x 42.0 um
64x256 SRAM               LEF                                               33.25 x 46.8 um
adapter cells             23,000 x 0.13 um2 at 51%                          5,860 um2
adapter SRAMs             6 x 702 um2                                       4,210 um2
adapter core              10,070 um2 and halos                              100 x 104 um
hub cells                 19,000 x 0.13 um2 at 53%                          4,660 um2
hub SRAMs                 8 x 1,556 um2                                     12,450 um2
hub core                  17,110 um2                                        306 x 56 um
die width                 4 x 100 um of adapters, 3 channels of 12 um,      444 um
                          4 um margins
die height                104 um adapter, 12 um channel, 56 um hub,          178 um
                          3 um margins
keep-out                  178 / 6                                           30 x 30 um
========================= ================================================= ===============

The floorplan script derives every size and place from the cell areas of each
level's first synthesis. From the same estimated areas it adds the scan flops'
extra area (about 440 um2 in the adapter and 360 um2 in the hub), five hold
buffers on every SRAM input (about 160 um2 and 770 um2), the partitions' 1.08 um
margins and the hub's central gap for the fabric pins. This gives:

========================= =========================== ========================
item                      script, from the estimates  note
========================= =========================== ========================
adapter                   106.2 x 110.4 um            core 104.0 x 108.3 um
hub                       340.4 x 59.1 um             core 338.3 x 57.0 um
die                       462.8 x 192.0 um            2.41:1
keep-out                  32.0 x 32.0 um
hub place                 x = 60.9 to 401.3 um        keep-out from x = 430.8
========================= =========================== ========================

These figures are estimates. The frozen outline below is derived in the same
way from the synthesized cell areas.

Frozen outline
~~~~~~~~~~~~~~

The outline was frozen at RTL freeze (the RTL of commit c2dc20e), as the
floorplan script of commit f2f4b6b derives it, and holds for both revisions:

=========== ===================== ===================== ===============
level       die (um)              core (um)             die area (um2)
=========== ===================== ===================== ===============
pta_adapter 115.896 x 120.420     113.724 x 118.260     13,956.2
pta_hub     352.512 x 63.180      350.352 x 61.020      22,271.7
pta_top     581.904 x 232.740     579.744 x 230.580     135,432.3
=========== ===================== ===================== ===============

``flow/floorplan.py`` derives it from a synthesis record of each level
(``flow/outline.toml``), the SRAMs' LEF sizes, the utilization targets and the
placement grid. The adapter's record is its synthesis at tracker depth 12 of
commit 9d778f1 (run record "Rebuild with the adapter outline at tracker depth
12"). The hub's and the top's records are the syntheses of the run record
"Rebuild of the three levels in the new floorplans". The records are kept when
the RTL changes, so that the outline stays as derived. The synthesis of the
frozen RTL in the ``make signoff`` run of commit a61d99e gives 3,838.0 um2 for
the adapter, the same as its record, 3,008.0 um2 for the hub and 2,261.1 um2
for the top.

Partition outlines
~~~~~~~~~~~~~~~~~~

Each partition's standard-cell area is its record's cell area and the terms
that placement, the clock tree and hold repair add to it. The core then takes
that area at the utilization target, and the SRAMs beside it. In the source
column, "record" is the synthesis record and "script" a rule of
``flow/floorplan.py``.

===================== ========== ========== ============= ===========================================
term                  adapter    hub        source        reason
===================== ========== ========== ============= ===========================================
synthesized cells     3,838.0    3,036.0    record        standard cells without the SRAMs
scan flops            417.0      386.0      record,       every register (5,720 and 5,295) is swapped
                                            script        to an SDFHx1, 0.0729 um2 larger than a
                                                          DFFHQNx1
placement growth      178.7      390.1      record        4.2% and 11.4% of the two terms above, the
                                                          repair buffers and larger drives of the
                                                          first placement
clock tree            29.2       27.0       script        a BUFx4 for every 20 registers
SRAM hold buffers     161.8      769.8      script        five BUFx2 on every SRAM input (6 x 74 and
                                                          8 x 264 inputs) for the SRAMs' hold time
taps                  83.6       105.5      script        a tap every 25 um of each row and one at
                                                          each end, from the outline below
standard cells        4,708.4    4,714.5                  sum of the terms above
utilization target    51%        53%        specification
free core area        9,235.6    8,929.7                  the standard cells at the target, rounded
                                                          up with the core
SRAMs                 4,213.4    12,448.8   LEF           6 x 16.72 x 42.0 um and 8 x 33.25 x 46.8 um
core area             13,449.0   21,378.5
core (um)             113.724 x  350.352 x  script        shapes below
                      118.260    61.020
margin (um)           1.08       1.08       script        four rows on every side of the core
die (um)              115.896 x  352.512 x
                      120.420    63.180
===================== ========== ========== ============= ===========================================

The adapter's core is nearly square and a little taller than wide, as in the
first estimates. Its height is the square root of 1.04 times the area
(13,445.5 um2 before rounding), 118.256 um, rounded up to 438 rows. Its width is
the area over that height, rounded up to the 54 nm site. Because the taps
follow from the outline, the script sizes the core twice. The die width gets
12 nm more than the margins give, so that the M5 pins of a mirrored adapter
fall on the top's tracks.

The hub's width is set by its SRAM row, not by its area. The row, from west to
east:

=========================== ========= =================================================
item                        um        reason
=========================== ========= =================================================
west strip                  10.800    configuration registers and their pins, which
                                      would otherwise meet the back of the first SRAM
eight SRAMs                 266.000   8 x 33.25 um
channels of ports 0 and 3   21.600    2 x 10.8 um between the facing pin edges of a
                                      downstream and an upstream buffer
channels of ports 1 and 2   16.524    2 x 8.262 um in front of one pin edge, for its
                                      264 wires on M3 and M5 at 90% fill, less the M5
                                      straps and the router's 25% reserve
centre gap                  29.052    521 fabric pins at 48 nm with 2 um to spare on
                                      each side, and intake, decode and merge
SRAM spacing                0.328     two sites between SRAMs standing back to back,
                                      whose M4 obstructions count as wide metal, and
                                      each SRAM rounded up to the site
east strip                  6.048     rows past the last SRAM, where port 3's link
                                      group reaches, 2 um clear of the edge
core width                  350.352
=========================== ========= =================================================

The hub's height is its free area at 53% plus its SRAMs over that width,
60.925 um, rounded up to 226 rows (61.020 um). This leaves a south strip of
14.22 um under the row, against the 13.5 um that the port registers and the
buses along the hub need. The rounding leaves the estimated utilization at
52.8% in the hub and 51.0% in the adapter.

The SRAMs' rows are cut back by a 1 um halo on every side, and SRAMs stacked
in a column or standing back to back leave no rows between them. These lie
inside the free core area, so they raise the density on the rows and not the
outline. On the routed partitions of commit a61d99e the rows cover 8,760.2 of
the adapter's 9,235.6 um2 of free area and 7,987.0 of the hub's 8,929.7 um2.

Top outline
~~~~~~~~~~~

The top's height is the stack of the adapter row, the channel, the hub and the
band over the hub. Its width follows from the 2.5:1 ratio, and the column at the
west end for the top's own logic is the width that the adapter row leaves. The
top's own cells set neither. Sources in quotes are run records.

==================== ======== ====================== ============================================
height term          um       source                 reason
==================== ======== ====================== ============================================
core inset           1.080    script                 four rows, as at every level
port buffer strip    4.050    script                 15 rows under the adapters for the top's
                                                     port buffers, between the die's transport
                                                     pins and the adapters'
adapter              120.420  above
channel under hub    11.922   specification, "Top:   at most 12 um, rounded down to 0.192 um
                              logic at the west end, (three M6 pitches), so that the hub's west
                              2.5:1, clear channels" pins on M4 and M6 fall on the top's tracks.
                                                     Its rows stay for the repeaters of the wires
                                                     along it.
hub                  63.180   above
band over the hub    31.008   "First routed levels"  1,216 wires (149 configuration, status,
                                                     clock, reset and test pins of each adapter
                                                     and the hub's 620 west pins) at 39.6 tracks
                                                     per um (M2, M4 and M6, less the router's 25%
                                                     reserve, at 90% fill) need 30.70 um, rounded
                                                     up to 114 rows and to the core's row grid
core inset           1.080    script
die height           232.740
==================== ======== ====================== ============================================

==================== ======== ====================== ============================================
width term           um       source                 reason
==================== ======== ====================== ============================================
die width            581.904  specification, script  2.5 x 232.740 um = 581.850 um, rounded up to
                                                     the 0.432 um grid on which a partition lands
                                                     on the sites and on the top's M3 to M5
                                                     tracks
core insets          2.160    script                 four rows at each end
adapter row          499.512  specification, script  four adapters at a pitch of 127.872 um,
                                                     which is 12 um of channel rounded down to
                                                     the grid (channels of 11.976 um)
east end             0.096    script                 rounding of the row to the grid
west column          80.136   "Top: logic at the     the remainder, for the top's own logic
                              west end, 2.5:1, clear beside the APB pins
                              channels"
==================== ======== ====================== ============================================

The hub is placed so that port 1's link group lies under its upstream buffer,
and the adapters' link groups are placed so that those of ports 1 and 2 lie
under the hub's two inner upstream buffers. The places, as lower-left corners:

============== ======================= ===========
instance       corner (um)             orientation
============== ======================= ===========
u_adapter0     81.216, 5.130           R0
u_adapter1     209.088, 5.130          R0
u_adapter2     336.960, 5.130          MY
u_adapter3     464.832, 5.130          MY
u_hub          152.064, 137.472        R0
============== ======================= ===========

The keep-out is a sixth of 232.740 um on a side (38.790 um), from
(543.114, 193.950) um to the die's corner. It sets no term of the outline,
because the hub and the adapters stand clear of it. The hub ends 38.5 um west
of it (x = 504.576 um), and the adapter row ends 68.4 um below it. It takes the
east end of the band.

Area left to the top's logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own cells fill about 5% of the area that the partitions leave. On
the routed top of the ``make signoff`` run of commit a61d99e, which is the
signed-off layout, the die is 135,432.3 um2 and the four adapters and the hub
take 78,096.5 um2 of it, which leaves 57,335.8 um2. The top's own standard
cells (logic, buffers, clock tree and taps, without fill and decaps) take
3,189.2 um2 of that, 5.6%, or 3,030.3 um2 and 5.3% without the taps. Decap
cells fill 42,202.9 um2 of the top's rows. Against the derivation:

=========== ================ ================ =========================================
level       estimate (um2)   routed (um2)     routed fill
=========== ================ ================ =========================================
adapter     4,708.4          4,724.1          51.2% of the free core area
hub         4,714.5          4,767.3          53.4% of the free core area
top         2,839.5          3,189.2          5.6% of the area the partitions leave
=========== ================ ================ =========================================

The routed figures are read from the final DEFs of that run with each cell's
LEF size. The top's estimate leaves out its taps. It was 11.1% of the
25,537 um2 region (the west column and the band west of the hub) that holds the
top's logic until placement is legal.

The outline is not smaller at this release, for these reasons:

- The outline was frozen with the RTL and must hold both revisions. The
  requirements' section on the final RTL drop keeps the outline, pins,
  partition places and SRAM places as the base revision left them. The final
  revision's adapter, routed in the base floorplan, fills 52.9% of the free
  core area against about 55% (run record "Fabric inputs into the hub, and the
  repairs' setup margin at the top").
- The routed partitions meet their utilization targets (table above), so their
  outlines hold no spare area.
- The top's size follows from the height of the stack and the 2.5:1 ratio, and
  every um of height adds 2.5 um of width. Its own cells do not set it, which
  is why the west column and the band hold far more room than the logic needs.
- The band over the hub is the largest margin in the height. It carries every
  configuration and status wire from the top's logic at the west end to the
  partitions. A strip of 4.05 um overflowed by 345,809 tracks, and without a
  strip the router took those wires across the hub on M7 and overflowed (run
  record "Top: logic at the west end, 2.5:1, clear channels"). With a band of
  11.3 um for the wires of adapters 1 to 3, the global route after the clock
  tree found 1,941 nets that had to leave the west end against 1,251 tracks,
  with 899% at the hub's north-west corner (run record "First routed levels").
  Sizing the band for every wire raised the die from 533.5 x 213.3 um (run
  record "Rebuild with the adapter outline at tracker depth 12") to
  581.9 x 232.7 um.
- Only fewer wires can narrow the band, for example a narrow write port from
  the register file into the hub in place of its 576 parallel configuration
  pins (run record "Relays on the adapters' configuration and status links").
  That changes the RTL of the hub and the top after the freeze, and the outline
  of both revisions with it.
- The channels stand at the specification's 12 um. The one under the hub keeps
  its rows for the repeaters of the wires along it. With every channel blocked,
  the placement repair had nowhere to put repeaters over the 300 to 450 um to
  adapters 2 and 3, and their configuration pins missed by up to 771 ps (run
  record "Top: logic at the west end, 2.5:1, clear channels"). The channels
  between the adapters hold no rows, and narrowing them would only widen the
  west column.

Pin groups and channels
~~~~~~~~~~~~~~~~~~~~~~~

Partition and die pins sit on every M5 track (48 nm) on the north and south
edges, and on M4 on the west edges. Each adapter's hub link group has 522 pins,
25 um, at the inner end of its north edge, with its configuration, status,
clock, reset and test pins (149, scan enable included) just beside it. Its
scan data pins stand on the south edge beside the transmit group. With
adapters 2 and 3 mirrored, the four link groups lie within about 300 um, and the
hub's port groups stand straight above them, so the links cross the channel on
M5 without a turn. Each
adapter's transport pins form two groups of 68 on the south edge, transmit under
the egress channel and receive beside the reassembly column, and the die's
transport pins stand straight under them, about 5 um below.

Inside the adapter
~~~~~~~~~~~~~~~~~~

The four egress banks stand in two columns of two at the north-west, the west
column mirrored, facing each other across a channel of about 11 um, so both pin
edges face the bank logic in it. The two reassembly banks stand in one column at
the south-east with their pin edge facing west to the core logic. The egress
columns leave a strip of rows along the south edge for the transmit port
registers, and the reassembly column leaves one along the north edge for the hub
link registers. No partition pin lies over a macro, and no SRAM pin edge faces
another macro's back.

Inside the hub
~~~~~~~~~~~~~~

The eight SRAMs stand upright in one row along the hub's north side, in four
pairs, one per port above that port's pin group. In ports 0 and 3 the
downstream buffer faces the upstream buffer across a channel of 10.8 um that
holds their port's buffer logic. In ports 1 and 2 the upstream buffer faces the
centre gap, and the downstream buffer faces a channel of 8.3 um of its own. The
fabric pins (521 signals) need 25 um of north edge with no macro under it, so
the row leaves a gap of about 29 um at its centre, between ports 1 and 2, for
them and for intake, route decode and merge. The south strip of 14.2 um holds
the port registers under the four pin groups. The configuration, status, clock,
reset and test pins (620) are on the west edge, on every third track of M4 and
M6, and the scan data pins stand on the north edge beside the fabric pins. The
wide horizontal buses run on M6 over the SRAM row and in the south strip.

Pin sides
~~~~~~~~~

========== ====================================================================
edge       pins
========== ====================================================================
north      fab_* above the hub's central gap
south      tpN_* under adapter N, two groups of 68 pins each
west       clk, rst_n, pclk, presetn, apb_*, test_mode, scan_en, scan_in,
           scan_out
east       none
========== ====================================================================

Power
-----

Grid
~~~~

Each partition has M1 and M2 rails, M5 vertical and M6 horizontal straps, and its
power pins on M6. The top joins those pins through M7 straps to an M8 and M9 mesh,
and adds its own rails and straps where its logic stands. The keep-out holds no
strap on any layer. The bumps of each rail stand 50 um apart and feed the M9
straps under each pad, and the IR analysis places its sources there.

IR drop
~~~~~~~

The limit is 3% of 0.63 V, 18.9 mV, per rail. Because the drops of the levels add
along the path from bump to cell, it is shared as 1% (6.3 mV) inside each
partition, measured from its M6 pins, and 2% (12.6 mV) at the top, from the bumps
to the partitions' pins with the partitions as current sinks. Analysis is at SS,
with the workload run's activity for the logic and fixed powers for the SRAMs:

========== ========== ========= ===========
SRAM       power      per level total
========== ========== ========= ===========
256x64     1.5 mW     adapter   9 mW
64x256     2 mW       hub       16 mW
========== ========== ========= ===========

The four adapters and the hub draw 52 mW in SRAMs together.

Utilization and cell mix
~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area (logic, buffers, clock tree and taps,
without fill) over the core area that the SRAMs leave free. Under this reading
8% more adapter logic moves 51% to 55%. The targets are adapter 51% (55% after
the final drop) and hub 53%. SLVT cells are at most 25% of the cells at every
level, and LVT is unrestricted.

Scan
----

The design is full scan. Chains stay within one clock and one partition: four
chains in each partition, balanced in length, and at the top one chain on clk
and one on pclk, 22 in all, in the order the interface specification gives.
Scan ports stand in the RTL of every level with outputs tied low until chains
are stitched, which happens after floorplan (scan flop swap) and the first
global placement (stitching by location).

``scan_en`` reaches each partition's flops through a buffer tree built after
placement. A lockup latch is placed where a chain passes between registers whose
clock arrivals differ by more than the shift hold margin. None is expected,
because no chain leaves its clock or partition. A chain passes through a
synchronizer's stages in order, so each first stage feeds only its second stage,
and no chain ends on a synchronizer's first stage.

Final revision
--------------

The final RTL drop adds the relaxed-ordering and ID-based-ordering pass rules
of the PCIe specification to the tracker. The adapter uses them only to let a
non-posted request or a completion pass older posted TLPs:

====== ========================================================================
later  may pass an older posted request in the adapter when
====== ========================================================================
P      never, as in the base revision
NP     it has IDO set and the two Requester IDs differ (RO gives nothing)
Cpl    it has RO set; or it has IDO set and its Completer ID differs from the
       posted request's Requester ID
====== ========================================================================

The rules apply when a descriptor enters the tracker. Intake passes the entering
TLP's RO and IDO bits and DW 1 [31:16] (the Requester ID of a request, the
Completer ID of a completion) to the tracker with the descriptor, and the
tracker keeps that ID for each P entry. An NP or Cpl entry's mask then holds
only the older posted entries that it may not pass, and its head is released
when the mask is empty, as in the base revision. The candidate stage, the pick
and the credit update are those of the base revision, with the same register
names. The added logic is twelve 16-bit ID registers and, at entry, twelve ID
comparisons into the mask bits, all fed from intake's input register.

The PCIe rules also let a posted request with RO, or with IDO and another
Requester ID, pass an older posted request. The adapter keeps posted TLPs in
order instead, for these reasons:

- All posted TLPs go on one path against one credit counter, and intake
  completes them in arrival order. The oldest P entry is therefore the first
  that could issue, unless its cost does not fit the available credits.
- Letting a smaller write pass there would need a credit check per entry and an
  age-ordered choice among twelve entries in the candidate stage, and a steady
  stream of small writes could then hold a full-size write back without limit.
- A mask of older P entries alone, with the oldest released P entry as the
  candidate, would change nothing, because the oldest P entry always has an
  empty mask.

The P queue therefore stays a FIFO, and the posted-write throughput and the
latency from a grant are those of the base revision. NP and Cpl keep their order
within their class, so a TLP that may pass still waits behind an older one of
its class that may not, and completions with the same transaction ID never pass
each other. The hub is unchanged and applies the base rules, so a TLP passes
only posted TLPs that have already reached the adapter's tracker.

The drop comes as a patch in ``eco/``, which ``make final-rtl`` applies to a
copy of the RTL, testbench, design descriptions and models in ``build/final``.
The adapter is then implemented again from the base revision's floorplan
(outline, pins, SRAM places and power grid unchanged), and the top reuses its
base floorplan and partition places. Each level's sign-off configuration takes
the revision as a variable (``rev = base`` or ``final``), so both revisions meet
the same limits. A script compares the final revision's outline, pins,
partition places and SRAM places with the base. Before the base outline is
frozen, a trial of the final RTL is placed in it and must meet placed timing.

In the final revision the design descriptions add ``+rev=final`` to every
testbench run, and the testbench then checks arrival order against the final
rules. Its ``ordering`` run ends with one pass of each of two further runs,
which reach the sign-off bench this way because it takes at most twelve runs:

============== ==================================================================
run            covers
============== ==================================================================
relaxed        posted writes held for credits on ports 0 and 3; a completion
               with RO must pass them, and a read with RO, a completion without
               RO and a posted write with RO must wait
id_based       posted writes of two requesters held for credits on ports 1 and
               2; a read and a completion with IDO and a third ID must pass
               them, and a read with IDO of a held write's requester, a
               completion with IDO of a held write's requester as its
               completer, and a posted write with IDO must wait
============== ==================================================================

The final revision's issue model keeps posted entries in order and checks that
no posted pick passes an older posted TLP, and its reference model lets no
posted TLP pass another (Protocol and reference models).

Verification
------------

Testbench
~~~~~~~~~

The top-level testbench is self-checking against a reference model written from
this specification and the interface specification. It drives the fabric, APB
and a far-side model on each transport port, which is a second adapter model
with its own credits. The partitions are tested where they stand. Each run is
selected by ``+test=NAME``:

======================== ==================================================================
run                      covers
======================== ==================================================================
workload                 back-to-back 256-byte posted writes on all four adapters, with the
                         far sides sending the same back; prints
                         ``FIGURE cycles_per_posted_write`` (the worst adapter's mean
                         interval, target 36) and gives the activity for power
latency                  a TLP held for credits and released by one grant, without other
                         traffic; prints ``FIGURE grant_to_first_word_cycles`` (target 8);
                         a lone TLP that ends in half 0 leaves without waiting
ordering                 mixed P, NP and Cpl with credits and ready withheld per class at
                         each hop; checks the passing rules, round-robin and the hub's
                         send order and merge, with ``fab_up_accept`` per class
errors                   LCRC, length, sequence and path errors, misframed sop markers,
                         padding, lost packets and lost grants; counters, interrupts, debit
                         reports and credit recovery
starve                   port 0's NP credits withheld, ``TRACKER_DEPTH`` + 5 reads (the
                         fabric's limit, 17 as built) then a posted write and a
                         completion to port 0 and a completion to port 1, each of which
                         must leave within 400 cycles of entering; one read more stops
                         ``fab_dn`` and holds a write to port 3 behind it; lost packets
                         and grants on other ports recovered by debit reports
reset_traffic            ``rst_n`` at its minimum length at random cycles of two-way
                         traffic and from a random start state, reinitialisation of both
                         sides, no sequence error after, reassembly never over its size
reset_apb                ``rst_n`` for 1 to 50 cycles at every offset of an APB write of
                         AD_DLLP_TX and a read of a counter, ``presetn`` alone and both
                         together, an access in the first cycle after each reset
stop                     each partition stopped in every cycle of a ``dn`` TLP, an ``up``
                         TLP and a transport packet each way, then restarted
dllp                     DLLP transmit and receive, busy refusal, the four-entry queue, two
                         DLLPs 45 and 2 cycles apart, overflow
broadcast                PME_Turn_Off after posted traffic on all ports, against a full
                         posted queue; PME_TO_Ack gathering; local messages
ready_drops              ``tpN_tx_ready`` and ``fab_up_ready`` dropped for 1 to 3 cycles at
                         every word of a 33-word packet and every beat of a TLP
flush                    a port disabled in mid-traffic and with its far side silent;
                         UR completions, discards, ``sts_idle`` and ``sts_flushed``, other
                         ports unaffected, enable ignored until the flush ends
stop_all_drain           every adapter stopped (``CLOCK_EN`` = 0x10) while port 1, then
                         port 3, holds complete writes behind a held ``fab_up_accept``;
                         then four such stops in two-way traffic
disable_stopped          a port disabled and brought up again, and a path restarted,
                         while the adapter is stopped
disable_receiving        48 port or path disables in the last cycles of an arriving
                         write, which count no receive fault
path_disable_held        64 path disables while TLPs of the class wait complete behind a
                         held ``fab_up_accept`` bit
cpl_after_path_reset     40 clears of the completion or request path while TLPs of the
                         class pass behind waiting posted writes, the clear stepped a
                         cycle at a time; a TLP of the class sent after the path is set
                         again must reach ``fab_up`` within 600 cycles
stop_after_path_disable  path 1 or 3 cleared while a two-packet TLP of it is unfinished
                         (its second packet lost), then the adapter stopped and brought
                         back, on every port
======================== ==================================================================

The sign-off command's bench check takes at most twelve runs, so it runs the
first twelve. The last six are run by ``make bench-extra``.

Assertions in the RTL:

======================== ==========================================================
module                   checks
======================== ==========================================================
pta_tx_banks             one access per bank a cycle, no staged word lost
pta_tx_slots             a slot is handed out only while free and released only
                         while taken
pta_tx_tracker           only a complete entry issues, no entry into a full queue
pta_tx_intake            unused DWs of a last beat are zero, the progress list has
                         room at a first beat, ``dn_last`` falls in the beat that
                         the header's length ends in
pta_tx_issue             no pop of an empty issue queue, one pick at most
pta_tx_segmenter         every word that leaves is full, padding included
pta_tx_output            the output ring never overflows
pta_rx_order             no NP or Cpl TLP leaves ahead of the posted TLPs it waits
                         for, no posted TLP chosen when none waits
pta_rx_sender            no choice in the cycle after a choice, nor of a class
                         whose head moved in the cycle before
pta_hub_up_port          ``up_ready`` admits only with room for a whole TLP of the
                         class beyond those accounted for
pta_top_event_counter    the byte carry flags follow the count
======================== ==========================================================

The testbench checks that ``tpN_tx`` and ``fab_up`` hold valid and data while
ready is low, that no control output is unknown after reset, that the valid
and ready outputs of a partition in reset or stopped are low, that ``tp_tx``
stays quiet while its port is disabled and flushed, and that no TLP starts on
``fab_up`` against a low ``fab_up_accept``. A check of the admission rule on
``dn`` and a count of 35 bank reads and 35 writes per full-size TLP are still to
be written.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models, run by ``make model`` outside CI, check the protocol beside
the RTL. Each runs in several configurations, and a set of deliberately broken
variants, each of which must fail, shows that the checks can fail.

The message model covers one adapter, its hub port and the far side, with four
TLPs of one or two packets, tracker and hub queue depth 1 per class, reassembly
space of two lines for P and one for NP and Cpl, a link two messages deep,
running totals modulo 4 and sequence numbers modulo 4. Its configurations add one
link loss, a far side that holds non-posted requests until it has seen a
completion (the DR-1 case), one clk reset, and one port disable. A message that a
state does not expect is an error. It checks that reassembly stays within its
space, that a request answered with UR never reaches the far side, that no TLP
is lost without a link loss, reset or disable, and that no deadlock is reachable.
Its broken variants share admission between classes, re-enable a port without
its flush, keep a partial TLP across a debit report, recover debits without a
grant, and send a debit report inside a TLP. It leaves out data, LCRC, DLLPs and
more than one port.

The issue-pipeline model follows the candidate and pick stages cycle by cycle
with the tracker, the masks, the limit and debit registers, the two-entry issue
queue and grant arrival, with only the stalls this specification states, in the
base and the final rules. It checks that no TLP issues without credits, that no
credit count goes below zero, and, with the final rules, that no completion
without RO passes an older posted write with the same ID. Its broken variants
leave a mask unset, let a head bypass its mask, apply a debit late, and let IDO
ignore the IDs.

Own scripts
~~~~~~~~~~~

The sign-off command covers simulation, equivalence, crossings, timing, layout
and decks. The project's own scripts cover the rest: a scan shift simulation
through every chain, a short four-state simulation in which no control output is
unknown after reset, flat timing across the hierarchy (register latencies and
hub-to-adapter paths at both corners), utilization per level, SLVT share,
channel widths, and the floorplan rules (keep-out, pin sides, macro orientation
and pin edges, routing layers, no pin over a macro, chains).
