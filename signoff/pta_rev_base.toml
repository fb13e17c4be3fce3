# base revision: the project's own sources and the base layout
[vars]
flow = "build/flow"
source_root = ""
hub_run = "pta_hub-base"
hub_flow = "build/flow"
hub_rev = "base"
