The final top's ECO stage
=========================

The final top is the base top's routed database with the final adapters'
views and layouts. Until 649f0a9 it was the base top's finished database with
only the final report and the GDS merge run again, so its DEF had the same
content as the base top's, and the sign-off command's frozen check refused to
compare the two. From 8a20efb the final top starts from the base top's routed
database before fill, and an ECO stage (``flow/final_top_eco.tcl``) writes that
database as the DEF that the frozen check starts from, repairs it for the
final views, and hands it to fill, the final report and the GDS merge.

First whole run
---------------

The first version of the stage buffered only final adapter inputs near their
slew limit, and found none. The final top's whole run of the layouts of
c5fb671 (started at 303e388, stopped after its electrical and slack checks)
then failed two kinds of item that the base top passes:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst rebuffer3450/A 0.3388 ns (at most 0.32),
        u_adapter0/sts_dllp_rx_data[26] 0.3369 ns (at most 0.32)
   fail hold/func/FF: -0.007911 ns, tp3_tx_ready to u_adapter3/tp_tx_ready;
        7 of 12484 endpoints miss, by 0.02228 ns in all

The nets are the base top's, which the base top's run passed, so the final
adapter's views set the difference: its status output drives the same net
with a slower edge, and its ``tp_tx_ready`` input asks for 85.2 ps of hold at
FF (the view's hold time), more than the base adapter's. All four ``tp_tx_ready`` inputs missed, by 1.4 to 7.9 ps; their
setup at SS had 33 to 59 ps. The router's own view, with its extraction, read
that slew as 330 ps and that hold as -1.4 ps.

Fix
---

The stage now puts a BUFx4 beside every final adapter pin whose slew at SS
comes within 15% of its limit in the router's view (an input is driven from
the buffer, an output drives the buffer alone), and one delay cell (HB1xp67,
about 12 ps at FF and 28 ps at SS) before every final adapter input within
8 ps of a hold miss at FF. New cells are named ``final_eco_*``; every other
cell keeps its size and place, which the frozen check confirms.

On the final top rebuilt at 5d84145 the stage added 13 buffers and 4 delay
cells and routed their 34 nets again. ``signoff --only
slack,electrical,frozen``:

================================ ====================== ======================
item                             before the fix         after
================================ ====================== ======================
electrical                       2 slew pins over       13 of 13 passed
hold at FF, tp_tx_ready          -7.9 ps, 7 endpoints   met
slack, other                     the fabric window      the fabric window
frozen                           (not reached)          6 of 6 passed
================================ ====================== ======================

The frozen check lists the ECO's cells and the 14 cells whose input they now
drive (ten top buffers behind the adapters' status outputs and the four
adapters) under ``except``. The whole run of the final top follows in the run
index.
