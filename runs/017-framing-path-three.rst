Framing writes to path 3
========================

The whole sign-off runs of both adapters at commit 649f0a9 failed only the rtl
check, which compares the routed netlist with the RTL register by register:

.. code-block:: text

   pta_adapter-base   fail registers: 23 of 5720 registers' next states differ from the RTL:
                      u_rx.u_framing.close_dwords[0], ... and 18 more
                      note: 8 registers of the RTL have no partner: u_rx.u_framing.received_q[22], ...
   pta_adapter-final  fail registers: 239 of 5463 registers' next states differ from the RTL:
                      u_issue.candidate_released_q[1], u_output.out_q[0], ... and 234 more
                      note: 457 registers of the RTL have no partner: u_rx.u_framing.tlp_dwords_q[5], ...

Every difference came through the framing stage's per-path registers, in the
base adapter through path 0's ``received_q``. The same check had passed on the
base adapter of a61d99e. Its synthesized netlist differs from 649f0a9's, whose
SDC gives the transport inputs 20 ps more (run 014).

Cause
-----

The framing stage keeps its per-path state in arrays of three entries and
indexes them with a 2-bit path taken from the record (``record_path``,
``record_debit_class``). The parser never sends path 3, but nothing in the
framing stage rules it out. A write to entry 3 of a three-entry array does
nothing in SystemVerilog, and a read gives X. Synthesis resolved those writes
in its own way, which matched the RTL in one netlist and not in the next, so
the check's outcome depended on unrelated constraints.

Fix
---

The combinational copies of the per-path arrays have a fourth entry. It starts
each cycle at zero, takes the writes that name path 3, and is never written back
to the registers, which keep three entries. The behaviour for paths 0 to 2 is
unchanged (commit 32ab08b).

================== ============================ ==================================
check              649f0a9 (three entries)      32ab08b (fourth entry)
================== ============================ ==================================
rtl, base adapter  fail, 23 registers differ    pass, 0 differences in 64 random
                                                runs (814 of 17,990 points rest on
                                                them)
rtl, final adapter fail, 239 registers differ   pass
equiv, structure   pass                         pass
bench (15 runs)    pass                         pass (at fdbdb9b, which changes
                                                only a comment)
================== ============================ ==================================

The 32ab08b figures come from runs with ``--only`` on layouts built from that
commit (``doc/signoff/32ab08b``), not from whole runs. Not run at 32ab08b:
the adapters' whole sign-off runs, and the tops with these adapters.
