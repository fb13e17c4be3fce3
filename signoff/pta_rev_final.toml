# final revision: the patched copy made by make final-rtl and its own layout
[vars]
flow = "build/flow-final"
source_root = "build/final/"
# the hub is the same design in both revisions, signed off by its base run
hub_run = "pta_hub-base"
