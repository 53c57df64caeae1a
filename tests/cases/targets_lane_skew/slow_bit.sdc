# Functional constraints with every cell between lane0_data[5] and its
# capture flops late-derated to three times its delay
source constraints/peq_slice_func.sdc
set path [lindex [find_timing_paths -from [get_ports {lane0_data[5]}] -path_delay max] 0]
set cells {}
foreach point [lrange [get_property $path points] 1 end-1] {
  lappend cells [get_full_name [get_cells -of_objects [get_property $point pin]]]
}
set_timing_derate -late -data -cell_delay 3.0 [get_cells [lsort -unique $cells]]
