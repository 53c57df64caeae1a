include = "signoff/peq_slice.limits.toml"
name = "peq_slice_eco"
design = "designs/peq_slice_eco.json"

# axi_clk's rising edges fall on every second core_clk edge, and the two are timed together
related_clocks = [["core_clk", "axi_clk"]]

[vars]
lane_views = "build/peq_lane/views"

[files]
synth = "build/peq_slice_eco/synth/peq_slice.v"
def = "build/peq_slice_eco/final.def"
gds = "build/peq_slice_eco/final.gds"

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

# What an ECO on the top's base leaves as it was. A change in the metal
# layers alone rewires spare cells and adds, moves and removes none, so every
# cell, place and base layer stays; logic and netlist are left out because
# the change is functional. The change names its spare cells under except.
[frozen]
start = "build/peq_slice/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "a metal-only change on the base: the spare cells take the new logic, and no cell is added, moved or removed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
