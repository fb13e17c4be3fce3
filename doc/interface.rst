Interface specification
=======================

The subsystem connects an SoC fabric (one 256-bit TLP stream each way) to the
transport layers of four USB4 ports (64 bits each way per port). Software
configures it over APB. Every data interface uses valid/ready: a transfer takes
place on a rising edge of ``clk`` where both valid and ready are high. Unless a
port says otherwise, valid must not fall and data must not change while valid is
high and ready is low.

This document gives everything that can be seen at the ports and registers of
``pta_top``, ``pta_hub`` and ``pta_adapter``. The architecture behind it is
described in the design specification.

Byte and dword order
--------------------

A dword (DW) is 4 bytes. On every bus, DW ``i`` of a beat occupies bits
``[32*i+31:32*i]``, and lower-numbered DWs come first in the byte stream. Within
a DW, byte 0 of the PCIe header (the byte holding Fmt and Type) is bits
``[31:24]``, as in the PCIe specification's big-endian DW picture, and payload
bytes follow the same rule.

TLP streams
-----------

A TLP on ``fab_dn_*``, ``fab_up_*``, ``dn_*`` and ``up_*`` is a contiguous
sequence of DWs: the header (3 or 4 DW, as its Fmt field says) followed directly
by the payload (0 to 64 DW, as its Length field says; Length 0 with data means
1024 DW and is not supported). A TLP starts in DW 0 of a beat. Unused DWs of the
last beat are zero. The largest TLP is a 4-DW header with 256 bytes of payload,
272 bytes, which is 9 beats. TLP digests (TD) are not supported and the TD bit
is carried unchanged.

The fabric must not send a TLP with more than 64 DW of payload or with a digest
DW, and ``fab_dn_last`` must mark the beat that the header's length ends in. A
read request may ask for more than 64 DW because it carries no payload, but its
completer must then split the completions to 64 DW or less. No check is made on
these rules at ``fab_dn_*``.

TLP types, by the PCIe Fmt and Type fields:

=====================  ============================================  ==============
class                  Fmt/Type                                      routing
=====================  ============================================  ==============
posted (P)             MWr, Msg, MsgD                                address or ID
non-posted (NP)        MRd, MRdLk, IORd, IOWr, CfgRd0/1, CfgWr0/1    address or ID
completion (Cpl)       Cpl, CplD, CplLk, CplDLk                      ID
=====================  ============================================  ==============

AtomicOp requests (FetchAdd, Swap, CAS) are non-posted and routed by address.
A non-posted TLP is one beat long, except a CAS whose header and operands
together exceed 8 DW, which is two.

Header fields that the subsystem reads, in the DW layout above:

============ ================ ==============================================
DW, bits     field            used for
============ ================ ==============================================
0 [31:29]    Fmt              header size, payload present
0 [28:24]    Type             class, routing, message routing subfield [26:24]
0 [22:20]    TC               copied into UR completions
0 [18]       Attr[2] (IDO)    ID-based ordering (final revision)
0 [13]       Attr[1] (RO)     relaxed ordering (final revision)
0 [12]       Attr[0] (NS)     copied into UR completions
0 [9:0]      Length           payload size (only [6:0] when at most 64 DW)
1 [31:16]    Requester ID     requests: UR completions, ID-based ordering
1 [31:16]    Completer ID     completions: ID-based ordering
1 [15:8]     Tag              requests: UR completions
1 [7:0]      Message Code     messages (PME_TO_Ack is 0x1B)
2 [31:24]    bus number       configuration requests, ID-routed messages,
                              completions (requester ID)
2, 3         address          memory (3-DW: DW 2; 4-DW: DW 2 high, DW 3 low),
                              I/O (DW 2)
============ ================ ==============================================

Ports
-----

Top level (``pta_top``)
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ======= ===============================================
port                dir   width  clock   function
=================== ===== ====== ======= ===============================================
clk                 in    1              core clock, 1.125 GHz
rst_n               in    1      async   core reset, active low
pclk                in    1              APB clock, 100 MHz, asynchronous to clk
presetn             in    1      async   APB reset, active low
test_mode           in    1      static  scan test mode
scan_en             in    1      static  scan shift enable
scan_in             in    22             scan chain inputs
scan_out            out   22             scan chain outputs
apb_paddr           in    16     pclk    byte address
apb_psel            in    1      pclk
apb_penable         in    1      pclk
apb_pwrite          in    1      pclk
apb_pwdata          in    32     pclk
apb_prdata          out   32     pclk
apb_pready          out   1      pclk
apb_pslverr         out   1      pclk
apb_irq             out   1      pclk    level, OR of enabled interrupt status bits
fab_dn_valid        in    1      clk     fabric to subsystem
fab_dn_ready        out   1      clk
fab_dn_data         in    256    clk
fab_dn_last         in    1      clk     last beat of a TLP
fab_up_valid        out   1      clk     subsystem to fabric
fab_up_ready        in    1      clk     beat handshake
fab_up_data         out   256    clk
fab_up_last         out   1      clk
fab_up_accept       in    3      clk     per class (0 P, 1 NP, 2 Cpl): room for one more whole TLP
tpN_tx_valid        out   1      clk     N = 0 to 3, adapter N to its transport layer
tpN_tx_ready        in    1      clk
tpN_tx_data         out   64     clk
tpN_tx_sop          out   2      clk     bit h: a packet header starts in half h
tpN_rx_valid        in    1      clk     transport layer to adapter N
tpN_rx_ready        out   1      clk
tpN_rx_data         in    64     clk
tpN_rx_sop          in    2      clk
=================== ===== ====== ======= ===============================================

Scan chain order at the top: ``scan_in[4*N+3:4*N]`` are the chains of adapter
``N`` (N = 0 to 3), ``[19:16]`` those of the hub, ``[20]`` the top's clk chain
and ``[21]`` the top's pclk chain. Scan outputs are tied low in the RTL.

Adapter (``pta_adapter``)
~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ==================================================
port                dir   width  function
=================== ===== ====== ==================================================
clk                 in    1      gated core clock from the top
rst_n               in    1      registered synchronous reset, active low
test_mode           in    1
scan_en             in    1
scan_in             in    4
scan_out            out   4
dn_valid            in    1      hub to adapter, TLP beats, no beat backpressure
dn_data             in    256
dn_last             in    1
dn_ready            out   3      per class: room for one more whole TLP
up_valid            out   1      adapter to hub, TLP beats
up_data             out   256
up_last             out   1
up_ready            in    3      per class: hub has room for one more whole TLP
tp_tx_valid         out   1
tp_tx_ready         in    1
tp_tx_data          out   64
tp_tx_sop           out   2
tp_rx_valid         in    1
tp_rx_ready         out   1
tp_rx_data          in    64
tp_rx_sop           in    2
cfg_port_enable     in    1      0: port disabled, flushed and held flushed
cfg_path_enable     in    3      per path (P, NP, Cpl); a rising edge loads credits
cfg_init_credit     in    48     initial transmit credits, 16 bits per path
cfg_completer_id    in    16     completer ID of UR completions made here
cfg_stop            in    1      stop request (clock gate about to close)
cfg_dllp_tx_valid   in    1      one-cycle request to send cfg_dllp_tx_data
cfg_dllp_tx_data    in    32
sts_dllp_tx_done    out   1      pulse: the DLLP packet has left
sts_dllp_rx_valid   out   1      pulse with sts_dllp_rx_data
sts_dllp_rx_data    out   32
sts_event           out   8      pulses, bit list below
sts_idle            out   1      level: stopped and drained (cfg_stop) or flushed
=================== ===== ====== ==================================================

