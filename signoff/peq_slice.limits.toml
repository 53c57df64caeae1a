# Springhare-PEQ top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own estimate of 16,000

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889                 # 1.125 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.7778                 # 562.5 MHz, 1:2 with core_clk
uncertainty_ns = [0.010, 0.045]

[[timing.clock]]
name = ["fwd_clk*"]
modes = ["func"]
period_ns = 1.7778                 # 562.5 MHz, data on both edges
uncertainty_ns = [0.010, 0.025]

# The 1.25 GHz grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func_1250"]
period_ns = 0.8                    # 1.25 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func_1250"]
period_ns = 1.6                    # 625 MHz, 1:2 with core_clk
uncertainty_ns = [0.010, 0.045]

[[timing.clock]]
name = ["fwd_clk*"]
modes = ["func_1250"]
period_ns = 1.6                    # 625 MHz, data on both edges
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.250]

# Lanes: data valid 300 ps either side of every forwarded-clock edge
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.300, 0.5889]
both_edges = true
against = "pin"

[[timing.port]]
name = ["lane*"]
modes = ["func_1250"]
input_ns = [0.300, 0.500]
both_edges = true
against = "pin"

# East output stream and FEC trigger
[[timing.port]]
name = ["out_*", "fec_*"]
modes = ["func", "func_1250"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# AXI4-Lite on axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "func_1250"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]

# Scan ports in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every other port, drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "func_1250", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.5                  # of the 3 % per rail, the partitions keep 0.5 %

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func_1250"                 # the grade with the most power
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 1.0 }

# Throughput: one block of 128 output samples every 68 core cycles
[[goal]]
figure = "bench_block_cycles"
max = 68

# Outline: the die that 58 % partition utilization and the floorplan give
# (175.50 x 207.36 um)
[[goal]]
figure = "die_area_um2"
max = 36392
