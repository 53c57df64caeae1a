# Lane partition fill and final outputs

source $::env(FLOW_DIR)/common/backend_setup.tcl

read_db $::env(LEVEL_DIR)/routed.odb
define_mode_scenes [mode_names]
set ::clock_tree_built 1
read_mode_constraints [mode_names]
foreach mode [mode_names] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex [mode_names] 0]

# Report the cells' share of the core before fill
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
puts [format "finish: %d cells, utilization %.1f %% of the core" [llength [$block getInsts]] \
  [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]]

# Fill every gap in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# Write the layout before extraction, which drops the router's patches
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(LEVEL_DIR)/final.v

# Time the extracted layout in every scene, with the port budgets taken
# again from the extracted tree
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_DIR)/final.spef
read_spef $::env(LEVEL_DIR)/final.spef
read_mode_constraints [mode_names]
set report [open $::env(LEVEL_DIR)/final_timing.txt w]
puts $report "Routed timing of $::env(TOP), extracted"
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  puts "timing: $line"
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::env(LEVEL_DIR)/final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $::env(LEVEL_DIR)/final_hold_paths.txt

# Report the trees on the extracted wires
set func_mode [lindex [mode_names] 0]
foreach corner {slow fast} {
  report_latency_range "fwd_clk to the capture flops" fwd_clk ${func_mode}_$corner *u_capture.*
  report_latency_range "core_clk" core_clk ${func_mode}_$corner *
}