``sts_event`` bits: 0 TLP sent, 1 TLP received and passed up, 2 LCRC error,
3 length error, 4 sequence error, 5 unknown path ID, 6 flushed non-posted request
answered with UR, 7 credit resynchronization (a debit report found lost credits).

``cfg_init_credit`` holds the P path in ``[15:0]``, NP in ``[31:16]`` and Cpl in
``[47:32]``, in the class order used by every per-class bus.

Hub (``pta_hub``)
~~~~~~~~~~~~~~~~~

=================== ===== ====== ==================================================
port                dir   width  function
=================== ===== ====== ==================================================
clk                 in    1      as the adapter
rst_n               in    1      as the adapter
test_mode           in    1
scan_en             in    1
scan_in             in    4
scan_out            out   4
fab_dn_valid        in    1      as the top
fab_dn_ready        out   1
fab_dn_data         in    256
fab_dn_last         in    1
fab_up_valid        out   1      as the top
fab_up_ready        in    1
fab_up_data         out   256
fab_up_last         out   1
fab_up_accept       in    3
pN_dn_valid         out   1      N = 0 to 3, to adapter N's dn_*
pN_dn_data          out   256
pN_dn_last          out   1
pN_dn_ready         in    3
pN_up_valid         in    1      from adapter N's up_*
pN_up_data          in    256
pN_up_last          in    1
pN_up_ready         out   3
cfg_port_enable     in    4      per port; 0 flushes the port's downstream queues
cfg_stop            in    4      per port: stop sending to it at a TLP boundary
cfg_mem_base        in    4x44   per port, address bits [63:20] (1 MiB granules)
cfg_mem_limit       in    4x44   inclusive
cfg_io_base         in    4x20   per port, I/O address bits [31:12]
cfg_io_limit        in    4x20   inclusive
cfg_bus_secondary   in    4x8    per port bus range, inclusive
cfg_bus_subordinate in    4x8
cfg_completer_id    in    16     completer ID of the hub's UR completions
sts_event           out   8      pulses: 0 UR completion made for an unmatched
                                 or flushed NP, 1 TLP discarded, 2 broadcast
                                 message copied, 3 PME_TO_Ack sent upstream,
                                 4 to 7 reserved (0)
sts_stopped         out   4      level per port: stop request reached a TLP boundary
sts_flushed         out   4      level per port: disabled and queues empty
=================== ===== ====== ==================================================

A per-port bus such as ``cfg_mem_base`` is packed with port ``N`` in bits
``[W*N+W-1:W*N]`` (``W`` = 44, 20 or 8).

Each ``sts_event`` bit pulses for one cycle per occurrence. Where several
occurrences of one kind fall due in the same cycle, the partition issues them in
successive cycles, so the counters at the top see every one. The adapter keeps
at most 15 length errors and 15 unknown path IDs waiting. A link that produces
more than one of a kind every cycle for longer than that (a stream of garbage
with a start marker in nearly every half) can lose counts, and only then. Hub
event 1 counts every TLP that the hub discards: unmatched posted TLPs and
completions, local messages from the fabric or from an adapter, and the posted
TLPs and completions of a flushed port.

Handshakes
----------

================= ========== ====================================================
interface         sender     rule
================= ========== ====================================================
tpN_tx, tp_tx     adapter    beat handshake; valid, data and sop from flops;
                             valid may fall unaccepted when the port is flushed
tpN_rx, tp_rx     transport  beat handshake; ready from a skid buffer
fab_dn            fabric     beat handshake; ready from a skid buffer
fab_up            hub        beat handshake on fab_up_ready, TLP admission on
                             fab_up_accept per class
dn (pN_dn)        hub        TLP admission on dn_ready per class; no beat
                             backpressure
up (pN_up)        adapter    TLP admission on up_ready per class; no beat
                             backpressure
cfg, sts          top, part. static levels and one-cycle pulses
APB               software   AMBA APB with wait states and PSLVERR
================= ========== ====================================================

Beat handshakes
~~~~~~~~~~~~~~~

On ``tpN_tx``, ``tpN_rx``, ``fab_dn`` and ``fab_up`` a word or beat moves on each
edge where valid and ready are both high. The subsystem's valid outputs never wait
for ready, and its ready outputs never depend on the valid input in the same
cycle. ``tpN_rx_ready`` and ``fab_dn_ready`` come from two-entry skid buffers, so
they can be low in a cycle in which nothing is offered, and a word offered while
ready is high is always taken. ``tpN_tx_ready`` and ``fab_up_ready`` act on the
output register in the cycle they arrive. Valid may be low between the words of
a transport packet and between the beats of a TLP on every interface.

There is one exception to the rule that valid stays high until the word is
taken. When an adapter's port is disabled, the packet in progress on ``tp_tx``
is abandoned at a word boundary: ``tp_tx_valid`` may fall while
``tp_tx_ready`` is low, and the words not yet taken are dropped. The far side's
receiver drops the cut packet at the next start marker (see Receiver rules).
The transport layer must therefore not rely on a word offered on ``tp_tx``
being offered again.

``fab_dn_ready`` falls only while the TLP being taken cannot be stored: its own
queue at its port is full, it is a broadcast message and one of its queues is
full, the hub's UR source is full (for a non-posted request that matches no
port), or the hub is stopping or in reset. The hub registers the room in its
queues, so ``fab_dn_ready`` can stay low for one cycle after room has returned.

TLP admission
~~~~~~~~~~~~~

``dn_ready``, ``up_ready`` and ``fab_up_accept`` carry one bit per class (0 P,
1 NP, 2 Cpl) and admit whole TLPs. A set bit means that the receiver can take
one more TLP of that class of the largest size (9 beats for P and Cpl, 2 beats
for NP). The sender looks at the bit only when it starts a TLP, and then sends
every beat of that TLP, whatever the bit does. On ``dn`` and ``up`` the receiver
takes every beat presented. On ``fab_up`` the beats still follow
``fab_up_ready``, and the fabric must complete a TLP that it admitted.

Because both sides register the bit, two rules fix its meaning on all three
interfaces:

- The receiver accounts for a TLP from the second edge after the edge that takes
  its first beat. In every cycle from then on, the bit of that class is high only
  while there is room for one more whole TLP of the class beyond every TLP it has
  accounted for.
- The sender bases the start of a TLP of a class on a value of the bit that was
  driven in a cycle beginning at least two edges after the edge that took the
  first beat of its previous TLP of that class. As the sender registers the bit,
  its next start decision for the class falls in a cycle that begins three or
  more edges after that edge.

A receiver may keep room for more than one TLP behind the bit, and a sender may
wait longer between starts. The fabric, as the receiver on ``fab_up``, must lower
``fab_up_accept[c]`` by the second edge after it takes the first beat of a TLP of
class ``c``, unless it has room for another.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

