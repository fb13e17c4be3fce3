include = ["signoff/pta_top.limits.toml", "signoff/pta_rev_final.toml", "signoff/pta_top.common.toml"]
name = "pta_top-final"

[vars]
rev = "final"

# The final top is the base top's routed layout, timed with the final
# adapters' views and merged with their layouts. The start is the base top's
# routed database before fill, as the final top's ECO stage reads it, written
# as DEF by that stage. Netlist, placement, pins and outline must be those of
# the base top, apart from the ECO stage's cells (final_eco_*) and the cells
# whose input they now drive: the top's flops and buffers on eight final
# adapter outputs (sts_dllp_rx_data) whose slew came near its limit, and the
# four adapters, whose up_ready inputs of adapters 0 and 2 take a buffer and
# whose tp_tx_ready inputs of adapters 1 and 3 take a delay cell.
[frozen]
start = "build/flow-final/pta_top/results/asap7/pta_top/final/5_2_route_base.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline"]
except = ["final_eco_*", "g_adapter_relay[2].u_relay.sts_dllp_rx_data_out[6]$_DFF_P_",
          "g_adapter_relay[2].u_relay.sts_dllp_rx_data_out[12]$_DFF_P_", "load_slew4577",
          "rebuffer1646", "rebuffer1682", "rebuffer1774", "rebuffer3446", "rebuffer3447",
          "u_adapter0", "u_adapter1", "u_adapter2", "u_adapter3"]
reason = "the final revision changes only the adapters' netlists and layouts; the ECO stage adds buffers beside final adapter pins near a slew limit (final_eco_slew_*) and delay cells before final adapter inputs near a hold miss at FF (final_eco_hold_*), and the listed cells are those whose input one of them now drives; none is moved or resized"
