include = ["signoff/pta_top.limits.toml", "signoff/pta_rev_final.toml", "signoff/pta_top.common.toml"]
name = "pta_top-final"

[vars]
rev = "final"

# The final top is the base top's routed layout, timed with the final
# adapters' views and merged with their layouts. The start is the base top's
# routed database before fill, as the final top's ECO stage reads it, written
# as DEF by that stage. Netlist, placement, pins and outline must be those of
# the base top. On the current layouts the ECO stage adds no buffer, since no
# final adapter input comes within its margin; a buffer that it adds
# (final_eco_*) goes under except with its reason.
[frozen]
start = "build/flow-final/pta_top/results/asap7/pta_top/final/5_2_route_base.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline"]
reason = "the final revision changes only the adapters' netlists and layouts"