The ``cfg_*`` inputs of the partitions are levels from the top's register file,
except ``cfg_dllp_tx_valid``, which is a one-cycle pulse. A partition registers
them on entry. The adapters' links also pass one relay register at the top
each way, because the adapters stand up to 450 um from the register file. A
change therefore takes effect up to two cycles after the register write at the
hub and up to three at an adapter, and an adapter's status reaches the register
file one cycle later than the hub's. ``sts_*`` outputs come from flops. A level
output (``sts_idle``, ``sts_stopped``, ``sts_flushed``) may show the state from
before a request until six partition edges after the request reaches the
partition's pin, so the top reads the hub's only seven cycles after raising the
request, and an adapter's only nine.

APB
~~~

The APB port has no PSTRB or PPROT. Every access is 32 bits. The bridge takes
the address, write data and direction in the setup phase (PSEL high, PENABLE
low) and acts only in the access phase (PSEL and PENABLE high). PREADY stays low
until the access has been carried out in the clk domain and the response has
returned. When no reset intervenes PREADY is high in the seventh or eighth pclk
cycle of the access phase, and an access refused for a clk reset completes in
the second. An access to an address that is not listed (including one with
``apb_paddr[1:0]`` not zero) completes with PSLVERR and has no effect. Reserved
bits read 0 and ignore writes. A write to an RO or COR register has no effect and
completes without error. ``apb_irq`` follows a change of the interrupt status or
enable within 4 pclk cycles.

An access that meets a clk reset is answered by this rule, where edge P is the
pclk edge at which PREADY is sampled high:

============================================== ===================================
clk reset                                      response
============================================== ===================================
``rst_n`` falls before edge P - 3, or the      PSLVERR, read data 0; the access
access starts while the reset is in progress   may have taken effect before the
                                               reset, never after it
``rst_n`` falls at or after edge P - 3         OKAY with the normal read data; the
                                               access was carried out before the
                                               reset
============================================== ===================================

The bridge sees the clk reset through its own synchronizer and two flops, two
pclk edges after ``rst_n`` falls, and one edge more where the fall is close to an
edge. An access that starts while that copy of the reset is low is answered with
PSLVERR in the second cycle of its access phase. After a clk reset the clk side
takes no access until it has seen the bridge's copy of the reset low with no
request pending and then high, so the access that follows is carried out once.

Ordering
--------

Passing rules
~~~~~~~~~~~~~

Wherever TLPs of different classes meet on one resource, they follow the PCIe
ordering rules in this form. A row is the later TLP, a column the earlier one.

================ ===================== ====================== ======================
later \\ earlier  P                     NP                     Cpl
================ ===================== ====================== ======================
P                never passes          always may pass        always may pass
NP               never passes          never passes           may pass
Cpl              never passes          always may pass        never passes
================ ===================== ====================== ======================

"Always may pass" means that the earlier TLP's class being blocked never blocks
the later one: each class has its own queue and its own admission at every hop.
Within a class, TLPs keep their order. In the final revision the adapter's
ordering tracker applies the relaxed-ordering and ID-based-ordering exceptions
below. The hub applies the table as it stands in both revisions.

Final revision exceptions (adapter transmit only):

- A non-posted request with IDO set may pass an older posted request whose
  Requester ID differs from its own. RO does not let a non-posted request pass.
- A completion with RO set may pass an older posted request. A completion with
  IDO set may pass an older posted request whose Requester ID differs from the
  completion's Completer ID.

The PCIe rules also let a posted request with RO set, or with IDO set and
another Requester ID, pass an older posted request. The adapter does not take
that freedom, and posted TLPs leave it in arrival order in both revisions.

A TLP passes only the posted TLPs that are older than it in the adapter's
tracker. A posted TLP that is still in the hub's downstream queue holds every
later non-posted request and completion of the port there, as the table
requires. Non-posted requests and completions keep their order within their
class, so a TLP that may pass waits behind an older one of its class that may
not, and completions with the same transaction ID never pass each other.

Choice among eligible classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each point below, the oldest TLP of each class is a candidate when its class
is admitted downstream (credits, ready or accept) and no older TLP that it must
not pass is waiting at the same point. Round-robin means that after a source is
chosen, the search for the next starts at the source after it, in the order the
table gives.

=========================== ================================ ========================
point                       candidates and admission         choice
=========================== ================================ ========================
adapter transmit (issue     tracker heads; path credits on   round-robin P, NP, Cpl
unit)                       the far side
adapter receive (upstream   oldest complete TLP of each      round-robin P, NP, Cpl,
sender)                     path, and the adapter's own UR   UR
                            completions; ``up_ready``
hub downstream, per port    port queues; ``pN_dn_ready``     oldest first
hub upstream, per port      port queues; ``fab_up_accept``,  oldest first
                            except that a PME_TO_Ack or
                            local message needs none
hub upstream merge          the four ports and the hub's     round-robin port 0 to 3,
                            own source                       own source
=========================== ================================ ========================

The adapter's UR completions for flushed requests are not ordered against the
TLPs that it receives from the far side, which belong to other transactions.
The hub's own source sends UR completions and the gathered PME_TO_Ack, the ack
first. The merge grants at TLP boundaries only, to a source whose chosen TLP is
complete in its buffer and whose class ``fab_up_accept`` admits. There is no
ordering between ports, or between a port and the hub's own source. Every TLP
that a source takes from the adapter or fabric is complete in its buffer before
it is sent on.

Other meeting points
~~~~~~~~~~~~~~~~~~~~

=============================================== ==========================================
case                                            outcome
=============================================== ==========================================
control packet (grant, DLLP, debit report) and  control packet first, at the next packet
data packet waiting on one transport link       boundary: grants (P, NP, Cpl), then a
                                                DLLP, then debit reports (P, NP, Cpl),
                                                except that a path's debit report waits
                                                while a TLP of that path is in the issue
                                                queue or partly sent
broadcast message with a full posted queue at   ``fab_dn_ready`` low until every enabled
any enabled port                                port's posted queue has room, then one
                                                copy is written to each in the same pass
unmatched non-posted request with the UR        ``fab_dn_ready`` low until an entry frees
source full
UR for a flushed request and UR for an          order free; in a cycle in which both are
unmatched request at the hub                    due the unmatched request's goes first,
                                                and flushed requests of several ports go
                                                lowest port first
DLLP transmit write while a DLLP is pending     PSLVERR, no effect; the pending DLLP is sent
or while the adapter is being stopped
DLLP transmit write while the port is disabled  accepted; the DLLP is held and sent once
                                                the port is enabled again
APB access overlapping a clk reset              as the APB rule gives: PSLVERR and read
                                                data 0 unless ``rst_n`` fell at or after
                                                edge P - 3; never takes effect after the
                                                reset
counter increment in the cycle of its           the read returns the value before the
clear-on-read                                   increment, and the counter restarts at 1
interrupt set in the cycle of its W1C clear     the bit stays set
DLLP arrival with the receive queue full        dropped, overflow counter and interrupt
                                                set; two arrivals in a row count 2
DLLP arrival and pop of a full queue in the     the oldest entry is returned and the
same cycle                                      arrival is stored, no overflow
routing register write while the port is        takes effect for TLPs decoded from two
enabled                                         cycles after the write; which TLP in
                                                flight sees it first is free
