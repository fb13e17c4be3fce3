First routed levels
===================

Every level was taken through the clock tree, global and detailed routing,
fill, extraction and GDS for the first time, from the flow of commit f2f4b6b
with its RTL. The partitions' views for the top were written from their
routed layouts, one corner a session.

The first pass stopped at three places. In the adapter the router left five
faults at the lowest pins of the upper SRAM in each column, where two SRAMs
abutted (``Metal Spacing`` and one ``Short`` on M4 at y = 77.136 and 43.152),
and extraction refused the short. Four rows now separate SRAMs stacked in a
column. At the top, the global route after the tree reported 1,941 nets that
had to leave the west end against 1,251 tracks, with the tightest spot at the
hub's north-west corner (899%). The hub's 620 west pins now take every third
track of M4 and of M6 instead of every other track of M4, the band over the
hub was sized for the wires of all four adapters and the hub's west edge
(30.8 um, die 581.9 x 232.7 um), and a lane along the hub's west edge is kept
free of the top's cells. The first route on that floorplan overflowed by only
2,425 tracks, but the repair on the global routes then buffered 29,307 nets
for the slew that neighbouring wires could add:

.. code-block:: text

   [INFO RSZ-0038] Inserted 40015 buffers in 29307 nets.
   Total          9292659       4334083           46.64%            30 / 21 / 711350

With that repair left out at the top, the global route overflowed by 20
tracks and the detailed route closed with no fault.

=========== ======================= =============== ========== ===========
level       global-route overflow   router faults   flow setup flow hold
=========== ======================= =============== ========== ===========
pta_adapter 19                      0               +18.2 ps   +15.0 ps
pta_hub     1,391                   0               +1.1 ps    -26.8 ps
pta_top     20                      0               not read   not read
=========== ======================= =============== ========== ===========

The flow's figures are those of the repair after the tree, at SS for setup and
FF for hold, on placement estimates. The sign-off command's whole run on the first
routed adapter layout, before the SRAM clock buffers and the scan output
buffers below went in, gave SIGNOFF FAIL: setup slack +21.7 ps and hold +9.8 ps over
both modes and corners, 0 DRC faults, IR drop 0.54%, and three real failures:
clock pin slew 69.8 ps at TT (limit 60) at the leaf that also drove an SRAM's
clock pin, three scan outputs without a port buffer, and the synthesized
netlist's runs from an all-ones start, where a hub assertion fired before the
reset had reached the partitions. The flow now gives each SRAM its own clock
buffer and each scan output a buffer, and the bench holds the assertions off
for the first eight edges. Those fixes are not yet rerun by the sign-off
command. The hub's hold miss and the top's routed timing are not yet read.
