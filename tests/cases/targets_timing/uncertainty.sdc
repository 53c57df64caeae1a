# Functional constraints with 400 ps more setup uncertainty on core_clk
source constraints/peq_slice_func.sdc
set_clock_uncertainty -setup 425 [get_clocks core_clk]
