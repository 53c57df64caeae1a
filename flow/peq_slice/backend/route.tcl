# peq_slice routing

source $::env(FLOW_DIR)/peq_slice/backend/common.tcl

# Read the functional mode first, so that setup repair sees it alone
read_db $::env(LEVEL_DIR)/cts.odb
set func_mode [lindex [mode_names] 0]
load_built_modes $func_mode
set_wire_values
set_clock_wire_values
set_upper_layer_values
set_dont_use $::env(DONT_USE_CELLS)
set level_dir $::env(LEVEL_DIR)

# Route globally, keeping any overflow for the report
set overflow [route_globally -congestion_report_file $level_dir/congestion.rpt -allow_congestion -verbose]
puts "route: overflow $overflow after global routing"
if {$overflow > 0} {
  write_db $level_dir/global_route.odb
  error "route: global routing left an overflow of $overflow, shown in $level_dir/congestion.rpt"
}
estimate_parasitics -global_routing
report_scene_slack "global route"

# Repair limits on the global routes, then setup and hold together in
# every mode. Setup repair alone is taken back where it costs hold slack,
# which the fast corner has little of. This is the last setup repair, so
# it keeps the slack that it gains above its margin, which covers the
# drift to the extracted wires.
global_route -start_incremental
repair_design
load_built_modes [mode_names]
estimate_parasitics -global_routing
source $::env(ROUTER_SETTINGS)
router_spend_slack 0
repair_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

# Win back the setup that the hold repair took, give the slack above the
# margin back for area and power, and keep the hold margin
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/congestion_repaired.rpt

# Route the repaired design afresh to count its overflow
set overflow [route_globally -congestion_report_file $level_dir/congestion_repaired.rpt -allow_congestion -verbose]
puts "route: overflow $overflow after repair"
if {$overflow > 0} {
  write_db $level_dir/global_route.odb
  error "route: repair left an overflow of $overflow, shown in $level_dir/congestion_repaired.rpt"
}
estimate_parasitics -global_routing
report_scene_slack "repaired global route"
foreach corner {slow fast} {
  report_core_clock "global route" ${func_mode}_$corner
}

# Go on to detailed routing only with the functional mode nearly met
set setup_floor [expr {-$::env(ROUTE_SETUP_LIMIT)}]
foreach corner {slow fast} {
  set slack [worst_slack -max -scene ${func_mode}_$corner]
  if {$slack < $setup_floor} {
    write_db $level_dir/global_route.odb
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
set drc_report $level_dir/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set violations [count_markers $drc_report]
puts "route: $violations violations after detailed routing"
set antennas [check_antennas]
puts "route: $antennas antenna violations after detailed routing"

write_db $level_dir/routed.odb
if {$violations > 0 || $antennas > 0} {
  error "route: detailed routing left $violations violations and $antennas antenna violations, listed in $drc_report"
}
