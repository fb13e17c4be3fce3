Port buffers and the hold delay cells
=====================================

The whole sign-off run of the hub built by ``make signoff`` at commit 2f936fb
failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_dn_data[95]

The run was stopped there, with the other partition runs and before the tops.
A query of every port net in the flow's routed databases of the same build
found the same input at the hub and 34 APB inputs of the top that met logic
directly (``apb_paddr``, ``apb_pwdata``, each into an AO32x1).

Cause
-----

Since run 013 the kit's hold delay cells (HB1xp67 to HB4xp67) are allowed, and
HB1xp67 is then the smallest buffer that the flow may use. Port buffering took
it as its default cell, and placement's own sizing turned most BUFx2 port
buffers into it as well (at the top, ``apb_penable``'s buffer ``input31`` was
BUFx2 when inserted and HB1xp67 after global placement). Timing repair removes
such a delay cell readily. The top already marked its port buffers so that
repair keeps them, but the mark matched only BUF* cells, and the partitions
had no mark at all. Run 013 had put the delay cells on port nets down to hold
repair; the databases show them there before any hold repair ran.

Fix
---

Every level now inserts BUFx2 port buffers by name and keeps its port
buffers from the repair after detailed placement on. That step first puts each
delay cell on a port net back to BUFx2, since no hold buffer exists yet at that
point. The first attempt (commit ddeb5c1, the buffer cell named and the mark at
every level, without putting cells back) still left 7 of the top's APB inputs
on logic, which is how the sizing in placement was found.

=================================== =========== ========== =========
figure (flow's routed databases)    pta_adapter pta_hub    pta_top
=================================== =========== ========== =========
ports on logic, 2f936fb             0           1          34
ports on logic, ddeb5c1             0           0          7
ports on logic, 649f0a9             0           0          0
port buffers held, 649f0a9          812         3,231      1,198
delay cells put back, 649f0a9       685         2,980      1,077
=================================== =========== ========== =========

The counts of held and restored buffers are the flow's own log lines from the
repair after detailed placement. Each level's timing after the change is in
its sign-off run of commit 649f0a9 (index).

Not checked here: the flow's own slack before and after the change was not
compared, and no sign-off run was made of the ddeb5c1 layouts.
