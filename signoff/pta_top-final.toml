include = ["signoff/pta_top.limits.toml", "signoff/pta_rev_final.toml", "signoff/pta_top.common.toml"]
name = "pta_top-final"

[vars]
rev = "final"

# The final top is the base top's routed layout, timed with the final
# adapters' views and merged with their layouts. The start is the base top's
# routed database before fill, as the final top's ECO stage reads it, written
# as DEF by that stage. Netlist, placement, pins and outline must be those of
# the base top, apart from the ECO stage's cells (final_eco_*) and the four
# adapters, whose input pins the ECO's buffers and delay cells now drive.
[frozen]
start = "build/flow-final/pta_top/results/asap7/pta_top/final/5_2_route_base.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline"]
except = ["final_eco_*", "u_adapter0", "u_adapter1", "u_adapter2", "u_adapter3"]
reason = "the final revision changes only the adapters' netlists and layouts; the ECO stage adds buffers beside final adapter inputs near a slew limit (final_eco_slew_*) and delay cells before final adapter inputs near a hold miss at FF (final_eco_hold_*); no other cell is moved, resized or reconnected"