AD_CREDIT write while the path is enabled       the limit becomes the new value plus the
                                                granted total at the next grant on the
                                                path, or at its next enable or flush if
                                                that comes first; software writes it only
                                                while the path is disabled
=============================================== ==========================================

Routing
-------

Downstream
~~~~~~~~~~

The hub decodes each TLP from ``fab_dn_*`` on its first beat and writes it into
the queue of its class at the port it matches. A port matches nothing while it is
disabled (``cfg_port_enable[N]`` low) or stopped (``cfg_stop[N]`` high). If
several ports match, the lowest-numbered one takes the TLP. A range whose base is
above its limit is empty.

A TLP is routed by the enables, stops, windows and bus ranges in force when the
hub decodes its first beat, as the beat leaves the intake's two-entry buffer.
While the intake is held, this can be many cycles after ``fab_dn`` took the
beat, so a TLP taken while a port was stopped goes to that port if the port has
been restarted by the decode. The enables and stops are applied again until the
first beat is written, and a port disabled or stopped after the decode takes
nothing of the TLP, which is then handled as one that matches no port.

===================================== ===================================================
TLP                                   port N matches when
===================================== ===================================================
memory request (MRd, MRdLk, MWr,      ``mem_base[N] <= address[63:20] <= mem_limit[N]``,
AtomicOp), message routed by address  with address[63:32] zero for a 3-DW header
I/O request                           ``io_base[N] <= address[31:12] <= io_limit[N]``
configuration request (type 0 or 1)   ``bus_secondary[N] <= bus <= bus_subordinate[N]``
completion                            the same bus range, for the requester ID's bus
message routed by ID                  the same bus range, for DW 2 ``[31:24]``
===================================== ===================================================

The hub forwards TLPs unchanged: it converts no configuration type and rewrites
no field.

Messages are routed by the routing subfield (Type ``[2:0]``):

=========== =========================================================================
subfield    downstream handling
=========== =========================================================================
000         to root complex: discarded, counted as a discard
001         by address, as a memory request
010         by ID, as above
011         broadcast from the root complex: one copy to every enabled port,
            stopped or not, counted once as a broadcast; with no enabled port,
            discarded and counted as a discard
100         local, terminate at receiver: discarded, counted as a discard
101         gathered to root complex: discarded, counted as a discard
110, 111    reserved: discarded, counted as a discard
=========== =========================================================================

A TLP that matches no port is handled by class. A non-posted request is answered
by the hub's UR source with a UR completion (event 0). A posted TLP or a
completion is discarded (event 1).

Upstream
~~~~~~~~

Every TLP that an adapter passes up goes to the fabric unchanged, with two
exceptions, both taken out of the port's posted queue in their turn without
waiting for ``fab_up_accept``. A message (Msg or MsgD) with routing subfield 100
(local) is discarded and counted as a discard (event 1). PME_TO_Ack (Msg without
data, routing subfield 101, Message Code 0x1B) is gathered: the hub absorbs
every PME_TO_Ack that a port sends and notes the port. A port counts as enabled
here when its ``HUB_PORT_CTRL[0]`` is set, whatever its ``AD_CTRL``. Once every
enabled port has sent one, and at least one port is enabled, the hub queues one
PME_TO_Ack of its own for the fabric and starts a new gather. Sending it counts
as event 3. An ack that arrives while the hub's own is waiting to be sent counts
toward the next gather. A port disabled while a gather is pending drops out of
it, so its removal can complete the gather. Other messages with routing
subfield 101 are passed on.

The hub's PME_TO_Ack has a 4-DW header: DW 0 is 0x35000000 (Fmt 001, Type 10101,
TC 0, no attributes, Length 0), DW 1 holds HUB_COMPLETER_ID as Requester ID in
``[31:16]``, Tag 0 and Message Code 0x1B, and DW 2 and 3 are 0.

UR completions
~~~~~~~~~~~~~~

The hub (for unmatched requests and for requests flushed from its queues) and the
adapter (for requests flushed from its tracker) answer a non-posted request with
one UR completion, a single beat:

====== ======== ================================================================
DW     bits     value
====== ======== ================================================================
0      [31:24]  Fmt 000, Type 01010 (Cpl)
0      [23:16]  T9, TC, T8 and Attr[2] from the request; LN 0, TH 0
0      [15:10]  TD 0, EP 0, Attr[1:0] from the request, AT 00
0      [9:0]    Length 0
1      [31:16]  Completer ID (``cfg_completer_id`` of the hub or adapter)
1      [15:12]  Status 001 (UR), BCM 0
1      [11:0]   Byte Count 4
2      [31:16]  Requester ID from the request
2      [15:8]   Tag from the request
2      [7:0]    0 (Lower Address 0)
3 to 7          0
====== ======== ================================================================

Outstanding non-posted requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric must keep at most ``TRACKER_DEPTH`` + 5 non-posted requests
outstanding to each port (17 as built), counted from the beat that delivers the
request on ``fab_dn`` to the last beat of its final completion on ``fab_up``. A
request answered by the hub's UR source does not count, and neither does one
that the fabric has ended by its completion timeout.

The limit is the number of requests that a port whose non-posted path gets no
credits can hold without stopping ``fab_dn``. The adapter's ``dn_ready`` for a
class falls when fewer than four tracker entries of the class are free, and the
hub starts a TLP of a class only on a ``dn_ready`` that has answered the previous
one, so the tracker takes ``TRACKER_DEPTH`` - 3 requests of a blocked path. The
hub's non-posted queue for the port holds 8 more. The next request waits in the
hub's intake, and every TLP behind it on ``fab_dn`` waits too, whatever its port
and class, until a request of that port leaves the adapter. ``fab_dn_ready``
falls once two more beats have been taken behind it.

=================  =======  =========  =====  =============================
``TRACKER_DEPTH``  tracker  hub queue  limit  request that stops ``fab_dn``
=================  =======  =========  =====  =============================
8                  5        8          13     14th
12 (as built)      9        8          17     18th
20                 17       8          25     26th
=================  =======  =========  =====  =============================

The tracker's share also needs free egress slots. The adapter has 28, shared by
all classes, and takes a request or a completion only while at least six are
free, and a posted TLP while at least four are. The limit therefore holds while
no more than 26 - ``TRACKER_DEPTH`` TLPs of the port's other classes (14 as
built) wait in the adapter. Posted TLPs and completions that wait there for
their own credits lower it for as long as they wait.

The limit also holds only while no posted TLP of the port waits in the hub's
posted queue. Nothing passes such a TLP in the hub, so every later request of
the port waits behind it there and the tracker's share is not used. While one
waits, the port holds 8 requests in the hub's non-posted queue, and the 9th
stops ``fab_dn``: it waits in the hub's intake, and ``fab_dn_ready`` falls once
two more beats have been taken behind it. This happens, for example, when the
port's posted path has no credits and ``TRACKER_DEPTH`` - 2 posted TLPs have
been sent to it, because ``TRACKER_DEPTH`` - 3 of them fill the tracker's
posted share and the next waits in the hub.

