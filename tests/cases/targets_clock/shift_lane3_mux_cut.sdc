# Shift additions that cut lane 3's clock mux, so its capture flops lose scan_clk
set_disable_timing [get_cells {u_lane3/u_lane_clock_mux.u_mux}]
