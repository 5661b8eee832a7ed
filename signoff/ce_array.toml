# Channel-estimation array top level
include = "signoff/ce_array.limits.toml"
design = "design.json"

# The routed node's views, which an early run may replace with the placed node's
[vars]
node_views = "build/flow/ce_node/results/views"

[files]
synth = "build/flow/ce_array/results/1_synth.v"
def = "build/flow/ce_array/results/6_final.def"
gds = "build/flow/ce_array/results/6_final.gds"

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
gds = "build/flow/ce_node/results/6_final.gds"
lib = { slow = "$node_views/ce_node_slow.lib", typical = "$node_views/ce_node_typical.lib", fast = "$node_views/ce_node_fast.lib" }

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
reason = "the configuration is copied on the rise of the synchronized enable, and software can't write it while enabled"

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
