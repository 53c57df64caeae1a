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
name = "func_1250"
sdc = ["constraints/peq_lane_func_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peq_lane_shift.sdc"]

# Port budgets, derived from the top's in the functional constraints of
# each grade: the lanes' window of 300 ps either side of each edge narrows by
# the top's 30 ps of mismatch, and the late edge is the half fwd_clk period
# less the window (888.889 - 270 ps in func, 800 - 270 ps in func_1250)
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.270, 0.6189]
both_edges = true
against = "pin"

[[timing.port]]
name = ["lane_*"]
modes = ["func_1250"]
input_ns = [0.270, 0.530]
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
modes = ["func", "func_1250"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["*"]
modes = ["func", "func_1250", "shift"]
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

# Release 2.1 goals of the 1.25 GHz grade. The outline is release 2.0's
# (the limits' die area). Power is judged in func_1250: release 2.0's
# partition scaled by 1250/1125 with 3 % for the threshold mix and sizing
# (8.48 mW), and one pipeline stage (0.37 mW).
[[goal]]
figure = "power_mw"
max = 8.9

# Setup at SS in both grades, hold at FF in every mode
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_func_1250_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_1250_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0
