Egress slot reserve across the tracker depths
=============================================

Run 012 left the starve run failing at tracker depths 15 to 20, where posted
TLPs could no longer pass requests and completions held for credits. The
egress slot reserve was changed so that they pass at every depth from 8 to
20, and every run of the bench was repeated at depths 8, 12, 15 and 20 with
``scripts/depth_sweep.sh``, built with Verilator as the sign-off command
builds it. Before is commit 2f936fb, after is commit c2fd9ac (the RTL change
at 7c794be and the bench change above it). The after sources were also run
at all four depths in the four-state simulator, with the same verdicts and
figures.

Cause
-----

Intake raises ``dn_ready`` for a class while the free slots, less four for the
TLPs that the hub may still start against the same value, leave the class's
reserve. The reserve was two slots for requests and one for posted TLPs and
completions, so requests stopped below six free slots and the other two
classes below five. In the starve run's posted-past-waiting part, port 2 gets
no request or completion credits. Its tracker takes ``TRACKER_DEPTH`` - 3
reads, and completions then enter until four slots are left. From depth 15
the two classes reach that point, and a posted write, which needs five, waits
behind them. At depth 20, before:

.. code-block:: text

   BENCH FAIL cycle 9847 (8744.136 ns): port 2: a posted write waited behind reads and completions held for credits

Stopping completions one slot earlier is not enough by itself. The hub keeps
five cycles between two starts of one class, but a request and a completion
can each start on a ready value that does not yet count the other. With both
classes waiting in the hub, the last read and the last completion can both be
admitted with six slots free and leave four, which is again one short of what
a posted TLP needs. A trial of that rule (completions with a reserve of two,
posted TLPs still one), not kept, passed the spaced fill but failed the
back-to-back fill described below at depths 15 and 20:

.. code-block:: text

   BENCH FAIL cycle 11554 (10259.952 ns): port 2: a posted write waited behind reads and completions sent together and held for credits

Fix
---

Requests and completions now both keep a reserve of two slots, and posted
TLPs keep none. Requests and completions stop below six free slots, and
posted TLPs below four.

A posted TLP now enters whatever requests and completions hold. The last TLP
of those two classes to be admitted was admitted on a value that counted every
earlier TLP of its own class. At most one TLP of the other class was not yet
counted, because the admission rules let a class start again only on a value
that has counted its previous TLP. That admission therefore left at least
6 - 2 = 4 slots free. A posted TLP still has a slot for each of the four TLPs
that can start against one ready value, so no TLP arrives without a slot.
Completions pass requests held for credits because the tracker holds at most
``TRACKER_DEPTH`` - 3 requests (17 at depth 20), which leaves 11 slots.

The request reserve is unchanged, so the fabric's limit of ``TRACKER_DEPTH`` +
5 outstanding requests per port and its slot condition (no more than 26 -
``TRACKER_DEPTH`` TLPs of the other classes waiting in the adapter) hold as
before. The starve and flush runs keep their counts.

The bench's posted-past-waiting part now sizes its completions from the
six-slot stop. It then restarts port 2's request and completion paths with no
credits and sends reads and completions back to back, two more of each than
the adapter takes, so that the hub admits them alternately on values that do
not count each other. A posted write must then pass them within 400 cycles.
The new fill was seen to fail on the previous reserve at depths 15 and 20
(both fills fail) and on the trial above at 15 and 20 (the new fill alone), in
the four-state simulator. It passes on both at depths 8 and 12, where the
tracker stops both classes first.

The rule is uniform, so it changes the logic at the built depth too. At
depth 12 the starve run's two classes hold at most 9 + 9 = 18 slots and never
reach the reserve, but posted TLPs held for credits can bring the free slots
down to where the changed thresholds decide. At depth 12 the slot rule is only
these comparisons, so a correct rule leaves the logic there unchanged only if
it depends on the depth. The previous reserves up to depth 14 and the new ones
from 15 would be correct. Limiting the request and completion tracker shares
to 14 entries would be correct as well, but it lowers the fabric's limit to 19
requests at depths 15 to 20. Neither was used.

Synthesis of the adapter at depth 12 (``make synth-pta_adapter``):

=================== ============== ==============
                    before         after
=================== ============== ==============
sources             2f936fb        7c794be
cells               26,761         26,564
registers           5,720          5,720
area (um2)          7,979.4        7,976.1
slack, estimate     +3 ps          +7 ps
=================== ============== ==============

The netlists are not byte-identical. Synthesis maps the whole adapter again,
so the two differ in cell choice throughout, not only at the ready logic.

Results
-------

Each cell gives before and after. The workload run's cycles per posted write
and the latency run's cycles from a credit grant to the first word are the
same at every depth before and after.

============= ============ ============ ============ ============
run           depth 8      depth 12     depth 15     depth 20
============= ============ ============ ============ ============
workload      pass, pass   pass, pass   pass, pass   pass, pass
latency       pass, pass   pass, pass   pass, pass   pass, pass
ordering      pass, pass   pass, pass   pass, pass   pass, pass
errors        pass, pass   pass, pass   pass, pass   pass, pass
starve        pass, pass   pass, pass   fail, pass   fail, pass
reset_traffic pass, pass   pass, pass   pass, pass   pass, pass
reset_apb     pass, pass   pass, pass   pass, pass   pass, pass
stop          pass, pass   pass, pass   pass, pass   pass, pass
dllp          pass, pass   pass, pass   pass, pass   pass, pass
broadcast     pass, pass   pass, pass   pass, pass   pass, pass
ready_drops   pass, pass   pass, pass   pass, pass   pass, pass
flush         pass, pass   pass, pass   pass, pass   pass, pass
============= ============ ============ ============ ============

======================================= ======= ======= ======= =======
figure                                  8       12      15      20
======================================= ======= ======= ======= =======
cycles per posted write                 35.94   35.94   35.94   35.94
grant to first word, cycles             7       7       7       7
======================================= ======= ======= ======= =======

Sign-off
--------

The sign-off command's checks were run on the adapter's configuration at the
built depth, on the sources of commit c2fd9ac:

============================ ======= ======= ======= ================================
configuration                lock    design  bench   mutants
============================ ======= ======= ======= ================================
base revision                N/A     pass    pass    pass, 90% of all (27 of 30),
                                                     85% of control (17 of 20)
final revision, patched copy N/A     pass    pass    not run
============================ ======= ======= ======= ================================

Both bench checks passed 15 of 15 items with
``bench_cycles_per_posted_write=35.94`` and
``bench_grant_to_first_word_cycles=7``. The final revision's patch still
applies to these sources with no fuzz (``make final-rtl``), and its starve run
also passed at depths 8, 15 and 20 in the four-state simulator. The lock check
found no locked copies beside this checkout and compared nothing. The three
limits files were compared with the locked copies by hand and are the same.

Not run
-------

Gate-level runs and coverage were not run at any depth, nor mutants at depths
other than 12. The final revision ran only its starve run at depths other
than 12. Depths between those swept were not run, the new netlist was not
checked for equivalence, and no layout was run. The plan's section on the
egress pool, the README and the pending list still give the previous reserve
and the miss at depths 15 to 20.