The same slot rule keeps the ordering rules at every depth from 8 to 20. A port
whose requests and completions both get no credits holds up to
``TRACKER_DEPTH`` - 3 of each, and takes neither once fewer than six slots are
free. The hub may start a request and a completion on ready values that do not
count each other, so together they can leave as few as four slots free, and a
posted TLP still enters with four. A class held for credits alone takes at most
``TRACKER_DEPTH`` - 3 slots, which leaves at least 11 for the classes that pass
it.

Transport packets
-----------------

Each adapter sends transport packets on ``tp_tx_*`` and takes them from
``tp_rx_*``. A packet is a 4-byte header followed by its payload of 1 to 64 DW.
Packets are packed on DW boundaries with no gap, so a header can start in either
half of a 64-bit word (half 0 is bits ``[31:0]``, half 1 bits ``[63:32]``).
Every packet carries at least one payload DW, so a word holds at most one header.
``tp_tx_sop[h]`` is 1 in the word and half where a header starts.

Header fields:

========== ====== =========================================================
bits       field  meaning
========== ====== =========================================================
[31:28]    path   0 padding, 1 P, 2 NP, 3 Cpl, 4 credit grant, 5 DLLP,
                  6 debit report, 7 to 15 unknown (counted and discarded)
[27]       first  this packet starts a TLP (data paths, else 1)
[26]       last   this packet ends a TLP (data paths, else 1)
[25:24]    rsvd   0
[23:16]    length payload DW count, 1 to 64 (0 only for padding)
[15:0]     seq    per data path packet sequence number, from 0 after the
                  path's enable or a flush; 0 on other paths and not checked
                  there
========== ====== =========================================================

Padding: a half word that holds no header or payload is sent as 32 zero bits
with its sop bit 0. A receiver skips a zero half word where it expects a header
and its sop bit is 0. A transmitter sends a half-full word at once when no
further packet is ready, so a lone TLP is never held back.

A data packet's payload is the next part of the TLP stream on the tunnel: the
TLP's DWs followed by its LCRC DW. A TLP is sent as one packet if it fits in 64
DW, else as a 64-DW packet and the rest. The first packet has ``first`` set, the
last ``last``.

The LCRC is the CRC-32 of the IEEE 802.3 polynomial (0x04C11DB7), initial value
0xFFFFFFFF, over the TLP bytes in stream order, bit 7 of each byte first (not
reflected), with the result inverted. It is checked by recomputing over the TLP
bytes and comparing. The LCRC DW holds the inverted result with its bit 31 in bit
``[31]`` of the DW, so its most significant byte comes first in the stream.

Credit grant payload (1 DW): ``[31:28]`` path (1 to 3), ``[27:16]`` 0,
``[15:0]`` running total of credits freed on that path since its enable, modulo
2^16. Debit report payload (1 DW): ``[31:28]`` path, ``[15:0]`` running total of
credits debited on that path since its enable, modulo 2^16. DLLP payload (1 DW):
the DLLP's content as written to the transmit register.

Transmitter rules
~~~~~~~~~~~~~~~~~

- TLP packets are sent in issue order, and the packets of one TLP in order.
  Every packet of a TLP but the last carries 64 DW. A grant or a DLLP packet may
  stand between two packets of one TLP, and so may a debit report for another
  path. A path's debit report never stands between two packets of a TLP on its
  own path, and waits while a TLP of its path is in the issue queue or partly
  sent, because the far side takes a debit report as the end of any TLP left
  open on its path.
- Sequence numbers count packets. Each data path has its own, and each packet
  on it, the second packet of a TLP included, takes the next one. The count
  starts at 0 when the path is enabled and when a flush ends.
- A credit grant for a path is sent once 36 or more credits have been freed on
  it since its last grant, once freed credits have waited 256 cycles, or once a
  debit report for the path has been received. Every debit report is answered
  with a grant, also when it recovers nothing, so that a grant lost on a path
  that frees nothing more is replaced. Each grant carries the running total, so
  a lost grant is made good by the next.
- A path whose candidate TLP has been refused for lack of credits alone for
  1,024 cycles sends a debit report, and sends another every 1,024 cycles while
  it stays blocked.
- A written DLLP is sent as one DLLP packet at the next packet boundary, and
  ``sts_dllp_tx_done`` pulses when its payload word has been taken. A DLLP
  written while the port is disabled is held and sent once the port is enabled.
  A DLLP packet cut short by a flush is sent again once the port is back, so its
  ``sts_dllp_tx_done`` pulse comes exactly once.
- No TLP is picked on a disabled path. A TLP of the path already in the
  two-entry issue queue is still sent.
- While ``cfg_stop`` is high the adapter sends the rest of a TLP that it has
  begun, both packets, and nothing else: no grant, DLLP, debit report or new
  TLP.
- When the port is disabled, the packet in progress is abandoned at a word
  boundary and the words not yet taken are dropped (see Beat handshakes). Nothing
  more is sent until the port is enabled again, and nothing while the adapter is
  in reset.

Receiver rules
~~~~~~~~~~~~~~

The receiver reads each word half by half, half 0 first.

- After reset and after the port is enabled, the receiver discards words until
  one with a sop bit set, and starts there.
- Where a header is expected, a half with its sop bit set is a header, a zero
  half with its sop bit 0 is padding and is skipped, and any other half counts a
  length error, after which the receiver discards until the next sop bit.
- A sop bit inside an unfinished packet abandons that packet, counts a length
  error, and starts a new packet at the marked half. If a payload DW of the cut
  data packet had arrived, the packet has used up its sequence number (the next
  expected is its number plus one), and its TLP is discarded with the credits of
  every DW of it that arrived counted and freed. A packet cut between its header
  and its first payload DW is ignored: it uses no sequence number and counts no
  credits.
- A length of 0 or above 64 in a header with its sop bit set counts a length
  error, and the receiver discards until the next sop bit.
- A packet with path 0 or 7 to 15 counts an unknown path ID and is skipped by
  its length. A data packet on a disabled path is handled the same way, one
  unknown path ID for each of its packets. A grant, DLLP or debit report whose
  length is not 1 counts a length error and is skipped by its length. A grant or
  debit report whose payload names a path other than 1 to 3 counts an unknown
  path ID. A grant for a disabled path is taken and has no lasting effect,
  because the path's enable reloads its credits, and a debit report for a
  disabled path is ignored.
- A data packet whose sequence number is not the expected one counts a sequence
  error, ends any unfinished TLP on its path (discarded, with no error of its
  own), and is then taken as if it were in sequence. The expected number becomes
  its number plus one.
- A packet with ``first`` clear on a path with no unfinished TLP is discarded
  without an error of its own, because the loss that caused it has counted one.
  A packet with ``first`` set on a path with an unfinished TLP ends that TLP
  (discarded, length error) and starts a new one.
- A debit report ends the unfinished TLP of its path, if any (discarded, length
  error).
- Every packet of a TLP but the last must carry 64 DW. A packet with ``last``
  clear and fewer DWs counts a length error when it ends, and the rest of its
  TLP is discarded.
- At the TLP's first payload DW the receiver checks its header and its room. A
  header whose class is not the path's, or that has data with Length 0 or
  above 64, counts a length error. A TLP whose lines (its DWs without the LCRC,
  in 16-byte lines) do not fit in what is left of its path's reassembly space
  counts a length error.
