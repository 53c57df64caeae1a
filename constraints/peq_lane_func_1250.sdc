# Lane partition, functional mode of the 1.25 GHz grade (func_1250)
#
# The same constraints as the functional mode of the 1.125 GHz grade, with
# core_clk at 800 ps and fwd_clk at half of it. Every figure taken from a
# period is derived here from this mode's periods.
#
# The partition's port budgets are derived from the top's and are given as
# shares of the clock period, counted from the mean clock arrival at the
# partition's registers, as the top counts its own.
#
# Every east-edge port joins a partition register to a top register within one
# core_clk cycle. The inputs (rst_n, al_*, kw_*) leave top registers in the
# logic column and reach the farthest partition over about 100 um of buffered
# top wiring. The top keeps 40 % of the period for its clock-to-output and that
# wire, and the partition has 60 % for its own buffering and logic. The outputs
# (ps_data, smp_pair and the al_ status bits) leave partition registers, and
# ps_data is captured by the top's flight registers. The top keeps 55 % for its
# wire to them and their setup, so the partition's clock-to-output must fit in
# the remaining 45 % less uncertainty.
#
# The lanes are timed against the fwd_clk pin, as at the top. The top's lane
# port buffers and its fwd_clk wiring may add up to 30 ps of data-to-clock
# mismatch, half of the lane's 60 ps, so the top's 300 ps valid window either
# side of each edge narrows to 270 ps at the partition's pins.
#
# The scan pins connect to top ports on the south edge. In functional mode
# those ports have half the period, and the top's wiring to the partition
# takes up to 20 % more, so the scan pins get 70 % here.
#
# Minimum delays are 0 at every core_clk port, because the top's own
# registers and wires only add to them.

# Core clock
set core_period 800
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Forwarded lane clock
set fwd_period 1600
create_clock -name fwd_clk -period $fwd_period [get_ports fwd_clk]
set_clock_uncertainty -setup 25 [get_clocks fwd_clk]
set_clock_uncertainty -hold 10 [get_clocks fwd_clk]

# Hold the fwd_clk mux on the forwarded clock
set_case_analysis 0 [get_ports test_mode]
# Keep every clock gate and scan flop in functional use
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Lane, against the pins on both edges
set lane_window [expr {300 - 30}]
set lane_min $lane_window
# Round the late edge of the window up to 0.1 ps, so the budget is never
# easier than the one written in the sign-off configuration
set lane_max [expr {ceil(10 * ($fwd_period / 2 - $lane_window)) / 10.0}]
set lane_inputs [get_ports {lane_data* lane_frame}]
set_input_delay -clock fwd_clk -min $lane_min $lane_inputs
set_input_delay -clock fwd_clk -max $lane_max $lane_inputs
set_input_delay -clock fwd_clk -clock_fall -min $lane_min -add_delay $lane_inputs
set_input_delay -clock fwd_clk -clock_fall -max $lane_max -add_delay $lane_inputs

# Top registers to the partition
set core_outside [at_mean_arrival core_clk]
set top_inputs [get_ports {rst_n al_lane_rst al_start al_release kw_we kw_addr* kw_data* kw_swap}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $top_inputs
set_input_delay {*}$core_outside -min 0 $top_inputs

# Partition registers to the top
set top_outputs [get_ports {ps_data* smp_pair* al_parked al_running al_marker_err}]
set_output_delay {*}$core_outside -max [expr {0.55 * $core_period}] $top_outputs
set_output_delay {*}$core_outside -min 0 $top_outputs

# Scan pins, idle in this mode
set scan_budget [expr {0.70 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Clock-domain crossings
set crossing_bound $core_period
# fwd_clk is asynchronous to core_clk. The Gray write pointer crosses through
# two-flop synchronizers, and the buffer entries are read only once the
# synchronized pointer shows them, so bound these paths to one core_clk period,
# well inside one write period, instead of timing them against an edge.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fwd_clk] -to [get_clocks core_clk]
# The synchronizers take the arrival at any phase, so no hold check applies
set_false_path -hold -from [get_clocks fwd_clk] -to [get_clocks core_clk]
# The write side's reset request comes from a core_clk register through its
# own reset synchronizer, and is bounded the same way.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks fwd_clk]
# No hold check on the request either
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk]
