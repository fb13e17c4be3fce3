include = ["signoff/pta_adapter.limits.toml", "signoff/pta_rev_final.toml", "signoff/pta_adapter.common.toml"]
name = "pta_adapter-final"

[vars]
rev = "final"

# The final adapter is laid out in the base adapter's floorplan, so its die,
# core, pins and pin order must be those of the base adapter's routed layout.
[frozen]
start = "build/flow/pta_adapter/results/asap7/pta_adapter/base/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the final revision keeps the base revision's outline and pin positions"
