include = "signoff/peq_slice.limits.toml"
design = "design.json"

# axi_clk's rising edges fall on every second core_clk edge, and the two are timed together
related_clocks = [["core_clk", "axi_clk"]]

# The layout's folder; -D top_dir=FOLDER judges a trial layout of the same
# netlist
[vars]
lane_views = "build/peq_lane/views"
top_dir = "build/peq_slice"

[files]
synth = "build/peq_slice/synth/peq_slice.v"
def = "$top_dir/final.def"
gds = "$top_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/peq_slice_func.sdc"]

[[mode]]
name = "func_1250"
sdc = ["constraints/peq_slice_func_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peq_slice_shift.sdc"]

# Memories and the lane partition
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "peq_lane"
lef = "$lane_views/peq_lane.lef"
gds = "build/peq_lane/final.gds"
report = "build/signoff_lane_full/report.json"
lib = { slow = "$lane_views/peq_lane_slow.lib", typical = "$lane_views/peq_lane_typical.lib", fast = "$lane_views/peq_lane_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func", "func_1250"]
reason = "both resets are asynchronous to their clocks and each enters through a two-flop reset synchronizer in its own domain"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so synthesis and the RTL have no scan path"

# Supply feed points on the M9 straps, four rows 44 um apart across the
# 177.12 um die, each snapped to the nearest strap of its rail
[power]
sources.VDD = [["M9", 20.98, 22.68], ["M9", 20.98, 66.68], ["M9", 20.98, 110.68], ["M9", 20.98, 154.68],
               ["M9", 69.58, 22.68], ["M9", 69.58, 66.68], ["M9", 69.58, 110.68], ["M9", 69.58, 154.68],
               ["M9", 123.58, 22.68], ["M9", 123.58, 66.68], ["M9", 123.58, 110.68], ["M9", 123.58, 154.68],
               ["M9", 166.78, 22.68], ["M9", 166.78, 66.68], ["M9", 166.78, 110.68], ["M9", 166.78, 154.68]]
sources.VSS = [["M9", 23.68, 22.68], ["M9", 23.68, 66.68], ["M9", 23.68, 110.68], ["M9", 23.68, 154.68],
               ["M9", 72.28, 22.68], ["M9", 72.28, 66.68], ["M9", 72.28, 110.68], ["M9", 72.28, 154.68],
               ["M9", 120.88, 22.68], ["M9", 120.88, 66.68], ["M9", 120.88, 110.68], ["M9", 120.88, 154.68],
               ["M9", 169.48, 22.68], ["M9", 169.48, 66.68], ["M9", 169.48, 110.68], ["M9", 169.48, 154.68]]

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latches join a chain across clock domains; they are transparent only in shift"

# AXI byte-address bits
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is accessed as a full word, so the byte-address bits are ignored, as the interface document states"

# Release 2.1 goals of the 1.25 GHz grade on release 2.0's outline. The
# cell area is release 2.0's worst seed (3,788.5 um2) and 3 %. Power is
# judged in func_1250: release 2.0's 62.92 mW less the SRAMs' fixed 13.0 mW,
# scaled by 1250/1125, with 3 % for the threshold mix and sizing and one
# pipeline stage at each level (4 x 0.37 mW in the partitions, 0.48 mW in
# the combiner); the top's own cells likewise from 16.54 mW.
[[goal]]
figure = "die_area_um2"
max = 30540

[[goal]]
figure = "cell_area_um2"
max = 3900

[[goal]]
figure = "power_mw"
max = 72.5

# The top's own standard cells
[[goal]]
figure = "top_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 19.5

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
