# final revision: the patched copy made by make final-rtl and its own layout
[vars]
flow = "build/flow-final"
source_root = "build/final/"
