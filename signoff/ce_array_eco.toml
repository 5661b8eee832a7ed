# Channel-estimation array top level after the late change
include = "signoff/ce_array.limits.toml"
design = "build/eco/design.json"

# The ECO node's views
[vars]
node_views = "build/eco/flow/ce_node/results/views"

# The frozen array's netlist, and a copy of its layout with the GDS merged again around the ECO node's
[files]
synth = "build/flow/ce_array/results/1_synth.v"
def = "build/eco/flow/ce_array/reassembled/6_final.def"
gds = "build/eco/flow/ce_array/reassembled/6_final.gds"

# Layout against the frozen array's routed database, which the ECO leaves as it is
# The start is the routed database before fill, because the reassembled DEF is
# the frozen final DEF byte for byte, and the check refuses a start that is the
# final layout itself. Fill cells are not counted as changes.
[frozen]
start = "build/flow/ce_array/results/5_5_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "netlist"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ce_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ce_array.shift.sdc"]

# Port budgets in shift, as in the functional mode
[[timing.port]]
name = "pilot_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "basis_*"
modes = ["shift"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]

[[timing.port]]
name = ["ahb_*", "hresetn"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15

# Memories and the hardened node
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "ce_node"
lef = "$node_views/ce_node.lef"
gds = "build/eco/flow/ce_node/results/6_final.gds"
lib = { slow = "$node_views/ce_node_slow.lib", typical = "$node_views/ce_node_typical.lib", fast = "$node_views/ce_node_fast.lib" }
report = "build/signoff/ce_node_eco/report.json"

# Port checks of the slot interval and the init command's acknowledge, on the patched testbench extended
[[extra_bench]]
top = "ce_array_port_tb"
files = ["build/eco/src/model/ce_model.sv", "build/eco/src/tb/ce_stimulus.sv", "build/eco/src/tb/ce_array_if.sv",
  "build/eco/src/tb/ce_bench.sv", "build/eco/src/tb/ce_port_bench.sv", "build/eco/src/tb/ce_array_port_tb.sv"]
plusargs = ["+test=slot_interval", "+test=command_ack"]

# Crossings between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_regs.enable", "u_spine.u_regs.init_request"]
reason = "enable and the init request reach the core through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_ctrl.running", "u_spine.u_ctrl.initializing", "u_spine.u_ctrl.init_pending", "u_spine.u_ctrl.framing_error", "u_spine.u_ctrl.ack", "u_spine.u_ctrl.in_reset"]
reason = "status, the init acknowledge and the core reset state reach the register file through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_regs.beta", "u_spine.u_regs.inv_beta", "u_spine.u_regs.p_init", "u_spine.u_regs.threshold"]
reason = "the configuration is copied on the rise of the synchronized enable. Software can't write it while enable or running is 1, and hresetn resets it only once enable has been 0 at two hclk edges, after the core's view of enable has fallen"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_spine.u_ctrl.u_sync_fabric_reset.stage1"]
reason = "the core sees the fabric reset through a two-flop synchronizer, while the register file takes it synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode holds the synchronizer outputs inactive, so in shift the raw reset only clears the synchronizer flops"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"


