# Lane partition, functional mode, still reading the sign-off helper

set core_period 888.889
create_clock -name core_clk -period $core_period [get_ports core_clk]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set top_inputs [get_ports {rst_n al_lane_rst al_start al_release kw_we kw_addr* kw_data* kw_swap}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $top_inputs
set_input_delay {*}$core_outside -min 0 $top_inputs
