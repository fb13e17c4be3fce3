design = "${source_root}designs/pta_top.json"
patience = 3

[files]
synth = "$flow/pta_top/synth/synth.v"
def = "$flow/pta_top/results/asap7/pta_top/$rev/6_final.def"
gds = "$flow/pta_top/results/asap7/pta_top/$rev/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["${source_root}tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["${source_root}tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "pta_adapter"
lef = "$flow/pta_adapter/views/pta_adapter.lef"
gds = "$flow/pta_adapter/results/asap7/pta_adapter/$rev/6_final.gds"
report = "build/signoff/pta_adapter-$rev/report.json"
lib = { slow = "$flow/pta_adapter/views/pta_adapter_ss.lib", typical = "$flow/pta_adapter/views/pta_adapter_tt.lib", fast = "$flow/pta_adapter/views/pta_adapter_ff.lib" }

[[macro]]
name = "pta_hub"
lef = "$hub_flow/pta_hub/views/pta_hub.lef"
gds = "$hub_flow/pta_hub/results/asap7/pta_hub/$hub_rev/6_final.gds"
report = "build/signoff/$hub_run/report.json"
lib = { slow = "$hub_flow/pta_hub/views/pta_hub_ss.lib", typical = "$hub_flow/pta_hub/views/pta_hub_tt.lib", fast = "$hub_flow/pta_hub/views/pta_hub_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pta_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pta_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset inputs, each through a three-stage reset synchronizer in every domain that uses it"

[[crossing]]
scheme = "reset"
from = ["bridge_core_rst_n"]
reason = "the clk reset as the APB bridge sees it, through a reset synchronizer of its own in the pclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_register_file.u_access_port.acknowledge", "u_register_file.irq"]
reason = "the four-phase request and acknowledge of an APB access, each through a two-stage synchronizer, and the interrupt level into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_data", "u_apb_bridge.request_write"]
reason = "held stable by the bridge from before the request rises until the acknowledge falls, and taken on clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.u_access_port.response_data", "u_register_file.u_access_port.response_error"]
reason = "held stable by the access port from before the acknowledge rises until the request falls, and taken on pclk only once the synchronized acknowledge is seen"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2666]
output_ns = [0.0, 0.2666]

