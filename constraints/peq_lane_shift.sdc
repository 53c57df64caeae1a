# Lane partition, scan shift
#
# The top's core_clk mux has already selected scan_clk, which arrives on the
# core_clk pin, and the partition's own mux moves the write side onto it. The
# east-edge ports keep their functional shares of the period. The scan pins
# connect to top ports whose shift budget is 40 %, and the top's port buffers
# and wiring take up to 5 % more, so these pins get 45 %. The lane pins get
# 40 %, less than the top's 50 %, because their capture flops sample on the
# falling edge of the shift clock. In shift, scan_en selects every flop's scan
# input, so this path carries no data: the top's shift constraints declare
# the paths from its lane ports false, and the scan shift simulation drives
# random data on the lane pins while it flushes the chains.

# Scan clock on the core_clk pin
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports core_clk]
set_clock_uncertainty -setup 250 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Move the write side onto scan_clk
set_case_analysis 1 [get_ports test_mode]
# Shift the chains, with every clock gate open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan chains
set scan_budget [expr {0.45 * $scan_period}]
set_input_delay {*}$scan_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Lane pins
# The capture flops that take the lane pins sample on the falling edge of the
# shift clock, half a period after launch, so the budget stays under half
set lane_inputs [get_ports {lane_data* lane_frame}]
set_input_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] $lane_inputs
set_input_delay {*}$scan_outside -min 0 $lane_inputs

# Top registers to the partition
set top_inputs [get_ports {rst_n al_lane_rst al_start al_release kw_we kw_addr* kw_data* kw_swap}]
set_input_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] $top_inputs
set_input_delay {*}$scan_outside -min 0 $top_inputs

# Partition registers to the top
set top_outputs [get_ports {ps_data* smp_pair* al_parked al_running al_marker_err}]
set_output_delay {*}$scan_outside -max [expr {0.55 * $scan_period}] $top_outputs
set_output_delay {*}$scan_outside -min 0 $top_outputs
