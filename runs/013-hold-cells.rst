Hold repair cells, one list for every stage
===========================================

The signed-off layouts of run 011 held 293 (adapter), 941 (hub) and 384 (top)
of the kit's delay cells HB1xp67 to HB4xp67, although the flow's list of barred
cells names every narrow (xp) cell and so these too. The flow sets that list in
its floorplan, placement, clock-tree and global-route stages, but the hook that
repairs timing on the extracted routes ran in a session where nothing had set
it, so its hold repair picked the delay cells and resized earlier hold buffers
into them. The layout therefore depended on which hook did the repair.

The allowed hold cells are now one setting, ``HOLD_CELLS`` (base names), and
the list of barred cells is written out cell by cell from the kit's LEF with
those cells left out, so that the stock stages and every hook read the same
list. The clock-tree and routed-ECO hooks set it again before their repairs. A
change of the list starts the layout again from the floorplan.

Both choices were laid out from the same commit (the flow of 45ea4d0, with
``HOLD_CELLS`` empty and with the four delay cells), through routing and the
round of repair on the extracted routes, at three threads a level. Figures are
the flow's two-corner view after that round:

=================================== ================= =================
figure                              plain buffers     with delay cells
=================================== ================= =================
adapter, hold buffers inserted      2,012             1,191
adapter, routed setup / hold (ps)   +18.1 / +14.1     +21.8 / +14.2
hub, hold buffers inserted          10,130            5,746
hub, routed setup / hold (ps)       +16.6 / +8.3      +21.0 / +14.1
=================================== ================= =================

The delay cells halve the hold buffers and leave more setup slack, so
``HOLD_CELLS`` names them. Hold repair also resizes port buffers into delay
cells where an input needs it (426 input and 303 output buffers of the adapter
are delay cells), which the partitions' sign-off checks of slew and
capacitance judge with the ports' stated loads.

Not checked here: the top was not compared between the two choices, and no
sign-off run was made of either; the sign-off runs of the layouts built with
the delay cells are in the index.