[power]
# each partition draws the power of its own whole sign-off run, read from
# that run's report
# Bumps of each rail stand 50 um apart, the two rails interleaved, and each
# 16 um pad feeds the M9 straps under it. Made by scripts/bump_sources.py from
# the routed top's DEF.
sources.VDD = [
  ["M9", 18.28, 8.37],
  ["M9", 18.28, 12.37],
  ["M9", 18.28, 16.37],
  ["M9", 18.28, 20.37],
  ["M9", 18.28, 24.37],
  ["M9", 8.28, 8.37],
  ["M9", 8.28, 12.37],
  ["M9", 8.28, 16.37],
  ["M9", 8.28, 20.37],
  ["M9", 8.28, 24.37],
  ["M9", 18.28, 58.37],
  ["M9", 18.28, 62.37],
  ["M9", 18.28, 66.37],
  ["M9", 18.28, 70.37],
  ["M9", 18.28, 74.37],
  ["M9", 8.28, 58.37],
  ["M9", 8.28, 62.37],
  ["M9", 8.28, 66.37],
  ["M9", 8.28, 70.37],
  ["M9", 8.28, 74.37],
  ["M9", 18.28, 108.37],
  ["M9", 18.28, 112.37],
  ["M9", 18.28, 116.37],
  ["M9", 18.28, 120.37],
  ["M9", 18.28, 124.37],
  ["M9", 8.28, 108.37],
  ["M9", 8.28, 112.37],
  ["M9", 8.28, 116.37],
  ["M9", 8.28, 120.37],
  ["M9", 8.28, 124.37],
  ["M9", 18.28, 158.37],
  ["M9", 18.28, 162.37],
  ["M9", 18.28, 166.37],
  ["M9", 18.28, 170.37],
  ["M9", 18.28, 174.37],
  ["M9", 8.28, 158.37],
  ["M9", 8.28, 162.37],
  ["M9", 8.28, 166.37],
  ["M9", 8.28, 170.37],
  ["M9", 8.28, 174.37],
  ["M9", 18.28, 208.37],
  ["M9", 18.28, 212.37],
  ["M9", 18.28, 216.37],
  ["M9", 18.28, 220.37],
  ["M9", 18.28, 224.37],
  ["M9", 8.28, 208.37],
  ["M9", 8.28, 212.37],
  ["M9", 8.28, 216.37],
  ["M9", 8.28, 220.37],
  ["M9", 8.28, 224.37],
  ["M9", 68.28, 8.37],
  ["M9", 68.28, 12.37],
  ["M9", 68.28, 16.37],
  ["M9", 68.28, 20.37],
  ["M9", 68.28, 24.37],
  ["M9", 58.28, 8.37],
  ["M9", 58.28, 12.37],
  ["M9", 58.28, 16.37],
  ["M9", 58.28, 20.37],
  ["M9", 58.28, 24.37],
  ["M9", 68.28, 58.37],
  ["M9", 68.28, 62.37],
  ["M9", 68.28, 66.37],
  ["M9", 68.28, 70.37],
  ["M9", 68.28, 74.37],
  ["M9", 58.28, 58.37],
  ["M9", 58.28, 62.37],
  ["M9", 58.28, 66.37],
  ["M9", 58.28, 70.37],
  ["M9", 58.28, 74.37],
  ["M9", 68.28, 108.37],
  ["M9", 68.28, 112.37],
  ["M9", 68.28, 116.37],
  ["M9", 68.28, 120.37],
  ["M9", 68.28, 124.37],
  ["M9", 58.28, 108.37],
  ["M9", 58.28, 112.37],
  ["M9", 58.28, 116.37],
  ["M9", 58.28, 120.37],
  ["M9", 58.28, 124.37],
  ["M9", 68.28, 158.37],
  ["M9", 68.28, 162.37],
  ["M9", 68.28, 166.37],
  ["M9", 68.28, 170.37],
  ["M9", 68.28, 174.37],
  ["M9", 58.28, 158.37],
  ["M9", 58.28, 162.37],
  ["M9", 58.28, 166.37],
  ["M9", 58.28, 170.37],
  ["M9", 58.28, 174.37],
  ["M9", 68.28, 208.37],
  ["M9", 68.28, 212.37],
  ["M9", 68.28, 216.37],
  ["M9", 68.28, 220.37],
  ["M9", 68.28, 224.37],
  ["M9", 58.28, 208.37],
  ["M9", 58.28, 212.37],
  ["M9", 58.28, 216.37],
  ["M9", 58.28, 220.37],
  ["M9", 58.28, 224.37],
  ["M9", 118.28, 8.37],
  ["M9", 118.28, 12.37],
  ["M9", 118.28, 16.37],
  ["M9", 118.28, 20.37],
  ["M9", 118.28, 24.37],
  ["M9", 108.28, 8.37],
  ["M9", 108.28, 12.37],
  ["M9", 108.28, 16.37],
  ["M9", 108.28, 20.37],
  ["M9", 108.28, 24.37],
  ["M9", 118.28, 58.37],
  ["M9", 118.28, 62.37],
  ["M9", 118.28, 66.37],
  ["M9", 118.28, 70.37],
  ["M9", 118.28, 74.37],
  ["M9", 108.28, 58.37],
  ["M9", 108.28, 62.37],
  ["M9", 108.28, 66.37],
  ["M9", 108.28, 70.37],
  ["M9", 108.28, 74.37],
  ["M9", 118.28, 108.37],
  ["M9", 118.28, 112.37],
  ["M9", 118.28, 116.37],
  ["M9", 118.28, 120.37],
  ["M9", 118.28, 124.37],
  ["M9", 108.28, 108.37],
  ["M9", 108.28, 112.37],
  ["M9", 108.28, 116.37],
  ["M9", 108.28, 120.37],
  ["M9", 108.28, 124.37],
  ["M9", 118.28, 158.37],
  ["M9", 118.28, 162.37],
  ["M9", 118.28, 166.37],
  ["M9", 118.28, 170.37],
  ["M9", 118.28, 174.37],
  ["M9", 108.28, 158.37],
  ["M9", 108.28, 162.37],
  ["M9", 108.28, 166.37],
  ["M9", 108.28, 170.37],
  ["M9", 108.28, 174.37],
  ["M9", 118.28, 208.37],
  ["M9", 118.28, 212.37],
  ["M9", 118.28, 216.37],
  ["M9", 118.28, 220.37],
  ["M9", 118.28, 224.37],
  ["M9", 108.28, 208.37],
  ["M9", 108.28, 212.37],
  ["M9", 108.28, 216.37],
  ["M9", 108.28, 220.37],
  ["M9", 108.28, 224.37],
  ["M9", 168.28, 8.37],
  ["M9", 168.28, 12.37],
  ["M9", 168.28, 16.37],
  ["M9", 168.28, 20.37],
  ["M9", 168.28, 24.37],
  ["M9", 158.28, 8.37],
  ["M9", 158.28, 12.37],
  ["M9", 158.28, 16.37],
  ["M9", 158.28, 20.37],
  ["M9", 158.28, 24.37],
  ["M9", 168.28, 58.37],
  ["M9", 168.28, 62.37],
  ["M9", 168.28, 66.37],
  ["M9", 168.28, 70.37],
  ["M9", 168.28, 74.37],
  ["M9", 158.28, 58.37],
  ["M9", 158.28, 62.37],
  ["M9", 158.28, 66.37],
  ["M9", 158.28, 70.37],
  ["M9", 158.28, 74.37],
  ["M9", 168.28, 108.37],
  ["M9", 168.28, 112.37],
  ["M9", 168.28, 116.37],
  ["M9", 168.28, 120.37],
  ["M9", 168.28, 124.37],
  ["M9", 158.28, 108.37],
  ["M9", 158.28, 112.37],
  ["M9", 158.28, 116.37],
  ["M9", 158.28, 120.37],
  ["M9", 158.28, 124.37],
  ["M9", 168.28, 158.37],
  ["M9", 168.28, 162.37],
  ["M9", 168.28, 166.37],
  ["M9", 168.28, 170.37],
  ["M9", 168.28, 174.37],
  ["M9", 158.28, 158.37],
  ["M9", 158.28, 162.37],
  ["M9", 158.28, 166.37],
  ["M9", 158.28, 170.37],
  ["M9", 158.28, 174.37],
  ["M9", 168.28, 208.37],
  ["M9", 168.28, 212.37],
  ["M9", 168.28, 216.37],
  ["M9", 168.28, 220.37],
  ["M9", 168.28, 224.37],
  ["M9", 158.28, 208.37],
  ["M9", 158.28, 212.37],
  ["M9", 158.28, 216.37],
  ["M9", 158.28, 220.37],
  ["M9", 158.28, 224.37],
  ["M9", 218.28, 8.37],
  ["M9", 218.28, 12.37],
  ["M9", 218.28, 16.37],
  ["M9", 218.28, 20.37],
  ["M9", 218.28, 24.37],
  ["M9", 208.28, 8.37],
  ["M9", 208.28, 12.37],
  ["M9", 208.28, 16.37],
  ["M9", 208.28, 20.37],
  ["M9", 208.28, 24.37],
  ["M9", 218.28, 58.37],
  ["M9", 218.28, 62.37],
  ["M9", 218.28, 66.37],
  ["M9", 218.28, 70.37],
  ["M9", 218.28, 74.37],
  ["M9", 208.28, 58.37],
  ["M9", 208.28, 62.37],
  ["M9", 208.28, 66.37],
  ["M9", 208.28, 70.37],
  ["M9", 208.28, 74.37],
  ["M9", 218.28, 108.37],
  ["M9", 218.28, 112.37],
  ["M9", 218.28, 116.37],
  ["M9", 218.28, 120.37],
  ["M9", 218.28, 124.37],
  ["M9", 208.28, 108.37],
  ["M9", 208.28, 112.37],
  ["M9", 208.28, 116.37],
  ["M9", 208.28, 120.37],
  ["M9", 208.28, 124.37],
  ["M9", 218.28, 158.37],
  ["M9", 218.28, 162.37],
  ["M9", 218.28, 166.37],
  ["M9", 218.28, 170.37],
  ["M9", 218.28, 174.37],
  ["M9", 208.28, 158.37],
  ["M9", 208.28, 162.37],
  ["M9", 208.28, 166.37],
  ["M9", 208.28, 170.37],
  ["M9", 208.28, 174.37],
  ["M9", 218.28, 208.37],
  ["M9", 218.28, 212.37],
  ["M9", 218.28, 216.37],
  ["M9", 218.28, 220.37],
  ["M9", 218.28, 224.37],
  ["M9", 208.28, 208.37],
  ["M9", 208.28, 212.37],
  ["M9", 208.28, 216.37],
  ["M9", 208.28, 220.37],
  ["M9", 208.28, 224.37],
  ["M9", 268.28, 8.37],
  ["M9", 268.28, 12.37],
  ["M9", 268.28, 16.37],
  ["M9", 268.28, 20.37],
  ["M9", 268.28, 24.37],
  ["M9", 258.28, 8.37],
  ["M9", 258.28, 12.37],
  ["M9", 258.28, 16.37],
  ["M9", 258.28, 20.37],
  ["M9", 258.28, 24.37],
  ["M9", 268.28, 58.37],
  ["M9", 268.28, 62.37],
  ["M9", 268.28, 66.37],
  ["M9", 268.28, 70.37],
  ["M9", 268.28, 74.37],
  ["M9", 258.28, 58.37],
  ["M9", 258.28, 62.37],
  ["M9", 258.28, 66.37],
  ["M9", 258.28, 70.37],
  ["M9", 258.28, 74.37],
  ["M9", 268.28, 108.37],
  ["M9", 268.28, 112.37],
  ["M9", 268.28, 116.37],
  ["M9", 268.28, 120.37],
  ["M9", 268.28, 124.37],
  ["M9", 258.28, 108.37],
  ["M9", 258.28, 112.37],
  ["M9", 258.28, 116.37],
  ["M9", 258.28, 120.37],
  ["M9", 258.28, 124.37],
  ["M9", 268.28, 158.37],
  ["M9", 268.28, 162.37],
  ["M9", 268.28, 166.37],
  ["M9", 268.28, 170.37],
  ["M9", 268.28, 174.37],
  ["M9", 258.28, 158.37],
  ["M9", 258.28, 162.37],
  ["M9", 258.28, 166.37],
  ["M9", 258.28, 170.37],
  ["M9", 258.28, 174.37],
  ["M9", 268.28, 208.37],
  ["M9", 268.28, 212.37],
  ["M9", 268.28, 216.37],
  ["M9", 268.28, 220.37],
  ["M9", 268.28, 224.37],
  ["M9", 258.28, 208.37],
  ["M9", 258.28, 212.37],
  ["M9", 258.28, 216.37],
  ["M9", 258.28, 220.37],
  ["M9", 258.28, 224.37],
  ["M9", 318.28, 8.37],
  ["M9", 318.28, 12.37],
  ["M9", 318.28, 16.37],
  ["M9", 318.28, 20.37],
  ["M9", 318.28, 24.37],
  ["M9", 308.28, 8.37],
  ["M9", 308.28, 12.37],
  ["M9", 308.28, 16.37],
  ["M9", 308.28, 20.37],
  ["M9", 308.28, 24.37],
  ["M9", 318.28, 58.37],
  ["M9", 318.28, 62.37],
  ["M9", 318.28, 66.37],
  ["M9", 318.28, 70.37],
  ["M9", 318.28, 74.37],
  ["M9", 308.28, 58.37],
  ["M9", 308.28, 62.37],
  ["M9", 308.28, 66.37],
  ["M9", 308.28, 70.37],
  ["M9", 308.28, 74.37],
  ["M9", 318.28, 108.37],
  ["M9", 318.28, 112.37],
  ["M9", 318.28, 116.37],
  ["M9", 318.28, 120.37],
  ["M9", 318.28, 124.37],
  ["M9", 308.28, 108.37],
  ["M9", 308.28, 112.37],
  ["M9", 308.28, 116.37],
  ["M9", 308.28, 120.37],
  ["M9", 308.28, 124.37],
  ["M9", 318.28, 158.37],
  ["M9", 318.28, 162.37],
  ["M9", 318.28, 166.37],
  ["M9", 318.28, 170.37],
  ["M9", 318.28, 174.37],
  ["M9", 308.28, 158.37],
  ["M9", 308.28, 162.37],
  ["M9", 308.28, 166.37],
  ["M9", 308.28, 170.37],
  ["M9", 308.28, 174.37],
  ["M9", 318.28, 208.37],
  ["M9", 318.28, 212.37],
  ["M9", 318.28, 216.37],
  ["M9", 318.28, 220.37],
  ["M9", 318.28, 224.37],
  ["M9", 308.28, 208.37],
  ["M9", 308.28, 212.37],
  ["M9", 308.28, 216.37],
  ["M9", 308.28, 220.37],
  ["M9", 308.28, 224.37],
  ["M9", 368.28, 8.37],
  ["M9", 368.28, 12.37],
  ["M9", 368.28, 16.37],
  ["M9", 368.28, 20.37],
  ["M9", 368.28, 24.37],
  ["M9", 358.28, 8.37],
  ["M9", 358.28, 12.37],
  ["M9", 358.28, 16.37],
  ["M9", 358.28, 20.37],
  ["M9", 358.28, 24.37],
  ["M9", 368.28, 58.37],
  ["M9", 368.28, 62.37],
  ["M9", 368.28, 66.37],
  ["M9", 368.28, 70.37],
  ["M9", 368.28, 74.37],
  ["M9", 358.28, 58.37],
  ["M9", 358.28, 62.37],
  ["M9", 358.28, 66.37],
  ["M9", 358.28, 70.37],
  ["M9", 358.28, 74.37],
  ["M9", 368.28, 108.37],
  ["M9", 368.28, 112.37],
  ["M9", 368.28, 116.37],
  ["M9", 368.28, 120.37],
  ["M9", 368.28, 124.37],
  ["M9", 358.28, 108.37],
  ["M9", 358.28, 112.37],
  ["M9", 358.28, 116.37],
  ["M9", 358.28, 120.37],
  ["M9", 358.28, 124.37],
  ["M9", 368.28, 158.37],
  ["M9", 368.28, 162.37],
  ["M9", 368.28, 166.37],
  ["M9", 368.28, 170.37],
  ["M9", 368.28, 174.37],
  ["M9", 358.28, 158.37],
  ["M9", 358.28, 162.37],
  ["M9", 358.28, 166.37],
  ["M9", 358.28, 170.37],
  ["M9", 358.28, 174.37],
  ["M9", 368.28, 208.37],
  ["M9", 368.28, 212.37],
  ["M9", 368.28, 216.37],
  ["M9", 368.28, 220.37],
  ["M9", 368.28, 224.37],
  ["M9", 358.28, 208.37],
  ["M9", 358.28, 212.37],
  ["M9", 358.28, 216.37],
  ["M9", 358.28, 220.37],
  ["M9", 358.28, 224.37],
  ["M9", 418.28, 8.37],
  ["M9", 418.28, 12.37],
  ["M9", 418.28, 16.37],
  ["M9", 418.28, 20.37],
  ["M9", 418.28, 24.37],
  ["M9", 408.28, 8.37],
  ["M9", 408.28, 12.37],
  ["M9", 408.28, 16.37],
  ["M9", 408.28, 20.37],
  ["M9", 408.28, 24.37],
  ["M9", 418.28, 58.37],
  ["M9", 418.28, 62.37],
  ["M9", 418.28, 66.37],
  ["M9", 418.28, 70.37],
  ["M9", 418.28, 74.37],
  ["M9", 408.28, 58.37],
  ["M9", 408.28, 62.37],
  ["M9", 408.28, 66.37],
  ["M9", 408.28, 70.37],
  ["M9", 408.28, 74.37],
  ["M9", 418.28, 108.37],
  ["M9", 418.28, 112.37],
  ["M9", 418.28, 116.37],
  ["M9", 418.28, 120.37],
  ["M9", 418.28, 124.37],
  ["M9", 408.28, 108.37],
  ["M9", 408.28, 112.37],
  ["M9", 408.28, 116.37],
  ["M9", 408.28, 120.37],
  ["M9", 408.28, 124.37],
  ["M9", 418.28, 158.37],
  ["M9", 418.28, 162.37],
  ["M9", 418.28, 166.37],
  ["M9", 418.28, 170.37],
  ["M9", 418.28, 174.37],
  ["M9", 408.28, 158.37],
  ["M9", 408.28, 162.37],
  ["M9", 408.28, 166.37],
  ["M9", 408.28, 170.37],
  ["M9", 408.28, 174.37],
  ["M9", 418.28, 208.37],
  ["M9", 418.28, 212.37],
  ["M9", 418.28, 216.37],
  ["M9", 418.28, 220.37],
  ["M9", 418.28, 224.37],
  ["M9", 408.28, 208.37],
  ["M9", 408.28, 212.37],
  ["M9", 408.28, 216.37],
  ["M9", 408.28, 220.37],
  ["M9", 408.28, 224.37],
  ["M9", 468.28, 8.37],
  ["M9", 468.28, 12.37],
  ["M9", 468.28, 16.37],
  ["M9", 468.28, 20.37],
  ["M9", 468.28, 24.37],
  ["M9", 458.28, 8.37],
  ["M9", 458.28, 12.37],
  ["M9", 458.28, 16.37],
  ["M9", 458.28, 20.37],
  ["M9", 458.28, 24.37],
  ["M9", 468.28, 58.37],
  ["M9", 468.28, 62.37],
  ["M9", 468.28, 66.37],
  ["M9", 468.28, 70.37],
  ["M9", 468.28, 74.37],
  ["M9", 458.28, 58.37],
  ["M9", 458.28, 62.37],
  ["M9", 458.28, 66.37],
  ["M9", 458.28, 70.37],
  ["M9", 458.28, 74.37],
  ["M9", 468.28, 108.37],
  ["M9", 468.28, 112.37],
  ["M9", 468.28, 116.37],
  ["M9", 468.28, 120.37],
  ["M9", 468.28, 124.37],
  ["M9", 458.28, 108.37],
  ["M9", 458.28, 112.37],
  ["M9", 458.28, 116.37],
  ["M9", 458.28, 120.37],
  ["M9", 458.28, 124.37],
  ["M9", 468.28, 158.37],
  ["M9", 468.28, 162.37],
  ["M9", 468.28, 166.37],
  ["M9", 468.28, 170.37],
  ["M9", 468.28, 174.37],
  ["M9", 458.28, 158.37],
  ["M9", 458.28, 162.37],
  ["M9", 458.28, 166.37],
  ["M9", 458.28, 170.37],
  ["M9", 458.28, 174.37],
  ["M9", 468.28, 208.37],
  ["M9", 468.28, 212.37],
  ["M9", 468.28, 216.37],
  ["M9", 468.28, 220.37],
  ["M9", 468.28, 224.37],
  ["M9", 458.28, 208.37],
  ["M9", 458.28, 212.37],
  ["M9", 458.28, 216.37],
  ["M9", 458.28, 220.37],
  ["M9", 458.28, 224.37],
  ["M9", 518.28, 8.37],
  ["M9", 518.28, 12.37],
  ["M9", 518.28, 16.37],
  ["M9", 518.28, 20.37],
  ["M9", 518.28, 24.37],
  ["M9", 508.28, 8.37],
  ["M9", 508.28, 12.37],
  ["M9", 508.28, 16.37],
  ["M9", 508.28, 20.37],
  ["M9", 508.28, 24.37],
  ["M9", 518.28, 58.37],
  ["M9", 518.28, 62.37],
  ["M9", 518.28, 66.37],
  ["M9", 518.28, 70.37],
  ["M9", 518.28, 74.37],
  ["M9", 508.28, 58.37],
  ["M9", 508.28, 62.37],
  ["M9", 508.28, 66.37],
  ["M9", 508.28, 70.37],
  ["M9", 508.28, 74.37],
  ["M9", 518.28, 108.37],
  ["M9", 518.28, 112.37],
  ["M9", 518.28, 116.37],
  ["M9", 518.28, 120.37],
  ["M9", 518.28, 124.37],
  ["M9", 508.28, 108.37],
  ["M9", 508.28, 112.37],
  ["M9", 508.28, 116.37],
  ["M9", 508.28, 120.37],
  ["M9", 508.28, 124.37],
  ["M9", 518.28, 158.37],
  ["M9", 518.28, 162.37],
  ["M9", 518.28, 166.37],
  ["M9", 518.28, 170.37],
  ["M9", 518.28, 174.37],
  ["M9", 508.28, 158.37],
  ["M9", 508.28, 162.37],
  ["M9", 508.28, 166.37],
  ["M9", 508.28, 170.37],
  ["M9", 508.28, 174.37],
  ["M9", 518.28, 208.37],
  ["M9", 518.28, 212.37],
  ["M9", 518.28, 216.37],
  ["M9", 518.28, 220.37],
  ["M9", 518.28, 224.37],
  ["M9", 508.28, 208.37],
  ["M9", 508.28, 212.37],
  ["M9", 508.28, 216.37],
  ["M9", 508.28, 220.37],
  ["M9", 508.28, 224.37],
  ["M9", 568.28, 8.37],
  ["M9", 568.28, 12.37],
  ["M9", 568.28, 16.37],
  ["M9", 568.28, 20.37],
  ["M9", 568.28, 24.37],
  ["M9", 558.28, 8.37],
  ["M9", 558.28, 12.37],
  ["M9", 558.28, 16.37],
  ["M9", 558.28, 20.37],
  ["M9", 558.28, 24.37],
  ["M9", 568.28, 58.37],
  ["M9", 568.28, 62.37],
  ["M9", 568.28, 66.37],
  ["M9", 568.28, 70.37],
  ["M9", 568.28, 74.37],
  ["M9", 558.28, 58.37],
  ["M9", 558.28, 62.37],
  ["M9", 558.28, 66.37],
  ["M9", 558.28, 70.37],
  ["M9", 558.28, 74.37],
  ["M9", 568.28, 108.37],
  ["M9", 568.28, 112.37],
  ["M9", 568.28, 116.37],
  ["M9", 568.28, 120.37],
  ["M9", 568.28, 124.37],
  ["M9", 558.28, 108.37],
  ["M9", 558.28, 112.37],
  ["M9", 558.28, 116.37],
  ["M9", 558.28, 120.37],
  ["M9", 558.28, 124.37],
  ["M9", 568.28, 158.37],
  ["M9", 568.28, 162.37],
  ["M9", 568.28, 166.37],
  ["M9", 568.28, 170.37],
  ["M9", 568.28, 174.37],
  ["M9", 558.28, 158.37],
  ["M9", 558.28, 162.37],
  ["M9", 558.28, 166.37],
  ["M9", 558.28, 170.37],
  ["M9", 558.28, 174.37],
]
sources.VSS = [
  ["M9", 45.08, 33.37],
  ["M9", 45.08, 37.37],
  ["M9", 45.08, 41.37],
  ["M9", 45.08, 45.37],
  ["M9", 45.08, 49.37],
  ["M9", 35.08, 33.37],
  ["M9", 35.08, 37.37],
  ["M9", 35.08, 41.37],
  ["M9", 35.08, 45.37],
  ["M9", 35.08, 49.37],
  ["M9", 45.08, 83.37],
  ["M9", 45.08, 87.37],
  ["M9", 45.08, 91.37],
  ["M9", 45.08, 95.37],
  ["M9", 45.08, 99.37],
  ["M9", 35.08, 83.37],
  ["M9", 35.08, 87.37],
  ["M9", 35.08, 91.37],
  ["M9", 35.08, 95.37],
  ["M9", 35.08, 99.37],
  ["M9", 45.08, 133.37],
  ["M9", 45.08, 137.37],
  ["M9", 45.08, 141.37],
  ["M9", 45.08, 145.37],
  ["M9", 45.08, 149.37],
  ["M9", 35.08, 133.37],
  ["M9", 35.08, 137.37],
  ["M9", 35.08, 141.37],
  ["M9", 35.08, 145.37],
  ["M9", 35.08, 149.37],
  ["M9", 45.08, 183.37],
  ["M9", 45.08, 187.37],
  ["M9", 45.08, 191.37],
  ["M9", 45.08, 195.37],
  ["M9", 45.08, 199.37],
  ["M9", 35.08, 183.37],
  ["M9", 35.08, 187.37],
  ["M9", 35.08, 191.37],
  ["M9", 35.08, 195.37],
  ["M9", 35.08, 199.37],
  ["M9", 95.08, 33.37],
  ["M9", 95.08, 37.37],
  ["M9", 95.08, 41.37],
  ["M9", 95.08, 45.37],
  ["M9", 95.08, 49.37],
  ["M9", 85.08, 33.37],
  ["M9", 85.08, 37.37],
  ["M9", 85.08, 41.37],
  ["M9", 85.08, 45.37],
  ["M9", 85.08, 49.37],
  ["M9", 95.08, 83.37],
  ["M9", 95.08, 87.37],
  ["M9", 95.08, 91.37],
  ["M9", 95.08, 95.37],
  ["M9", 95.08, 99.37],
  ["M9", 85.08, 83.37],
  ["M9", 85.08, 87.37],
  ["M9", 85.08, 91.37],
  ["M9", 85.08, 95.37],
  ["M9", 85.08, 99.37],
  ["M9", 95.08, 133.37],
  ["M9", 95.08, 137.37],
  ["M9", 95.08, 141.37],
  ["M9", 95.08, 145.37],
  ["M9", 95.08, 149.37],
  ["M9", 85.08, 133.37],
  ["M9", 85.08, 137.37],
  ["M9", 85.08, 141.37],
  ["M9", 85.08, 145.37],
  ["M9", 85.08, 149.37],
  ["M9", 95.08, 183.37],
  ["M9", 95.08, 187.37],
  ["M9", 95.08, 191.37],
  ["M9", 95.08, 195.37],
  ["M9", 95.08, 199.37],
  ["M9", 85.08, 183.37],
  ["M9", 85.08, 187.37],
  ["M9", 85.08, 191.37],
  ["M9", 85.08, 195.37],
  ["M9", 85.08, 199.37],
  ["M9", 145.08, 33.37],
  ["M9", 145.08, 37.37],
  ["M9", 145.08, 41.37],
  ["M9", 145.08, 45.37],
  ["M9", 145.08, 49.37],
  ["M9", 135.08, 33.37],
  ["M9", 135.08, 37.37],
  ["M9", 135.08, 41.37],
  ["M9", 135.08, 45.37],
  ["M9", 135.08, 49.37],
  ["M9", 145.08, 83.37],
  ["M9", 145.08, 87.37],
  ["M9", 145.08, 91.37],
  ["M9", 145.08, 95.37],
  ["M9", 145.08, 99.37],
  ["M9", 135.08, 83.37],
  ["M9", 135.08, 87.37],
  ["M9", 135.08, 91.37],
  ["M9", 135.08, 95.37],
  ["M9", 135.08, 99.37],
  ["M9", 145.08, 133.37],
  ["M9", 145.08, 137.37],
  ["M9", 145.08, 141.37],
  ["M9", 145.08, 145.37],
  ["M9", 145.08, 149.37],
  ["M9", 135.08, 133.37],
  ["M9", 135.08, 137.37],
  ["M9", 135.08, 141.37],
  ["M9", 135.08, 145.37],
  ["M9", 135.08, 149.37],
  ["M9", 145.08, 183.37],
  ["M9", 145.08, 187.37],
  ["M9", 145.08, 191.37],
  ["M9", 145.08, 195.37],
  ["M9", 145.08, 199.37],
  ["M9", 135.08, 183.37],
  ["M9", 135.08, 187.37],
  ["M9", 135.08, 191.37],
  ["M9", 135.08, 195.37],
  ["M9", 135.08, 199.37],
  ["M9", 195.08, 33.37],
  ["M9", 195.08, 37.37],
  ["M9", 195.08, 41.37],
  ["M9", 195.08, 45.37],
  ["M9", 195.08, 49.37],
  ["M9", 185.08, 33.37],
  ["M9", 185.08, 37.37],
  ["M9", 185.08, 41.37],
  ["M9", 185.08, 45.37],
  ["M9", 185.08, 49.37],
  ["M9", 195.08, 83.37],
  ["M9", 195.08, 87.37],
  ["M9", 195.08, 91.37],
  ["M9", 195.08, 95.37],
  ["M9", 195.08, 99.37],
  ["M9", 185.08, 83.37],
  ["M9", 185.08, 87.37],
  ["M9", 185.08, 91.37],
  ["M9", 185.08, 95.37],
  ["M9", 185.08, 99.37],
  ["M9", 195.08, 133.37],
  ["M9", 195.08, 137.37],
  ["M9", 195.08, 141.37],
  ["M9", 195.08, 145.37],
  ["M9", 195.08, 149.37],
  ["M9", 185.08, 133.37],
  ["M9", 185.08, 137.37],
  ["M9", 185.08, 141.37],
  ["M9", 185.08, 145.37],
  ["M9", 185.08, 149.37],
  ["M9", 195.08, 183.37],
  ["M9", 195.08, 187.37],
  ["M9", 195.08, 191.37],
  ["M9", 195.08, 195.37],
  ["M9", 195.08, 199.37],
  ["M9", 185.08, 183.37],
  ["M9", 185.08, 187.37],
  ["M9", 185.08, 191.37],
  ["M9", 185.08, 195.37],
  ["M9", 185.08, 199.37],
  ["M9", 245.08, 33.37],
  ["M9", 245.08, 37.37],
  ["M9", 245.08, 41.37],
  ["M9", 245.08, 45.37],
  ["M9", 245.08, 49.37],
  ["M9", 235.08, 33.37],
  ["M9", 235.08, 37.37],
  ["M9", 235.08, 41.37],
  ["M9", 235.08, 45.37],
  ["M9", 235.08, 49.37],
  ["M9", 245.08, 83.37],
  ["M9", 245.08, 87.37],
  ["M9", 245.08, 91.37],
  ["M9", 245.08, 95.37],
  ["M9", 245.08, 99.37],
  ["M9", 235.08, 83.37],
  ["M9", 235.08, 87.37],
  ["M9", 235.08, 91.37],
  ["M9", 235.08, 95.37],
  ["M9", 235.08, 99.37],
  ["M9", 245.08, 133.37],
  ["M9", 245.08, 137.37],
  ["M9", 245.08, 141.37],
  ["M9", 245.08, 145.37],
  ["M9", 245.08, 149.37],
  ["M9", 235.08, 133.37],
  ["M9", 235.08, 137.37],
  ["M9", 235.08, 141.37],
  ["M9", 235.08, 145.37],
  ["M9", 235.08, 149.37],
  ["M9", 245.08, 183.37],
  ["M9", 245.08, 187.37],
  ["M9", 245.08, 191.37],
  ["M9", 245.08, 195.37],
  ["M9", 245.08, 199.37],
  ["M9", 235.08, 183.37],
  ["M9", 235.08, 187.37],
  ["M9", 235.08, 191.37],
  ["M9", 235.08, 195.37],
  ["M9", 235.08, 199.37],
  ["M9", 295.08, 33.37],
  ["M9", 295.08, 37.37],
  ["M9", 295.08, 41.37],
  ["M9", 295.08, 45.37],
  ["M9", 295.08, 49.37],
  ["M9", 285.08, 33.37],
  ["M9", 285.08, 37.37],
  ["M9", 285.08, 41.37],
  ["M9", 285.08, 45.37],
  ["M9", 285.08, 49.37],
  ["M9", 295.08, 83.37],
  ["M9", 295.08, 87.37],
  ["M9", 295.08, 91.37],
  ["M9", 295.08, 95.37],
  ["M9", 295.08, 99.37],
  ["M9", 285.08, 83.37],
  ["M9", 285.08, 87.37],
  ["M9", 285.08, 91.37],
  ["M9", 285.08, 95.37],
  ["M9", 285.08, 99.37],
  ["M9", 295.08, 133.37],
  ["M9", 295.08, 137.37],
  ["M9", 295.08, 141.37],
  ["M9", 295.08, 145.37],
  ["M9", 295.08, 149.37],
  ["M9", 285.08, 133.37],
  ["M9", 285.08, 137.37],
  ["M9", 285.08, 141.37],
  ["M9", 285.08, 145.37],
  ["M9", 285.08, 149.37],
  ["M9", 295.08, 183.37],
  ["M9", 295.08, 187.37],
  ["M9", 295.08, 191.37],
  ["M9", 295.08, 195.37],
  ["M9", 295.08, 199.37],
  ["M9", 285.08, 183.37],
  ["M9", 285.08, 187.37],
  ["M9", 285.08, 191.37],
  ["M9", 285.08, 195.37],
  ["M9", 285.08, 199.37],
  ["M9", 345.08, 33.37],
  ["M9", 345.08, 37.37],
  ["M9", 345.08, 41.37],
  ["M9", 345.08, 45.37],
  ["M9", 345.08, 49.37],
  ["M9", 335.08, 33.37],
  ["M9", 335.08, 37.37],
  ["M9", 335.08, 41.37],
  ["M9", 335.08, 45.37],
  ["M9", 335.08, 49.37],
  ["M9", 345.08, 83.37],
  ["M9", 345.08, 87.37],
  ["M9", 345.08, 91.37],
  ["M9", 345.08, 95.37],
  ["M9", 345.08, 99.37],
  ["M9", 335.08, 83.37],
  ["M9", 335.08, 87.37],
  ["M9", 335.08, 91.37],
  ["M9", 335.08, 95.37],
  ["M9", 335.08, 99.37],
  ["M9", 345.08, 133.37],
  ["M9", 345.08, 137.37],
  ["M9", 345.08, 141.37],
  ["M9", 345.08, 145.37],
  ["M9", 345.08, 149.37],
  ["M9", 335.08, 133.37],
  ["M9", 335.08, 137.37],
  ["M9", 335.08, 141.37],
  ["M9", 335.08, 145.37],
  ["M9", 335.08, 149.37],
  ["M9", 345.08, 183.37],
  ["M9", 345.08, 187.37],
  ["M9", 345.08, 191.37],
  ["M9", 345.08, 195.37],
  ["M9", 345.08, 199.37],
  ["M9", 335.08, 183.37],
  ["M9", 335.08, 187.37],
  ["M9", 335.08, 191.37],
  ["M9", 335.08, 195.37],
  ["M9", 335.08, 199.37],
  ["M9", 395.08, 33.37],
  ["M9", 395.08, 37.37],
  ["M9", 395.08, 41.37],
  ["M9", 395.08, 45.37],
  ["M9", 395.08, 49.37],
  ["M9", 385.08, 33.37],
  ["M9", 385.08, 37.37],
  ["M9", 385.08, 41.37],
  ["M9", 385.08, 45.37],
  ["M9", 385.08, 49.37],
  ["M9", 395.08, 83.37],
  ["M9", 395.08, 87.37],
  ["M9", 395.08, 91.37],
  ["M9", 395.08, 95.37],
  ["M9", 395.08, 99.37],
  ["M9", 385.08, 83.37],
  ["M9", 385.08, 87.37],
  ["M9", 385.08, 91.37],
  ["M9", 385.08, 95.37],
  ["M9", 385.08, 99.37],
  ["M9", 395.08, 133.37],
  ["M9", 395.08, 137.37],
  ["M9", 395.08, 141.37],
  ["M9", 395.08, 145.37],
  ["M9", 395.08, 149.37],
  ["M9", 385.08, 133.37],
  ["M9", 385.08, 137.37],
  ["M9", 385.08, 141.37],
  ["M9", 385.08, 145.37],
  ["M9", 385.08, 149.37],
  ["M9", 395.08, 183.37],
  ["M9", 395.08, 187.37],
  ["M9", 395.08, 191.37],
  ["M9", 395.08, 195.37],
  ["M9", 395.08, 199.37],
  ["M9", 385.08, 183.37],
  ["M9", 385.08, 187.37],
  ["M9", 385.08, 191.37],
  ["M9", 385.08, 195.37],
  ["M9", 385.08, 199.37],
  ["M9", 445.08, 33.37],
  ["M9", 445.08, 37.37],
  ["M9", 445.08, 41.37],
  ["M9", 445.08, 45.37],
  ["M9", 445.08, 49.37],
  ["M9", 435.08, 33.37],
  ["M9", 435.08, 37.37],
  ["M9", 435.08, 41.37],
  ["M9", 435.08, 45.37],
  ["M9", 435.08, 49.37],
  ["M9", 445.08, 83.37],
  ["M9", 445.08, 87.37],
  ["M9", 445.08, 91.37],
  ["M9", 445.08, 95.37],
  ["M9", 445.08, 99.37],
  ["M9", 435.08, 83.37],
  ["M9", 435.08, 87.37],
  ["M9", 435.08, 91.37],
  ["M9", 435.08, 95.37],
  ["M9", 435.08, 99.37],
  ["M9", 445.08, 133.37],
  ["M9", 445.08, 137.37],
  ["M9", 445.08, 141.37],
  ["M9", 445.08, 145.37],
  ["M9", 445.08, 149.37],
  ["M9", 435.08, 133.37],
  ["M9", 435.08, 137.37],
  ["M9", 435.08, 141.37],
  ["M9", 435.08, 145.37],
  ["M9", 435.08, 149.37],
  ["M9", 445.08, 183.37],
  ["M9", 445.08, 187.37],
  ["M9", 445.08, 191.37],
  ["M9", 445.08, 195.37],
  ["M9", 445.08, 199.37],
  ["M9", 435.08, 183.37],
  ["M9", 435.08, 187.37],
  ["M9", 435.08, 191.37],
  ["M9", 435.08, 195.37],
  ["M9", 435.08, 199.37],
  ["M9", 495.08, 33.37],
  ["M9", 495.08, 37.37],
  ["M9", 495.08, 41.37],
  ["M9", 495.08, 45.37],
  ["M9", 495.08, 49.37],
  ["M9", 485.08, 33.37],
  ["M9", 485.08, 37.37],
  ["M9", 485.08, 41.37],
  ["M9", 485.08, 45.37],
  ["M9", 485.08, 49.37],
  ["M9", 495.08, 83.37],
  ["M9", 495.08, 87.37],
  ["M9", 495.08, 91.37],
  ["M9", 495.08, 95.37],
  ["M9", 495.08, 99.37],
  ["M9", 485.08, 83.37],
  ["M9", 485.08, 87.37],
  ["M9", 485.08, 91.37],
  ["M9", 485.08, 95.37],
  ["M9", 485.08, 99.37],
  ["M9", 495.08, 133.37],
  ["M9", 495.08, 137.37],
  ["M9", 495.08, 141.37],
  ["M9", 495.08, 145.37],
  ["M9", 495.08, 149.37],
  ["M9", 485.08, 133.37],
  ["M9", 485.08, 137.37],
  ["M9", 485.08, 141.37],
  ["M9", 485.08, 145.37],
  ["M9", 485.08, 149.37],
  ["M9", 495.08, 183.37],
  ["M9", 495.08, 187.37],
  ["M9", 495.08, 191.37],
  ["M9", 495.08, 195.37],
  ["M9", 495.08, 199.37],
  ["M9", 485.08, 183.37],
  ["M9", 485.08, 187.37],
  ["M9", 485.08, 191.37],
  ["M9", 485.08, 195.37],
  ["M9", 485.08, 199.37],
  ["M9", 545.08, 33.37],
  ["M9", 545.08, 37.37],
  ["M9", 545.08, 41.37],
  ["M9", 545.08, 45.37],
  ["M9", 545.08, 49.37],
  ["M9", 535.08, 33.37],
  ["M9", 535.08, 37.37],
  ["M9", 535.08, 41.37],
  ["M9", 535.08, 45.37],
  ["M9", 535.08, 49.37],
  ["M9", 545.08, 83.37],
  ["M9", 545.08, 87.37],
  ["M9", 545.08, 91.37],
  ["M9", 545.08, 95.37],
  ["M9", 545.08, 99.37],
  ["M9", 535.08, 83.37],
  ["M9", 535.08, 87.37],
  ["M9", 535.08, 91.37],
  ["M9", 535.08, 95.37],
  ["M9", 535.08, 99.37],
  ["M9", 545.08, 133.37],
  ["M9", 545.08, 137.37],
  ["M9", 545.08, 141.37],
  ["M9", 545.08, 145.37],
  ["M9", 545.08, 149.37],
  ["M9", 535.08, 133.37],
  ["M9", 535.08, 137.37],
  ["M9", 535.08, 141.37],
  ["M9", 535.08, 145.37],
  ["M9", 535.08, 149.37],
  ["M9", 545.08, 183.37],
  ["M9", 545.08, 188.16],
  ["M9", 545.08, 192.95],
  ["M9", 535.08, 183.37],
  ["M9", 535.08, 187.37],
  ["M9", 535.08, 191.37],
  ["M9", 535.08, 195.37],
  ["M9", 535.08, 199.37],
]
