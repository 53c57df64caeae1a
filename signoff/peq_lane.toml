include = "signoff/peq_lane.limits.toml"
design = "designs/peq_lane.json"

[files]
synth = "build/peq_lane/synth/peq_lane.v"
def = "build/peq_lane/final.def"
gds = "build/peq_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/peq_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peq_lane_shift.sdc"]

# Port budgets, derived from the top's in the functional constraints
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.270, 0.6189]
both_edges = true
against = "pin"

[[timing.port]]
name = ["lane_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clock-domain crossings inside the partition
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.write_gray*"]
reason = "the write pointer is Gray coded and steps by one entry per fwd_clk cycle, so one bit changes at a time into its two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.entries*"]
reason = "a buffer entry is read only once the synchronized write pointer has passed it, and the alignment keeps the occupancy low enough that an entry is never rewritten while it is read"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_write_reset_sync.stage2*"]
reason = "the write side's reset state returns to core_clk as the acknowledge of the reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.write_release*"]
reason = "the reset request is held in a core_clk register until acknowledged and enters fwd_clk through the write side's reset synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so synthesis and the RTL have no scan path"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latches join a chain across clock domains; they are transparent only in shift"
