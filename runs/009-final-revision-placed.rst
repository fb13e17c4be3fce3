Final revision placed in the base outline
=========================================

The final revision (``make final-rtl``, the patch in ``eco/``) was synthesized
and placed with the base adapter's floorplan, from the same flow scripts with
``RTL_ROOT=build/final/rtl FLOW_BUILD=build/flow-final FLOW_VARIANT=final``.
The derived floorplan (outline, pin groups, SRAM places, power grid) came out
identical to the base's; the comparison was made on the generated floorplan
settings, not yet on the two placed DEFs by a script of its own.

=================================== ============== ==============
figure (placement, SS, ideal clock) base           final
=================================== ============== ==============
synthesized cells                   26,497         27,693
worst setup slack                   +45.1 ps       +47.2 ps
worst hold slack (no repair yet)    -6.2 ps        -4.6 ps
credit loop slack against 80%       +55.7 ps       +53.6 ps
utilization of the free area        48.8%          50.7%
=================================== ============== ==============

Timing is well within 5% of the period, so the base outline holds the final
revision. Utilization reaches 50.7%, not the 55% that the plan expects,
because the revision adds 4.5% to the cells rather than 8%: it implements no
rule by which a posted write passes another, which the specification explains.
Not run on the final revision: clock tree, routing, sign-off, mutants and
coverage.
