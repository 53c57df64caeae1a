include = "signoff/peq_slice.limits.toml"
name = "peq_slice_meco"
design = "designs/peq_slice_meco.json"

# axi_clk's rising edges fall on every second core_clk edge, and the two are timed together
related_clocks = [["core_clk", "axi_clk"]]

[vars]
# The ECO's folder; -D eco_dir=FOLDER judges a trial of the same change
eco_dir = "build/peq_slice_meco"
lane_views = "build/peq_lane/views"

[files]
synth = "$eco_dir/synth/peq_slice.v"
def = "$eco_dir/final.def"
gds = "$eco_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/peq_slice_func.sdc"]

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
modes = ["func"]
reason = "both resets are asynchronous to their clocks and each enters through a two-flop reset synchronizer in its own domain"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so synthesis and the RTL have no scan path"

# Supply feed points on the M9 straps, about 50 um apart, each snapped to the nearest strap of its rail
[power]
sources.VDD = [["M9", 20.98, 28.68], ["M9", 20.98, 78.68], ["M9", 20.98, 128.68], ["M9", 20.98, 178.68],
               ["M9", 69.58, 28.68], ["M9", 69.58, 78.68], ["M9", 69.58, 128.68], ["M9", 69.58, 178.68],
               ["M9", 123.58, 28.68], ["M9", 123.58, 78.68], ["M9", 123.58, 128.68], ["M9", 123.58, 178.68],
               ["M9", 166.78, 28.68], ["M9", 166.78, 78.68], ["M9", 166.78, 128.68], ["M9", 166.78, 178.68]]
sources.VSS = [["M9", 23.68, 28.68], ["M9", 23.68, 78.68], ["M9", 23.68, 128.68], ["M9", 23.68, 178.68],
               ["M9", 72.28, 28.68], ["M9", 72.28, 78.68], ["M9", 72.28, 128.68], ["M9", 72.28, 178.68],
               ["M9", 120.88, 28.68], ["M9", 120.88, 78.68], ["M9", 120.88, 128.68], ["M9", 120.88, 178.68],
               ["M9", 169.48, 28.68], ["M9", 169.48, 78.68], ["M9", 169.48, 128.68], ["M9", 169.48, 178.68]]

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

# A change in the metal layers alone on the release 1.2 base: the spare
# cells take the new logic, so no cell is added, removed, moved or resized,
# and only the nets that the change touches are routed again
[frozen]
start = "build/peq_slice/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change on the release 1.2 base: spare cells take the new logic, and every cell keeps its master and place"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# About 25 nets are touched: the released nets that the new logic reads,
# the tie nets that the used spares leave, the chosen bit's old D net and
# the new nets
[[goal]]
figure = "nets_rerouted"
max = 60

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

# Goals carried from the base, whose cells the delivered top keeps
[[goal]]
figure = "cell_area_um2"
max = 3450

[[goal]]
figure = "power_mw"
max = 74.0

[[goal]]
figure = "top_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 15.3
