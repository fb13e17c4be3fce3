# final revision: the patched copy made by make final-rtl and its own layout
[vars]
flow = "build/flow-final"
source_root = "build/final/"
# The hub is the same design in both revisions: the final top merges the
# base hub's layout and views, which its base run signs off.
hub_run = "pta_hub-base"
hub_flow = "build/flow"
hub_rev = "base"
