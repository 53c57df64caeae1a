# Springhare-PEQ lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000                      # twice the partition's corrected estimate of 11,000 (first estimate 23,000)

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889                 # 1.125 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["fwd_clk"]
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
name = ["fwd_clk"]
modes = ["func_1250"]
period_ns = 1.6                    # 625 MHz, data on both edges
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                   # arrives on the core_clk pin in shift
uncertainty_ns = [0.010, 0.250]

[limits]
ir_drop_pct = 0.5                  # the partition's share of the 3 % per rail

[routing]
top_layer = "M5"

[power]
mode = "func_1250"                 # the grade with the most power

# Outline: 58 % utilization after routing (80.568 x 40.500 um)
[[goal]]
figure = "die_area_um2"
max = 3264