- At the TLP's last packet the DW count must equal the header's size plus the
  LCRC DW, else the TLP counts a length error. A TLP with the right count
  whose LCRC does not match counts an LCRC error.
- Every fault counts one event. A TLP is discarded at its first framing fault
  and counts no further framing or LCRC error, except that a TLP refused for
  lack of room is still framed, so a framing fault found later in it counts as
  well.
- A TLP that passes every check is passed up whole (event 1). A TLP that fails
  is discarded, and its space and credits are returned as for a good one.
- While the port is disabled, ``tp_rx_ready`` stays high and every word is
  discarded uncounted, so a transport layer is never held by a disabled port.
- Disabling a path drops every TLP of its class in reassembly, uncounted, and
  restarts its counts and expected sequence number. A TLP of the path whose
  first beat has already gone up on ``up`` is finished.

The receive side passes TLPs up in the order of the passing rules: nothing
passes a posted TLP received before it, posted TLPs pass the other classes, and
completions and non-posted requests may pass each other. Each class waits on its
own ``up_ready`` bit, so a blocked class never holds a class that may pass it.

Credits
-------

One credit is one 16-byte line of the receiver's reassembly space. A TLP costs
``ceil((TLP bytes + 4) / 16)`` credits on its path; the 256-byte posted write with
a 4-DW header costs 18. A transmitter keeps, per path, ``limit = initial +
granted total`` and ``debited`` (both modulo 2^16), and starts a TLP only when its
cost is at most ``limit - debited``. A receiver counts, per path, the credits of
every TLP whose last packet arrived or that it discarded, one credit for every
started four DWs that actually arrived, and frees them when the TLP has left
upward or was discarded. Because every packet but a TLP's last carries 64 DW, a
whole TLP counts exactly its cost. A TLP that has failed but stays open, as it
does after a packet with ``last`` clear and fewer than 64 DW, still counts the
DWs of its later packets. A packet with ``first`` clear that finds no open TLP
on its path, because a sequence error or a debit report has ended it, counts
nothing, and the next debit report returns its credits. When a path has been
unable to issue for 1,024 cycles, its transmitter sends a debit report, and the
receiver adds the difference between the reported debits and the credits it
counted for that path to both counts, so that credits of packets lost on the
link come back.

Reassembly space per path: P 112 lines, NP 32 lines, Cpl 112 lines. The far side
must be given initial credits no larger than these. Software must also set each
``AD_CREDIT_*`` to at least the cost of the largest TLP of its path, 18 for P and
Cpl and 4 for NP. A path with fewer initial credits never sends such a TLP and
only repeats its debit report.

Lost packets and grants
~~~~~~~~~~~~~~~~~~~~~~~

Both sides start every count at zero when the path is enabled, and sequence
numbers at zero. The counts are kept so that nothing lost on the link leaks
credits for good:

- A lost grant is replaced by the next one, which carries a larger running total.
- A lost data packet shows as a sequence error or a length error at the next
  packet on its path. The TLP it belonged to is discarded and counted with the
  DWs that did arrive, so the receiver's count falls short of the transmitter's
  debits by the lost part.
- A debit report first ends any unfinished TLP on its path (discarded, length
  error), which is safe because no packet of that TLP can follow the report. The
  receiver then takes ``d = reported debits - counted`` modulo 2^16, once the
  TLPs received ahead of the report are counted, adds ``d`` to its counted and
  freed totals, and pulses event 7 if ``d`` is not zero. A difference of 0x8000
  or more is taken as a report that crossed a grant in flight and is ignored.
  The receiver answers every report with a grant, which returns the recovered
  credits.
- A lost debit report is sent again 1,024 cycles later.

Credits therefore return within about 1,300 cycles of a loss, once the
transmitter has blocked on them.

Both ends of a link must be enabled again only when no packet sent before the
disable or reset can still arrive at either end. A grant from the old session
that arrives after the new enable adds to the reloaded credits and lets the
transmitter overrun the receiver's space. After a clk reset of either side, or a
disable of either port, software and the connection manager therefore disable
both ends, wait until both report idle (``AD_STATUS[0]``) and the link holds no
packet of the old session, and only then enable both.

A non-posted request that is already on the link when its port is disabled, or
that is held at a clk reset, gets no completion from the subsystem. The
requester's completion timeout ends it.

Stop and flush
--------------

Stopping a partition's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software stops adapter ``N`` by clearing ``CLOCK_EN[N]``. The top then raises
the hub's ``cfg_stop[N]``. The hub finishes the TLP it is sending on ``pN_dn`` and
sends no other, and raises ``sts_stopped[N]``. The top then raises the adapter's
``cfg_stop``, and the adapter stops as follows:

- It admits nothing more on ``dn`` and stores the TLPs still arriving there.
- It finishes the TLP it is sending on ``tp_tx``, both packets of it, and sends
  no control packet and no further TLP. TLPs in its tracker and issue queue stay
  there.
- It keeps taking ``tp_rx`` words until no packet and no TLP is unfinished on
  any path, and then drops ``tp_rx_ready``, keeping the words already in its
  skid buffer.
- Its receive side passes every complete TLP in reassembly up on ``up`` before
  it reports idle.

It then drives every valid and ready output low and raises ``sts_idle``, the
top closes the gate, and ``CLOCK_STATUS[N]`` falls. The top reads each status
level only after it has let seven cycles (nine for an adapter, whose links
pass the relay) pass for the request to reach the partition, and it waits for
each level without a time limit. How long a stop takes depends on the far side
finishing its packet and TLP, on ``tp_tx_ready``, and on ``up_ready``:
reassembly can hold 256 lines of complete TLPs, and they leave only as fast as
the hub's upstream buffer, and so ``fab_up_accept``, takes them. While the adapter is stopped its port matches nothing in the hub
except broadcasts, and TLPs already queued for it stay queued.

Software restarts it by setting ``CLOCK_EN[N]``. The gate opens first, then the
adapter's stop request falls, then the hub's, and ``CLOCK_STATUS[N]`` rises.
Traffic resumes where it stopped. A port or path of the adapter disabled while
its gate was closed is flushed or restarted first (Disabling and flushing a
port).

The hub's gate closes once ``CLOCK_EN[4]`` is clear, every adapter's gate is
closed with its ``CLOCK_EN`` bit clear, and every port reports stopped, and
these have held for seven cycles. With all four stop requests high the hub also
stops its fabric interfaces at TLP boundaries:

- ``fab_dn_ready`` falls once the TLP being taken has been taken whole, and stays
  low. TLPs already taken may stay in the hub's intake until the restart.
- The merge goes on passing upstream TLPs to ``fab_up`` as ``fab_up_accept``
  admits them, so that adapters that are still draining can finish. Only once
  no adapter is sending on ``up`` and the upstream queues are empty does it
  start no further TLP. The hub's own TLPs (UR completions and PME_TO_Ack) then
  wait until the restart.
- While no adapter is sending on ``up``, a port's ``sts_stopped`` also waits for
  the merge to have stopped at a TLP boundary with its upstream queues empty.
  ``sts_stopped`` is therefore all ones, and the hub's gate may close, only once
  every upstream TLP that reached the hub has gone out on ``fab_up`` and
  ``fab_up`` is at a TLP boundary. How long that takes depends on
  ``fab_up_accept``.

