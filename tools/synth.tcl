# Synthesis with gatesyn

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# Read the slow corner, LVT first and macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep module paths in cell names, so that layout can find arrays by hierarchy
set_keep_hierarchy -all -across

# Leave hardened blocks to their own layout
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)

# Read the constraints, which may source the sign-off helper
foreach sdc $::env(SDC_FILES) {
  read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc
}

# Keep the instantiated clock gates, also those that are always enabled
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}
puts "Clock gates kept: [llength $clock_gates]"

synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
