# Functional constraints with the first cell between lane0_data[5] and its
# capture flops slowed to 100 ps, about 70 ps over its own delay
source constraints/peq_slice_func.sdc
set path [lindex [find_timing_paths -from [get_ports {lane0_data[5]}] -path_delay max] 0]
set points [get_property $path points]
set input [get_property [lindex $points 1] pin]
set output [get_property [lindex $points 2] pin]
set_assigned_delay -cell -from $input -to $output 100
