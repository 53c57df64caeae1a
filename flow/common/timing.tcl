# Placed timing

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(LEVEL_DIR)/placed.odb
read_constraints
set_wire_values
estimate_parasitics -placement

# Fail on gaps in the constraints, an illegal placement or an open supply
check_constraints
check_placement -verbose
check_supplies

# Collect the worst setup paths over all clocks
set path_count $::env(WORST_PATHS)
set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin != $start_pin && [get_property $pin direction] == "output"} {
      incr depth
    }
  }
  lappend rows [list [get_property $path slack] $depth [get_full_name $start_pin] [get_full_name [get_property $path endpoint]]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]]

# Write the summary, then the worst paths
set setup_slack [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_slack [worst_slack -min]
set hold_tns [total_negative_slack -min]
set report [open $::env(LEVEL_DIR)/timing.txt w]
puts $report "Placed timing of $::env(TOP), slow corner, ideal clocks"
puts $report [format "setup: worst slack %.1f ps, TNS %.1f ps" $setup_slack $setup_tns]
puts $report [format "hold: worst slack %.1f ps, TNS %.1f ps" $hold_slack $hold_tns]
puts $report ""
puts $report [format "%9s %6s  %s" "slack ps" "depth" "startpoint -> endpoint"]
foreach row $rows {
  lassign $row slack depth start end
  puts $report [format "%9.1f %6d  %s -> %s" $slack $depth $start $end]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::env(LEVEL_DIR)/timing_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $::env(LEVEL_DIR)/timing_hold_paths.txt
