# Sign-off of the tpc block
include = ["signoff/tpc.limits.toml", "signoff/tpc.power.toml"]
design = "design.json"

# The flat level of 100,000 cells takes longer than the tools' default time.
patience = 4

[vars]
build = "build/tpc"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# The feed points are written by the power-grid stage.
[[rebuilt]]
committed = "signoff/tpc.power.toml"
built = "$build/power_sources.toml"

# Power at TT on the sustained workload, the release 1.1 target (R18: 92.46 mW)
[[goal]]
figure = "power_mw"
max = 88.0

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan ports are idle in the functional mode and are timed like the bit
# stream beside them on the south edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[mode]]
name = "func"
sdc = ["constraints/tpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpc_shift.sdc"]

# Coverage exclusions, each unreachable from the pins
[[coverage.exclude]]
module = "tpc_addr_gen"
text = ["default: times_radix = value;"]
reason = "the size table holds only radices 2, 3, 4 and 5"

[[coverage.exclude]]
module = "tpc_input"
text = ["default: state <= WORD0;"]
reason = "the unused codes of the parse state are never entered from reset"

[[coverage.exclude]]
module = "tpc_precoder"
text = ["default: weights = {ZERO, ZERO, ZERO, ZERO};"]
reason = "a TPMI above 5 for two ports or above 27 for four is dropped at the input"

[[coverage.exclude]]
module = "tpc_output"
text = ["shift_full < 0 ? 6'd0", "shift_full > 8'(MAX_SHIFT)", "if (shift_clamped == 6'd0) begin"]
reason = "X stays between -2 (every point at the smallest 256QAM level) and 6 (constant input) in the model over all 53 sizes, so the shift is 11 to 19"

[[coverage.exclude]]
module = "tpc_store"
text = ["done_queue[0] <= done_count == 2'd2 ? done_queue[1] : xf_done_set;"]
reason = "two finished sets beside a running transform would need four sets, and there are three"

[[coverage.exclude]]
module = "tpc_store"
text = ["report = pending > 4'd2", "parity_backlog <= pending - 4'(report) > 4'd11"]
reason = "no input at the pins can corrupt a stored word, so no read fails its parity"

# Scan flops are swapped in and stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the eight chains are stitched after global placement"

# Clock-domain crossings, all inside tpc_regs and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.settings_ack_reg", "u_regs.settings_req_reg", "u_regs.settings_wanted_reg", "u_regs.status_ack_reg", "u_regs.status_req_reg"]
reason = "four-phase request and acknowledge levels of the settings and status transfers, each through a two-stage tpc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_stage1"]
reason = "asynchronous reset pin into the two-stage tpc_reset_sync of clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.u_stage1"]
reason = "asynchronous reset pin into the two-stage tpc_reset_sync of ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold[*]_reg"]
to = ["u_regs.status_copy[*]_reg"]
reason = "status snapshot held in clk_core while the synchronized status request is high, taken on the ring side under that request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.settings_hold[*]_reg"]
to = ["u_regs.clear_now[*]_reg", "u_regs.gain[*]_reg"]
reason = "settings held on the ring side from the request until the acknowledge, taken in clk_core under the synchronized request"