[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot"]
reason = "the register file answers each beat of a burst as a single transfer and grants every protection type, as the interface states, so these AHB-Lite inputs are not read"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "NONSEQ (10) and SEQ (11) differ only in bit 0, and the register file answers both alike, as a single transfer; bit 1 alone tells them from IDLE and BUSY, so synthesis leaves bit 0 unread"

# Feed points where the chip grid's vias land on the M7 straps, the same as in
# the frozen top's configuration, generated for both from the power grid's settings
# by scripts/power_sources.py (make ce_array-power_sources)
[power]
sources.VDD = [["M7", 2.816, 21.504], ["M7", 2.816, 64.512], ["M7", 2.816, 107.520], ["M7", 2.816, 150.528], ["M7", 2.816, 193.536], ["M7", 2.816, 236.544], ["M7", 2.816, 279.552], ["M7", 2.816, 322.560], ["M7", 2.816, 365.568], ["M7", 2.816, 408.576], ["M7", 13.568, 21.504], ["M7", 13.568, 64.512], ["M7", 13.568, 107.520], ["M7", 13.568, 150.528], ["M7", 13.568, 193.536], ["M7", 13.568, 236.544], ["M7", 13.568, 279.552], ["M7", 13.568, 322.560], ["M7", 13.568, 365.568], ["M7", 13.568, 408.576], ["M7", 24.320, 21.504], ["M7", 24.320, 64.512], ["M7", 24.320, 107.520], ["M7", 24.320, 150.528], ["M7", 24.320, 193.536], ["M7", 24.320, 236.544], ["M7", 24.320, 279.552], ["M7", 24.320, 322.560], ["M7", 24.320, 365.568], ["M7", 24.320, 408.576], ["M7", 35.072, 21.504], ["M7", 35.072, 64.512], ["M7", 35.072, 107.520], ["M7", 35.072, 150.528], ["M7", 35.072, 193.536], ["M7", 35.072, 236.544], ["M7", 35.072, 279.552], ["M7", 35.072, 322.560], ["M7", 35.072, 365.568], ["M7", 35.072, 408.576], ["M7", 45.824, 21.504], ["M7", 45.824, 64.512], ["M7", 45.824, 107.520], ["M7", 45.824, 150.528], ["M7", 45.824, 193.536], ["M7", 45.824, 236.544], ["M7", 45.824, 279.552], ["M7", 45.824, 322.560], ["M7", 45.824, 365.568], ["M7", 45.824, 408.576], ["M7", 56.576, 21.504], ["M7", 56.576, 64.512], ["M7", 56.576, 107.520], ["M7", 56.576, 150.528], ["M7", 56.576, 193.536], ["M7", 56.576, 236.544], ["M7", 56.576, 279.552], ["M7", 56.576, 322.560], ["M7", 56.576, 365.568], ["M7", 56.576, 408.576], ["M7", 67.328, 21.504], ["M7", 67.328, 64.512], ["M7", 67.328, 107.520], ["M7", 67.328, 150.528], ["M7", 67.328, 193.536], ["M7", 67.328, 236.544], ["M7", 67.328, 279.552], ["M7", 67.328, 322.560], ["M7", 67.328, 365.568], ["M7", 67.328, 408.576], ["M7", 78.080, 21.504], ["M7", 78.080, 64.512], ["M7", 78.080, 107.520], ["M7", 78.080, 150.528], ["M7", 78.080, 193.536], ["M7", 78.080, 236.544], ["M7", 78.080, 279.552], ["M7", 78.080, 322.560], ["M7", 78.080, 365.568], ["M7", 78.080, 408.576], ["M7", 88.832, 21.504], ["M7", 88.832, 64.512], ["M7", 88.832, 107.520], ["M7", 88.832, 150.528], ["M7", 88.832, 193.536], ["M7", 88.832, 236.544], ["M7", 88.832, 279.552], ["M7", 88.832, 322.560], ["M7", 88.832, 365.568], ["M7", 88.832, 408.576], ["M7", 99.584, 21.504], ["M7", 99.584, 64.512], ["M7", 99.584, 107.520], ["M7", 99.584, 150.528], ["M7", 99.584, 193.536], ["M7", 99.584, 236.544], ["M7", 99.584, 279.552], ["M7", 99.584, 322.560], ["M7", 99.584, 365.568], ["M7", 99.584, 408.576], ["M7", 110.336, 21.504], ["M7", 110.336, 64.512], ["M7", 110.336, 107.520], ["M7", 110.336, 150.528], ["M7", 110.336, 193.536], ["M7", 110.336, 236.544], ["M7", 110.336, 279.552], ["M7", 110.336, 322.560], ["M7", 110.336, 365.568], ["M7", 110.336, 408.576], ["M7", 121.088, 21.504], ["M7", 121.088, 64.512], ["M7", 121.088, 107.520], ["M7", 121.088, 150.528], ["M7", 121.088, 193.536], ["M7", 121.088, 236.544], ["M7", 121.088, 279.552], ["M7", 121.088, 322.560], ["M7", 121.088, 365.568], ["M7", 121.088, 408.576], ["M7", 131.840, 21.504], ["M7", 131.840, 64.512], ["M7", 131.840, 107.520], ["M7", 131.840, 150.528], ["M7", 131.840, 193.536], ["M7", 131.840, 236.544], ["M7", 131.840, 279.552], ["M7", 131.840, 322.560], ["M7", 131.840, 365.568], ["M7", 131.840, 408.576], ["M7", 142.592, 21.504], ["M7", 142.592, 64.512], ["M7", 142.592, 107.520], ["M7", 142.592, 150.528], ["M7", 142.592, 193.536], ["M7", 142.592, 236.544], ["M7", 142.592, 279.552], ["M7", 142.592, 322.560], ["M7", 142.592, 365.568], ["M7", 142.592, 408.576], ["M7", 153.344, 21.504], ["M7", 153.344, 64.512], ["M7", 153.344, 107.520], ["M7", 153.344, 150.528], ["M7", 153.344, 193.536], ["M7", 153.344, 236.544], ["M7", 153.344, 279.552], ["M7", 153.344, 322.560], ["M7", 153.344, 365.568], ["M7", 153.344, 408.576], ["M7", 164.096, 21.504], ["M7", 164.096, 64.512], ["M7", 164.096, 107.520], ["M7", 164.096, 150.528], ["M7", 164.096, 193.536], ["M7", 164.096, 236.544], ["M7", 164.096, 279.552], ["M7", 164.096, 322.560], ["M7", 164.096, 365.568], ["M7", 164.096, 408.576], ["M7", 174.848, 21.504], ["M7", 174.848, 64.512], ["M7", 174.848, 107.520], ["M7", 174.848, 150.528], ["M7", 174.848, 193.536], ["M7", 174.848, 236.544], ["M7", 174.848, 279.552], ["M7", 174.848, 322.560], ["M7", 174.848, 365.568], ["M7", 174.848, 408.576], ["M7", 185.600, 21.504], ["M7", 185.600, 64.512], ["M7", 185.600, 107.520], ["M7", 185.600, 150.528], ["M7", 185.600, 193.536], ["M7", 185.600, 236.544], ["M7", 185.600, 279.552], ["M7", 185.600, 322.560], ["M7", 185.600, 365.568], ["M7", 185.600, 408.576], ["M7", 196.352, 21.504], ["M7", 196.352, 64.512], ["M7", 196.352, 107.520], ["M7", 196.352, 150.528], ["M7", 196.352, 193.536], ["M7", 196.352, 236.544], ["M7", 196.352, 279.552], ["M7", 196.352, 322.560], ["M7", 196.352, 365.568], ["M7", 196.352, 408.576], ["M7", 207.104, 21.504], ["M7", 207.104, 64.512], ["M7", 207.104, 107.520], ["M7", 207.104, 150.528], ["M7", 207.104, 193.536], ["M7", 207.104, 236.544], ["M7", 207.104, 279.552], ["M7", 207.104, 322.560], ["M7", 207.104, 365.568], ["M7", 207.104, 408.576], ["M7", 217.856, 21.504], ["M7", 217.856, 64.512], ["M7", 217.856, 107.520], ["M7", 217.856, 150.528], ["M7", 217.856, 193.536], ["M7", 217.856, 236.544], ["M7", 217.856, 279.552], ["M7", 217.856, 322.560], ["M7", 217.856, 365.568], ["M7", 217.856, 408.576], ["M7", 228.608, 21.504], ["M7", 228.608, 64.512], ["M7", 228.608, 107.520], ["M7", 228.608, 150.528], ["M7", 228.608, 193.536], ["M7", 228.608, 236.544], ["M7", 228.608, 279.552], ["M7", 228.608, 322.560], ["M7", 228.608, 365.568], ["M7", 228.608, 408.576], ["M7", 239.360, 21.504], ["M7", 239.360, 64.512], ["M7", 239.360, 107.520], ["M7", 239.360, 150.528], ["M7", 239.360, 193.536], ["M7", 239.360, 236.544], ["M7", 239.360, 279.552], ["M7", 239.360, 322.560], ["M7", 239.360, 365.568], ["M7", 239.360, 408.576], ["M7", 250.112, 21.504], ["M7", 250.112, 64.512], ["M7", 250.112, 107.520], ["M7", 250.112, 150.528], ["M7", 250.112, 193.536], ["M7", 250.112, 236.544], ["M7", 250.112, 279.552], ["M7", 250.112, 322.560], ["M7", 250.112, 365.568], ["M7", 250.112, 408.576], ["M7", 260.864, 21.504], ["M7", 260.864, 64.512], ["M7", 260.864, 107.520], ["M7", 260.864, 150.528], ["M7", 260.864, 193.536], ["M7", 260.864, 236.544], ["M7", 260.864, 279.552], ["M7", 260.864, 322.560], ["M7", 260.864, 365.568], ["M7", 260.864, 408.576], ["M7", 271.616, 21.504], ["M7", 271.616, 64.512], ["M7", 271.616, 107.520], ["M7", 271.616, 150.528], ["M7", 271.616, 193.536], ["M7", 271.616, 236.544], ["M7", 271.616, 279.552], ["M7", 271.616, 322.560], ["M7", 271.616, 365.568], ["M7", 271.616, 408.576]]
sources.VSS = [["M7", 2.080, 21.504], ["M7", 2.080, 64.512], ["M7", 2.080, 107.520], ["M7", 2.080, 150.528], ["M7", 2.080, 193.536], ["M7", 2.080, 236.544], ["M7", 2.080, 279.552], ["M7", 2.080, 322.560], ["M7", 2.080, 365.568], ["M7", 2.080, 408.576], ["M7", 12.832, 21.504], ["M7", 12.832, 64.512], ["M7", 12.832, 107.520], ["M7", 12.832, 150.528], ["M7", 12.832, 193.536], ["M7", 12.832, 236.544], ["M7", 12.832, 279.552], ["M7", 12.832, 322.560], ["M7", 12.832, 365.568], ["M7", 12.832, 408.576], ["M7", 23.584, 21.504], ["M7", 23.584, 64.512], ["M7", 23.584, 107.520], ["M7", 23.584, 150.528], ["M7", 23.584, 193.536], ["M7", 23.584, 236.544], ["M7", 23.584, 279.552], ["M7", 23.584, 322.560], ["M7", 23.584, 365.568], ["M7", 23.584, 408.576], ["M7", 34.336, 21.504], ["M7", 34.336, 64.512], ["M7", 34.336, 107.520], ["M7", 34.336, 150.528], ["M7", 34.336, 193.536], ["M7", 34.336, 236.544], ["M7", 34.336, 279.552], ["M7", 34.336, 322.560], ["M7", 34.336, 365.568], ["M7", 34.336, 408.576], ["M7", 45.088, 21.504], ["M7", 45.088, 64.512], ["M7", 45.088, 107.520], ["M7", 45.088, 150.528], ["M7", 45.088, 193.536], ["M7", 45.088, 236.544], ["M7", 45.088, 279.552], ["M7", 45.088, 322.560], ["M7", 45.088, 365.568], ["M7", 45.088, 408.576], ["M7", 55.840, 21.504], ["M7", 55.840, 64.512], ["M7", 55.840, 107.520], ["M7", 55.840, 150.528], ["M7", 55.840, 193.536], ["M7", 55.840, 236.544], ["M7", 55.840, 279.552], ["M7", 55.840, 322.560], ["M7", 55.840, 365.568], ["M7", 55.840, 408.576], ["M7", 66.592, 21.504], ["M7", 66.592, 64.512], ["M7", 66.592, 107.520], ["M7", 66.592, 150.528], ["M7", 66.592, 193.536], ["M7", 66.592, 236.544], ["M7", 66.592, 279.552], ["M7", 66.592, 322.560], ["M7", 66.592, 365.568], ["M7", 66.592, 408.576], ["M7", 77.344, 21.504], ["M7", 77.344, 64.512], ["M7", 77.344, 107.520], ["M7", 77.344, 150.528], ["M7", 77.344, 193.536], ["M7", 77.344, 236.544], ["M7", 77.344, 279.552], ["M7", 77.344, 322.560], ["M7", 77.344, 365.568], ["M7", 77.344, 408.576], ["M7", 88.096, 21.504], ["M7", 88.096, 64.512], ["M7", 88.096, 107.520], ["M7", 88.096, 150.528], ["M7", 88.096, 193.536], ["M7", 88.096, 236.544], ["M7", 88.096, 279.552], ["M7", 88.096, 322.560], ["M7", 88.096, 365.568], ["M7", 88.096, 408.576], ["M7", 98.848, 21.504], ["M7", 98.848, 64.512], ["M7", 98.848, 107.520], ["M7", 98.848, 150.528], ["M7", 98.848, 193.536], ["M7", 98.848, 236.544], ["M7", 98.848, 279.552], ["M7", 98.848, 322.560], ["M7", 98.848, 365.568], ["M7", 98.848, 408.576], ["M7", 109.600, 21.504], ["M7", 109.600, 64.512], ["M7", 109.600, 107.520], ["M7", 109.600, 150.528], ["M7", 109.600, 193.536], ["M7", 109.600, 236.544], ["M7", 109.600, 279.552], ["M7", 109.600, 322.560], ["M7", 109.600, 365.568], ["M7", 109.600, 408.576], ["M7", 120.352, 21.504], ["M7", 120.352, 64.512], ["M7", 120.352, 107.520], ["M7", 120.352, 150.528], ["M7", 120.352, 193.536], ["M7", 120.352, 236.544], ["M7", 120.352, 279.552], ["M7", 120.352, 322.560], ["M7", 120.352, 365.568], ["M7", 120.352, 408.576], ["M7", 131.104, 21.504], ["M7", 131.104, 64.512], ["M7", 131.104, 107.520], ["M7", 131.104, 150.528], ["M7", 131.104, 193.536], ["M7", 131.104, 236.544], ["M7", 131.104, 279.552], ["M7", 131.104, 322.560], ["M7", 131.104, 365.568], ["M7", 131.104, 408.576], ["M7", 141.856, 21.504], ["M7", 141.856, 64.512], ["M7", 141.856, 107.520], ["M7", 141.856, 150.528], ["M7", 141.856, 193.536], ["M7", 141.856, 236.544], ["M7", 141.856, 279.552], ["M7", 141.856, 322.560], ["M7", 141.856, 365.568], ["M7", 141.856, 408.576], ["M7", 152.608, 21.504], ["M7", 152.608, 64.512], ["M7", 152.608, 107.520], ["M7", 152.608, 150.528], ["M7", 152.608, 193.536], ["M7", 152.608, 236.544], ["M7", 152.608, 279.552], ["M7", 152.608, 322.560], ["M7", 152.608, 365.568], ["M7", 152.608, 408.576], ["M7", 163.360, 21.504], ["M7", 163.360, 64.512], ["M7", 163.360, 107.520], ["M7", 163.360, 150.528], ["M7", 163.360, 193.536], ["M7", 163.360, 236.544], ["M7", 163.360, 279.552], ["M7", 163.360, 322.560], ["M7", 163.360, 365.568], ["M7", 163.360, 408.576], ["M7", 174.112, 21.504], ["M7", 174.112, 64.512], ["M7", 174.112, 107.520], ["M7", 174.112, 150.528], ["M7", 174.112, 193.536], ["M7", 174.112, 236.544], ["M7", 174.112, 279.552], ["M7", 174.112, 322.560], ["M7", 174.112, 365.568], ["M7", 174.112, 408.576], ["M7", 184.864, 21.504], ["M7", 184.864, 64.512], ["M7", 184.864, 107.520], ["M7", 184.864, 150.528], ["M7", 184.864, 193.536], ["M7", 184.864, 236.544], ["M7", 184.864, 279.552], ["M7", 184.864, 322.560], ["M7", 184.864, 365.568], ["M7", 184.864, 408.576], ["M7", 195.616, 21.504], ["M7", 195.616, 64.512], ["M7", 195.616, 107.520], ["M7", 195.616, 150.528], ["M7", 195.616, 193.536], ["M7", 195.616, 236.544], ["M7", 195.616, 279.552], ["M7", 195.616, 322.560], ["M7", 195.616, 365.568], ["M7", 195.616, 408.576], ["M7", 206.368, 21.504], ["M7", 206.368, 64.512], ["M7", 206.368, 107.520], ["M7", 206.368, 150.528], ["M7", 206.368, 193.536], ["M7", 206.368, 236.544], ["M7", 206.368, 279.552], ["M7", 206.368, 322.560], ["M7", 206.368, 365.568], ["M7", 206.368, 408.576], ["M7", 217.120, 21.504], ["M7", 217.120, 64.512], ["M7", 217.120, 107.520], ["M7", 217.120, 150.528], ["M7", 217.120, 193.536], ["M7", 217.120, 236.544], ["M7", 217.120, 279.552], ["M7", 217.120, 322.560], ["M7", 217.120, 365.568], ["M7", 217.120, 408.576], ["M7", 227.872, 21.504], ["M7", 227.872, 64.512], ["M7", 227.872, 107.520], ["M7", 227.872, 150.528], ["M7", 227.872, 193.536], ["M7", 227.872, 236.544], ["M7", 227.872, 279.552], ["M7", 227.872, 322.560], ["M7", 227.872, 365.568], ["M7", 227.872, 408.576], ["M7", 238.624, 21.504], ["M7", 238.624, 64.512], ["M7", 238.624, 107.520], ["M7", 238.624, 150.528], ["M7", 238.624, 193.536], ["M7", 238.624, 236.544], ["M7", 238.624, 279.552], ["M7", 238.624, 322.560], ["M7", 238.624, 365.568], ["M7", 238.624, 408.576], ["M7", 249.376, 21.504], ["M7", 249.376, 64.512], ["M7", 249.376, 107.520], ["M7", 249.376, 150.528], ["M7", 249.376, 193.536], ["M7", 249.376, 236.544], ["M7", 249.376, 279.552], ["M7", 249.376, 322.560], ["M7", 249.376, 365.568], ["M7", 249.376, 408.576], ["M7", 260.128, 21.504], ["M7", 260.128, 64.512], ["M7", 260.128, 107.520], ["M7", 260.128, 150.528], ["M7", 260.128, 193.536], ["M7", 260.128, 236.544], ["M7", 260.128, 279.552], ["M7", 260.128, 322.560], ["M7", 260.128, 365.568], ["M7", 260.128, 408.576], ["M7", 270.880, 21.504], ["M7", 270.880, 64.512], ["M7", 270.880, 107.520], ["M7", 270.880, 150.528], ["M7", 270.880, 193.536], ["M7", 270.880, 236.544], ["M7", 270.880, 279.552], ["M7", 270.880, 322.560], ["M7", 270.880, 365.568], ["M7", 270.880, 408.576]]

# ECO goals: the array's own layout is not touched
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Goals of release 1.3: no more power on the workload and no more cell area of the top's own logic than release 1.2
# (219.07 mW and 6,378.196 um2), setup slack at SS of at least +15 ps, and hold slack of at least 0 in both modes
[[goal]]
figure = "power_mw"
max = 219.07

[[goal]]
figure = "cell_area_um2"
max = 6378.2

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.0