Setting ``CLOCK_EN[4]`` opens the hub's gate. An adapter gate opens only while
the hub's gate is open, so software opens the hub first.

A known limitation: a broadcast message that waits for room in the full posted
queue of a port that is already stopped holds the hub's intake. If the fabric is
in the middle of a TLP at that moment, ``fab_dn`` cannot reach a TLP boundary, so
the hub's stop, and with it the stop of the last port, completes only when the
stopped port is restarted and its queue drains. Software avoids it by stopping
no port while a broadcast can still arrive, or by restarting the ports whose
stop has completed when the last one does not.

Disabling and flushing a port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software disables port ``N`` by clearing ``HUB_PORT_CTRL[0]`` and then
``AD_CTRL[0]`` of adapter ``N``, after which it polls ``HUB_PORT_STATUS[0]`` and
``AD_STATUS[0]``. Either order is safe.

The hub stops routing to the port at once, finishes the TLP it is sending on
``pN_dn``, and flushes the port's downstream queues oldest first: posted TLPs
and completions are discarded (event 1 each), non-posted requests are answered
by the UR source (event 0 each). ``sts_flushed[N]`` rises when the queues are
empty. The port's upstream queues keep draining to the fabric, and the hub keeps
taking TLPs from the adapter.

The adapter flushes in this order:

#. ``dn_ready`` falls, and every ``dn`` beat that still arrives is taken and
   stored. At the same time the packet in progress on ``tp_tx`` is abandoned at
   a word boundary, and the words not yet taken are dropped. A TLP that had
   already left the issue queue is treated as sent: a non-posted one gets no UR
   completion, and the requester's completion timeout ends it. Event 0 counts it
   only if its last word was taken. Besides the requests already on the link, at
   most two non-posted requests are left unanswered this way. The output stage
   holds at most three words not yet taken, and the shortest request takes two
   and a half words on the link, so the cut reaches at most two (for example a
   3-DW read cut after two of its three words, and a CAS behind it that the
   segmenter had begun).
#. The non-posted requests in the issue queue, then those in the tracker, oldest
   first, are each answered with a UR completion on ``up`` (event 6 each). Posted
   TLPs and completions are dropped without an event.
#. The tracker, issue queue and egress slots are cleared, and every path's
   transmit credits, debited total and sequence number return to their enable
   state.

Its receive side drops every word received and every TLP in reassembly,
complete or not, uncounted. A TLP whose first beat has gone up is finished.
Counts and expected sequence numbers return to their enable state. ``sts_idle``
rises when both sides are done. A DLLP whose packet was cut is sent again after
the port is enabled, and one written while the port is disabled waits for the
enable.

The adapter ignores ``cfg_port_enable`` until ``sts_idle`` has risen, so a port
enabled again too early comes up when its flush ends. A disabled port is brought
back by the bring-up order below, and its far side with it, under the rule for
enabling both ends again (Lost packets and grants).

An adapter whose gate is closed cannot see its enables, so the top remembers a
port enable or a path enable of the adapter that is low at any time while its
gate is closed. When the gate opens again, the top holds that enable low at the
adapter for the adapter's first cycles, so the adapter flushes the port, or
restarts the path, exactly as if the enable had fallen while it ran. It then comes up by the
bring-up order if software has set the enable again. Its non-posted requests are
answered with UR completions (event 6) as for a running adapter.
``AD_STATUS[0]`` reads 0 while such a port disable is pending and until the
flush after the gate opens has ended, so software that polls ``AD_STATUS[0]``
after disabling a stopped adapter waits until it has set ``CLOCK_EN[N]`` again
and the flush has ended.

Bring-up
~~~~~~~~

After reset, software brings a port up in this order:

#. Write the port's routing registers and HUB_COMPLETER_ID.
#. Write ``AD_CREDIT_*`` and ``AD_COMPLETER_ID`` of the adapter.
#. Set ``AD_CTRL[0]``, then the path enables ``AD_CTRL[3:1]``, on both sides of
   the link.
#. Set ``HUB_PORT_CTRL[0]``.

Setting a path's enable loads its transmit credits from ``cfg_init_credit`` and
restarts its debited total and transmit sequence number at zero, in the cycle in
which the adapter sees the bit rise. Its receive side (counts, expected sequence
number and reassembly region) is held at its enable state while the port or the
path is disabled, and starts once both are enabled. In the order above the port
is enabled first, so both sides of the path start together. No TLP is issued
while the port is disabled.

Clearing a path enable while the port stays enabled stops that path alone. Its
receive side returns to its enable state at once, and TLPs of its class in
reassembly are dropped uncounted. TLPs waiting for it in the ordering tracker
stay there until it is enabled again, and a TLP of its class already in the
issue queue is still sent. The path's transmit credits, debited total and
sequence number are kept while the enable is low and restart only where the
adapter sees it rise again, so a TLP still sent from the issue queue takes the
next sequence number of the old count.

Resets
------

``rst_n`` passes a three-stage synchronizer (asynchronous assertion) and then two
plain flops in the clk domain, and one more plain chain of the same kind in the
pclk domain. The top's clk logic uses the output of the two plain flops as a
synchronous reset, the second flop being copied once for each register group.
Each partition gets a registered copy of it and registers it once more inside.
The partitions' logic is therefore reset from the fifth rising clk edge after
``rst_n`` falls, and runs normally from the eighth edge after it rises. Every
ready output of a partition is low while its logic is in reset. Minimum
``rst_n`` low time: 48 clk cycles. Minimum ``presetn`` low time: 4 pclk cycles.

Counting edge 1 as the first rising edge of the clock after the change of the
reset pin (setup met), the reset reaches each part as follows. One more edge may
be needed where the pin changes close to an edge.

============================== ====== ================ ================ ==============
logic                          clock  reset input low  last edge that   first normal
                                      after edge       resets           edge
============================== ====== ================ ================ ==============
top clk logic                  clk    2 after fall     5 after rise     6 after rise
partitions                     clk    4 after fall     7 after rise     8 after rise
APB bridge, for rst_n          pclk   2 after fall     5 after rise     6 after rise
APB bridge, for presetn        pclk   2 after fall     5 after rise     6 after rise
============================== ====== ================ ================ ==============

A partition's ready flops are cleared by its ``rst_n`` pin as well as by its
own copy of the reset, so its ready outputs fall at edge 4 after the fall, one
edge ahead of the first edge that resets the logic behind them. They stay low
until that logic is out of reset and can rise at edge 8 after the rise at the
earliest. No transfer is taken by logic in reset.

=============== ==================================================================
reset           effect
=============== ==================================================================
``rst_n`` alone every clk register: adapters, hub, register file, counters, DLLP
                queues. All ports and paths come up disabled with ``CLOCK_EN`` at
                0x1F, and every queue and buffer is empty. The far side of each
                link must be reinitialised too, because its credits and sequence
                numbers no longer match. IRQ_STATUS bit 13 is set. The APB bridge
                answers every access that overlaps the reset with PSLVERR, and
                takes the next one normally.
``presetn``     the APB bridge only. Traffic and every register are untouched.
alone           An access in progress is abandoned with no response. If its
                request had reached the clk side it takes effect once,
                otherwise not; software cannot tell which and repeats it.
                The bridge starts no new request until the clk side has
                finished the abandoned one.
