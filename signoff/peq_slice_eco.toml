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

# What the ECO leaves as released
[frozen]
start = "build/peq_slice/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
# The new flops join leaves of the released core_clk tree as sinks
except = ["u_regfile.clip*", "u_regfile.target_q[9]*", "u_datapath.u_layer_two.level_clip*",
          "u_datapath.u_output.level_clip_s9*", "u_datapath.u_output.level_clip_s10*"]
reason = "the ECO adds cells in free sites and changes the function, so logic, netlist and base layers change; every released cell stays in place, and the tree gains the new flops as sinks and nothing else"

# The ECO's plan: 1,010 cells of the edit (21 flops, 935 gates of their
# cones, 50 gates that answer CLIP and 4 scan link buffers) and up to 400
# repair buffers, so at most twice 1,410 added; nothing released moves or goes
[[goal]]
figure = "cells_added"
max = 2820

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
