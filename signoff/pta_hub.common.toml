design = "${source_root}designs/pta_hub.json"

[files]
synth = "$flow/pta_hub/synth/synth.v"
def = "$flow/pta_hub/results/asap7/pta_hub/$rev/6_final.def"
gds = "$flow/pta_hub/results/asap7/pta_hub/$rev/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["${source_root}tb/models/fakeram7_64x256.sv"]

# the bench simulates the whole subsystem, so the other partition's memory needs its model
[[macro]]
name = "fakeram_256x64"
model = ["${source_root}tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pta_hub.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pta_hub.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[[timing.port]]
name = ["rst_n", "p*_dn_ready*", "p*_up_valid", "p*_up_data*", "p*_up_last", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.4888]

[[timing.port]]
name = ["p*_up_ready*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.4888]

[[timing.port]]
name = ["p*_dn_valid", "p*_dn_data*", "p*_dn_last"]
modes = ["func"]
output_ns = [0.0, 0.3555]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.2222]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2222]

[[timing.port]]
name = ["rst_n", "p*_dn_ready*", "p*_up_valid", "p*_up_data*", "p*_up_last", "cfg_*"]
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["p*_up_ready*", "sts_*"]
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["p*_dn_valid", "p*_dn_data*", "p*_dn_last"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["fab_*"]
modes = ["shift"]
input_ns = [0.0, 4.025]
output_ns = [0.0, 4.025]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the hub has no clock gate, so test_mode is read by nothing inside it; the port stands so that every partition has the same scan ports"

[[coverage.exclude]]
module = "pta_hub_dn_port"
text = ["default: begin"]
reason = "the flush state has three values in two bits, starts from reset at FLUSH_IDLE and moves only between its three values, so the fourth code is never reached"
