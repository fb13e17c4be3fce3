design = "${source_root}designs/pta_adapter.json"
# Every tool's time-out three times the command's default, the command's
# setting for a large design. In the adapters' whole runs of 696e71b the rtl
# check compared at a lower effort than when run alone on the same layout
# (conflict limit 100 against 3,000, from the command lines in its folder),
# left the segmenter's and tracker's register arrays unpaired and failed;
# alone it passed (run 021). Whether a time-out set that effort is not shown
# in the reports; this setting is the trial of it.
patience = 3

[files]
synth = "$flow/pta_adapter/synth/synth.v"
def = "$flow/pta_adapter/results/asap7/pta_adapter/$rev/6_final.def"
gds = "$flow/pta_adapter/results/asap7/pta_adapter/$rev/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["${source_root}tb/models/fakeram_256x64.sv"]

# the bench simulates the whole subsystem, so the other partition's memory needs its model
[[macro]]
name = "fakeram7_64x256"
model = ["${source_root}tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pta_adapter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pta_adapter.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[[timing.port]]
name = ["dn_valid", "dn_data*", "dn_last"]
modes = ["func"]
input_ns = [0.0, 0.6222]

[[timing.port]]
name = ["rst_n", "up_ready*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.4888]

[[timing.port]]
name = ["dn_ready*", "up_valid", "up_data*", "up_last", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.4888]

[[timing.port]]
name = ["tp_tx_ready", "tp_rx_valid", "tp_rx_data*", "tp_rx_sop*"]
modes = ["func"]
input_ns = [0.0, 0.345]

[[timing.port]]
name = ["tp_tx_valid", "tp_tx_data*", "tp_tx_sop*", "tp_rx_ready"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.2222]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2222]

[[timing.port]]
name = ["dn_valid", "dn_data*", "dn_last"]
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = ["rst_n", "up_ready*", "cfg_*"]
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["dn_ready*", "up_valid", "up_data*", "up_last", "sts_*"]
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["tp_*"]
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
reason = "the adapter has no clock gate, so test_mode is read by nothing inside it; the port stands so that every partition has the same scan ports"
