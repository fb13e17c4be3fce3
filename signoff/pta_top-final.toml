include = ["signoff/pta_top.limits.toml", "signoff/pta_rev_final.toml", "signoff/pta_top.common.toml"]
name = "pta_top-final"

[vars]
rev = "final"

# The final top is the base top's routed layout, timed with the final
# adapters' views and merged with their layouts: its netlist, placement,
# pins and outline must be those of the base top.
[frozen]
start = "build/flow/pta_top/results/asap7/pta_top/base/6_final.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline"]
reason = "the final revision changes only the adapters' netlists and layouts"
