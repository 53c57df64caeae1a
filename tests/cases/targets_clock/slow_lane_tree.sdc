# Functional constraints with lane 3's own clock cells twice as slow
source constraints/peq_slice_func.sdc
set_timing_derate -late -clock -cell_delay 2.0 [get_cells u_lane3/*]
