include = "signoff/pta_top.limits.toml"
name = "pta_top-$rev"
design = "designs/pta_top.json"
patience = 3

[vars]
rev = "base"

[files]
synth = "build/flow/pta_top/synth/synth.v"
def = "build/flow/pta_top/results/asap7/pta_top/$rev/6_final.def"
gds = "build/flow/pta_top/results/asap7/pta_top/$rev/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "pta_adapter"
lef = "build/flow/pta_adapter/views/pta_adapter.lef"
gds = "build/flow/pta_adapter/results/asap7/pta_adapter/$rev/6_final.gds"
lib = { slow = "build/flow/pta_adapter/views/pta_adapter_ss.lib", typical = "build/flow/pta_adapter/views/pta_adapter_tt.lib", fast = "build/flow/pta_adapter/views/pta_adapter_ff.lib" }

[[macro]]
name = "pta_hub"
lef = "build/flow/pta_hub/views/pta_hub.lef"
gds = "build/flow/pta_hub/results/asap7/pta_hub/base/6_final.gds"
lib = { slow = "build/flow/pta_hub/views/pta_hub_ss.lib", typical = "build/flow/pta_hub/views/pta_hub_tt.lib", fast = "build/flow/pta_hub/views/pta_hub_ff.lib" }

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
