# Channel-estimation node
include = "signoff/ce_node.limits.toml"
design = "designs/ce_node.json"

[files]
synth = "build/flow/ce_node/results/1_synth.v"
def = "build/flow/ce_node/results/6_final.def"
gds = "build/flow/ce_node/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ce_node.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ce_node.shift.sdc"]

# Port budgets, derived from the floorplan in "Node port budgets"
[[timing.port]]
name = ["rst_n", "node_index", "pilot_valid", "pilot_sof", "pilot_data", "bcast_*", "slot_*", "basis_ready"]
input_ns = [0.030, 0.480]

[[timing.port]]
name = ["pilot_ready", "basis_valid", "basis_index", "basis_data"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["chain_in_valid", "chain_in_data"]
input_ns = [0.030, 0.415]

[[timing.port]]
name = ["chain_out_valid", "chain_out_data"]
output_ns = [0.0, 0.660]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The spine's memory, which the array's testbench around the node needs
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# Netlist
[[allow]]
what = "unread_input"
names = ["bcast_subband"]
reason = "the node fills its two broadcast sets in order of arrival and does not read the subband tag, which the port list keeps"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Goals of release 1.3: no more power on the workload and no more cell area than release 1.2 (48.122919 mW and
# 4,854.1923 um2 in its release run's report), setup slack at SS of at least +30 ps, and hold slack of at least 0
# in both modes
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 48.12292

[[goal]]
figure = "cell_area_um2"
max = 4854.1923
