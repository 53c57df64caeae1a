# Springhare-PEQ top, scan shift

# Scan clock
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 250 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Switch every clock mux to scan_clk
set_case_analysis 1 [get_ports test_mode]
# Shift the chains, with every clock gate open
set_case_analysis 1 [get_ports scan_en]
# The partitions take scan_clk on their core_clk pins and ignore the
# forwarded clocks in shift. Hold those at 0, so that the partitions'
# functional views don't time the lanes against them.
set_case_analysis 0 [get_ports {fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3}]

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
set scan_outside [at_mean_arrival scan_clk]

# Scan chains
set scan_budget [expr {0.40 * $scan_period}]
set_input_delay {*}$scan_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional ports
set port_budget [expr {0.50 * $scan_period}]
set held_inputs [get_ports {lane*_data* lane*_frame fec_trigger s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set held_outputs [get_ports {out_valid out_data* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$scan_outside -max $port_budget $held_inputs
set_input_delay {*}$scan_outside -min 0 $held_inputs
set_output_delay {*}$scan_outside -max $port_budget $held_outputs
set_output_delay {*}$scan_outside -min 0 $held_outputs

# Asynchronous resets
set reset_bound 888.889
# core_rst_n stays asynchronous in shift and still enters only through its
# reset synchronizer, so keep the functional bound on the wire to the first
# stage.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports core_rst_n]
# The synchronizer takes the reset at any phase, so no hold check applies
set_false_path -hold -from [get_ports core_rst_n]
# axi_rst_n is bounded the same way through its own reset synchronizer
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports axi_rst_n]
# No hold check on axi_rst_n either
set_false_path -hold -from [get_ports axi_rst_n]