both            everything, in any order and overlap. An access that starts
                while ``presetn`` is low is held with PREADY low and carried out
                once the bridge has left reset.
=============== ==================================================================

The root clock gates of the partitions are opened by the output of the clk
reset synchronizer as soon as ``rst_n`` falls, before the gate registers
themselves are reset, and stay open through the reset. Every partition is
therefore clocked through its whole reset, even if its gate was closed.

The minimum ``rst_n`` length, 48 clk cycles (42.7 ns), exceeds four pclk
periods, so the APB bridge sees the clk reset at four or more pclk edges whatever
the phase of the two clocks, which is what ``presetn``'s own minimum gives it.

Registers
---------

Byte addresses; every register is 32 bits and word aligned. An access to an
address not listed, or one that overlaps a clk reset, is answered with PSLVERR
and has no effect after the reset. RW: read/write; RO: read only; W1C: write 1 to
clear; COR: clear on read (counters wrap at 2^32).

=================== ====== ==== ========== ==========================================
register            offset type reset      fields
=================== ====== ==== ========== ==========================================
ID                  0x000  RO   0x50544101
CLOCK_EN            0x004  RW   0x1F       [3:0] adapter N clock enabled, [4] hub
CLOCK_STATUS        0x008  RO              [3:0] adapter N gate open, [4] hub gate
                                           open, [11:8] adapter N idle
IRQ_STATUS          0x010  W1C  0          [3:0] DLLP received by adapter N, [7:4]
                                           DLLP receive overflow on adapter N,
                                           [11:8] receive error on adapter N
                                           (LCRC, length, sequence or path), [12]
                                           hub made a UR completion or discarded a
                                           TLP, [13] a clk reset has occurred
IRQ_ENABLE          0x014  RW   0          same bits as IRQ_STATUS
HUB_COMPLETER_ID    0x018  RW   0          [15:0]
HUB_UR_COUNT        0x020  COR  0
HUB_DISCARD_COUNT   0x024  COR  0
HUB_BCAST_COUNT     0x028  COR  0
HUB_PORT_CTRL       0x100  RW   0          +0x40 per port N. [0] port enable
HUB_PORT_STATUS     0x104  RO              [0] flushed, [1] stopped
HUB_MEM_BASE_LO     0x108  RW   0          [31:20] address bits [31:20]
HUB_MEM_BASE_HI     0x10C  RW   0          address bits [63:32]
HUB_MEM_LIMIT_LO    0x110  RW   0          [31:20] address bits [31:20]
HUB_MEM_LIMIT_HI    0x114  RW   0          address bits [63:32]
HUB_IO_BASE         0x118  RW   0          [31:12] I/O address bits [31:12]
HUB_IO_LIMIT        0x11C  RW   0          [31:12]
HUB_BUS             0x120  RW   0          [7:0] secondary, [15:8] subordinate
AD_CTRL             0x1000 RW   0          +0x100 per adapter N. [0] port enable,
                                           [3:1] path enable P, NP, Cpl
AD_STATUS           0x1004 RO              [0] idle or flushed, [1] gate open,
                                           [2] DLLP transmit busy
AD_CREDIT_P         0x1008 RW   0          [15:0] initial transmit credits
AD_CREDIT_NP        0x100C RW   0          [15:0]
AD_CREDIT_CPL       0x1010 RW   0          [15:0]
AD_COMPLETER_ID     0x1014 RW   0          [15:0]
AD_TLP_TX_COUNT     0x1020 COR  0
AD_TLP_RX_COUNT     0x1024 COR  0
AD_LCRC_ERR_COUNT   0x1028 COR  0
AD_LEN_ERR_COUNT    0x102C COR  0
AD_SEQ_ERR_COUNT    0x1030 COR  0
AD_PATH_ERR_COUNT   0x1034 COR  0
AD_FLUSH_UR_COUNT   0x1038 COR  0
AD_RESYNC_COUNT     0x103C COR  0
AD_DLLP_TX          0x1040 RW   0          write sends the DLLP (PSLVERR while busy
                                           or while the adapter is being stopped)
AD_DLLP_RX          0x1048 RO   0          read pops the oldest received DLLP
                                           (0 when empty)
AD_DLLP_RX_STATUS   0x104C RO   0          [2:0] entries waiting (0 to 4)
AD_DLLP_RX_OVERFLOW 0x1050 COR  0          DLLPs dropped on a full queue
=================== ====== ==== ========== ==========================================

Register sources and side effects
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset column gives the value after a clk reset, with one exception:
IRQ_STATUS bit 13 is set by the clk reset itself, so IRQ_STATUS reads 0x2000
after one. Every register is in the clk domain and untouched by ``presetn``.

=================== ============================================================
register            behaviour
=================== ============================================================
CLOCK_EN            drives the stop handshake and root clock gates (Stop and
                    flush)
CLOCK_STATUS        [4:0] gate state, [11:8] ``sts_idle`` of adapter N
IRQ_STATUS          a bit is set by its event and stays set until a write of 1
                    clears it; bits [3:0] on each DLLP stored, [7:4] on each DLLP
                    dropped, [11:8] on ``sts_event`` bits 2 to 5, [12] on hub
                    events 0 and 1
IRQ_ENABLE          ``apb_irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE
HUB_PORT_CTRL       ``cfg_port_enable[N]`` of the hub
HUB_PORT_STATUS     ``sts_flushed[N]``, ``sts_stopped[N]``
HUB_MEM_*, IO, BUS  ``cfg_mem_base``, ``cfg_mem_limit``, ``cfg_io_base``,
                    ``cfg_io_limit``, ``cfg_bus_secondary``,
                    ``cfg_bus_subordinate`` of port N; bits [19:0] of the _LO
                    registers and [11:0] of the I/O registers are reserved
AD_CTRL             ``cfg_port_enable`` and ``cfg_path_enable`` of adapter N
AD_STATUS           [0] ``sts_idle``, but 0 while a port disable made with the
                    gate closed is pending (Disabling and flushing a port),
                    [1] gate open, [2] set by an accepted write of AD_DLLP_TX,
                    cleared by ``sts_dllp_tx_done``
AD_CREDIT_*         ``cfg_init_credit`` of adapter N, which a path reads at its
                    enable, at the end of a flush and at each grant it receives
AD_COMPLETER_ID     ``cfg_completer_id`` of adapter N
AD_*_COUNT          ``sts_event`` bits 0 to 7 of adapter N, in table order
HUB_*_COUNT         hub ``sts_event`` bits 0, 1 and 2
AD_DLLP_TX          a write while [2] of AD_STATUS is clear and the adapter is
                    not being stopped pulses ``cfg_dllp_tx_valid`` with the
                    written data; a read returns the last value accepted
AD_DLLP_RX          four-entry queue filled by ``sts_dllp_rx_valid``; a read
                    returns and removes the oldest entry
AD_DLLP_RX_OVERFLOW counts DLLPs that found the queue full
=================== ============================================================

A counter whose increment and clear-on-read fall in the same cycle, an interrupt
bit set in the cycle of its clear, and the other cases where two requests meet on
one register are listed under Ordering.
