# Springhare-PEQ top, functional mode of the 1.125 GHz grade (func)

# Core and AXI clocks
set core_period 888.889
set axi_period 1777.778
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 45 [get_clocks axi_clk]

# Forwarded lane clocks
set fwd_period 1777.778
set lanes {0 1 2 3}
foreach lane $lanes {
  create_clock -name fwd_clk$lane -period $fwd_period [get_ports fwd_clk$lane]
  set_clock_uncertainty -setup 25 [get_clocks fwd_clk$lane]
}

set_clock_uncertainty -hold 10 [all_clocks]

# Hold the clock muxes on the functional clocks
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

# SRAMs with a typical view only
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# Lanes, against the pins on both edges. Data is valid 300 ps either side of
# every fwd_clk edge at the pins, so the latest arrival after an edge is the
# half period less that window.
set lane_window 300
set lane_min $lane_window
# Round the late edge of the window up to 0.1 ps, so the budget is never
# easier than the one written in the sign-off configuration
set lane_max [expr {ceil(10 * ($fwd_period / 2 - $lane_window)) / 10.0}]
foreach lane $lanes {
  set lane_inputs [get_ports [list lane${lane}_data* lane${lane}_frame]]
  set_input_delay -clock fwd_clk$lane -min $lane_min $lane_inputs
  set_input_delay -clock fwd_clk$lane -max $lane_max $lane_inputs
  set_input_delay -clock fwd_clk$lane -clock_fall -min $lane_min -add_delay $lane_inputs
  set_input_delay -clock fwd_clk$lane -clock_fall -max $lane_max -add_delay $lane_inputs
}

# Output stream and FEC trigger
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports fec_trigger]
set_input_delay {*}$core_outside -min 0 [get_ports fec_trigger]
set stream_outputs [get_ports {out_valid out_data*}]
set_output_delay {*}$core_outside -max 400 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AXI4-Lite
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 710 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 710 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan ports, idle in this mode
set scan_budget [expr {0.50 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Asynchronous resets
set reset_bound $core_period
# core_rst_n is asynchronous to core_clk and enters only through its two-flop
# reset synchronizer, so bound the wire to the first stage to one core_clk
# period instead of timing it against a clock.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports core_rst_n]
# The synchronizer takes the reset at any phase, so no hold check applies
set_false_path -hold -from [get_ports core_rst_n]
# axi_rst_n is asynchronous to axi_clk and enters only through its own reset
# synchronizer, and is bounded the same way.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports axi_rst_n]
# No hold check on axi_rst_n either
set_false_path -hold -from [get_ports axi_rst_n]
