# Lane partition routing

source $::env(FLOW_DIR)/common/backend_setup.tcl

# Read the functional mode first, so that setup repair sees it alone
read_db $::env(LEVEL_DIR)/cts.odb
set func_mode [lindex [mode_names] 0]
set other_modes [lrange [mode_names] 1 end]
define_mode_scenes $func_mode
set ::clock_tree_built 1
read_mode_constraints $func_mode
set_propagated_clock [all_clocks]
set_wire_values
set_clock_wire_values
set_dont_use $::env(DONT_USE_CELLS)

# Route globally. This stops with an error where overflow is left.
global_route -congestion_report_file $::env(LEVEL_DIR)/congestion.rpt -verbose
puts "route: global routing ended without overflow"
estimate_parasitics -global_routing
report_scene_slack "global route"

# Repair limits and setup on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Repair hold in every mode
define_mode_scenes $other_modes
read_mode_constraints $other_modes
foreach mode $other_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode $func_mode
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
report_scene_slack "repaired global route"

# Go on to detailed routing only with the functional mode nearly met
set setup_floor [expr {-$::env(ROUTE_SETUP_LIMIT)}]
foreach corner {slow fast} {
  set slack [worst_slack -max -scene ${func_mode}_$corner]
  if {$slack < $setup_floor} {
    error "route: setup misses by [format %.1f $slack] ps at the $corner corner after global routing"
  }
}

# Check the antenna rules on the global routes and repair what they find
set antennas [check_antennas]
puts "route: $antennas antenna violations after global routing"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# Route in detail and count what is left
set drc_report $::env(LEVEL_DIR)/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "route: $violations violations after detailed routing"
check_antennas

write_db $::env(LEVEL_DIR)/routed.odb
if {$violations > 0} {
  error "route: detailed routing left $violations violations, listed in $drc_report"
}
