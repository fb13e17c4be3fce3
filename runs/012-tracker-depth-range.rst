Tracker depth across the accepted range
=======================================

The tracker is built with ``TRACKER_DEPTH`` = 12, and the specification accepts
8 to 20 entries per class, with the throughput figure held across that range.
Every run of the top-level bench was repeated at depths 8, 12 and 20 on copies
of the sources with the depth changed (``scripts/depth_sweep.sh``, sources of
commit 792d6b2). The bench was built with Verilator as the sign-off command
builds it, and every run was repeated in the four-state simulator. The two
simulators gave the same verdicts and figures.

Cause
-----

The starve run sent a fixed 17 reads to port 0 with its non-posted credits
withheld and expected ``fab_dn`` to keep moving. The adapter's ``dn_ready`` for
a class falls when fewer than four tracker entries are free, and the hub starts
a TLP of a class only on a ready value that has answered the previous one, so
the tracker holds ``TRACKER_DEPTH`` - 3 requests of a blocked path. With the 8
of the hub's non-posted queue a port holds ``TRACKER_DEPTH`` + 5 requests, which
reaches 17 only from depth 12 up. At depth 8 the 14th read waited in the hub's
intake, with the bench of commit e7777d9:

.. code-block:: text

   BENCH FAIL cycle 7225 (6415.800 ns): fab_dn stalled behind non-posted requests waiting for credits
   BENCH FAIL cycle 7625 (6771.000 ns): TLP 0 did not pass the reads waiting for non-posted credits within 400 cycles
   BENCH FAIL cycle 11463 (10179.144 ns): port 2: fab_dn held before the hub's queues for the port were full

The flush run had the same fault at depth 8. It queues eight rounds of posted
writes, reads and completions for port 1 while the port's link is down, more
than the adapter and the hub's queues hold at that depth. The TLPs left in the
hub's intake were answered as unmatched requests once the port was disabled,
and their UR completions may come before those of flushed requests:

.. code-block:: text

   BENCH FAIL cycle 5974 (5305.356 ns): fab_up: TLP 39 arrived after a later TLP that may not pass it

A probe bench, not kept, measured the limit directly: port 0's non-posted
credits withheld, N reads to it, then a write to port 1. The write arrived for
N = 13, 17 and 25 at depths 8, 12 and 20, and stayed behind read N + 1 with
``fab_dn_ready`` low. At depth 20, seven posted writes held for credits in the
same adapter lowered the limit to 24, and six left it at 25, as the slot rule
of the specification gives.

Fix
---

The interface specification (Outstanding non-posted requests) gives the limit
as ``TRACKER_DEPTH`` + 5 per port, with the slot condition it rests on. The
bench takes the depth from the RTL package. The starve run sends exactly the
limit in reads and checks that the write and completions behind them pass. It
then sends one read more and checks that ``fab_dn_ready`` falls and that a
write to port 3 stays behind that read until port 0 gets credits. The run's
posted-past-waiting part sizes its fill from the depth, and the flush run
queues ``TRACKER_DEPTH`` - 4 rounds where that is fewer than eight.

Once the starve run kept to the limit at depth 8, the far side's model failed
a debit report (``debit report 0 on path 2 below the 32 credits received``).
The report had crossed the grant that carried credits the model had added, and
the model counted the added credits as received. Its check now leaves them out.

The new check was seen to fail on a wrong limit at depth 12. With one read
fewer, ``fab_dn_ready`` stayed high and the write to port 3 passed. With one
more, the write and completions behind the reads missed their bound.

Results
-------

Before is the bench of commit e7777d9, run in the four-state simulator at
depths 8 and 20 and by the sign-off command's bench check at 12. After is the
bench of commit 792d6b2 in both simulators:

======= ============= ============= ============ ============ ================= ==================
depth   starve        starve        flush        flush        cycles per posted grant to first
        before        after         before       after        write (after)     word, cycles
======= ============= ============= ============ ============ ================= ==================
8       fail          pass          fail         pass         35.94             7
12      pass          pass          pass         pass         35.94             7
20      fail          fail          pass         pass         35.94             7
======= ============= ============= ============ ============ ================= ==================

The other ten runs passed at all three depths after the change. The posted
write figure is within the specification's 36 cycles at every depth.

At the built depth the sign-off command's lock, design and bench checks
passed on the adapter's configuration, for the base revision and for the final
revision's patched copy (15 of 15 bench items each, with
``bench_cycles_per_posted_write=35.94`` and
``bench_grant_to_first_word_cycles=7``). The final revision's starve and flush
runs also passed in the four-state simulator.

Open
----

At depth 20 the starve run still fails, in its posted-past-waiting part:

.. code-block:: text

   BENCH FAIL cycle 9847 (8744.136 ns): port 2: a posted write waited behind reads and completions held for credits

The cause is in the RTL. The adapter takes a request while at least six of its
28 egress slots are free, and a posted TLP or a completion while at least five
are. With the requests and completions of one port both held for credits, the
tracker takes up to ``TRACKER_DEPTH`` - 3 of each, and from depth 15 the
completions bring the free slots down to four, so a posted TLP no longer enters
the adapter. The sweep at depths 14 and 15, in the four-state simulator only,
found the edge there: 14 passed all twelve runs, and 15 failed the starve run
with the line above. At the built depth the two classes hold at most 18 slots.
Mending it needs a change to the slot reserve (completions stopping one slot
before posted TLPs, for example), which was not made here. The run stays in the
bench as a miss at depths 15 to 20, and the specification states that the
ordering rules hold at depths 8 to 14 only.

Not run: the final revision at depths other than 12, and gate-level runs,
coverage and mutants at any depth other than 12.

Run 015 changed the slot reserve, and the starve run passes at every depth
from 8 to 20.
