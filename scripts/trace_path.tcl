# Setup paths across the hierarchy, stage by stage, for comparing two
# layouts: the worst core_clk path, and the worst path between each pair of
# TRACE_PAIRS ({from_pin to_pin} ..., '-' for any), launch and capture
# clocks expanded

source [file join [file dirname [info script]] flat_design.tcl]
set report [open $::env(FLAT_REPORT) w]

# Escape the brackets of an instance name, which get_pins reads as a pattern
proc pin_pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Write the worst setup path between the points given ('-' for any); a point
# is a pin, or a clock for every register of that clock
proc write_path {report title from to} {
  set selection {}
  foreach {option point} [list -from $from -to $to] {
    if {$point eq "-"} {
      continue
    }
    if {[string match "clock:*" $point]} {
      set object [get_clocks -quiet [string range $point 6 end]]
    } else {
      set object [get_pins -quiet [pin_pattern $point]]
    }
    if {[llength $object] != 1} {
      error "trace: $point names [llength $object] objects in this layout, not one"
    }
    lappend selection $option $object
  }
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    error "trace: [llength $paths] paths for $title, not one"
  }
  set path [lindex $paths 0]
  puts [format "trace: %s, slack %.1f ps from %s to %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  flush stdout
  puts $report "== $title"
  puts $report [capture {
    report_checks {*}$selection -path_delay max -format full_clock_expanded -fields {input_pin cap slew fanout} -digits 1
  }]
  flush $report
}

write_path $report "worst core_clk setup path" clock:core_clk clock:core_clk
foreach pair $::env(TRACE_PAIRS) {
  lassign $pair from to
  write_path $report "setup path from $from to $to" $from $to
}
close $report
puts "trace: paths in $::env(FLAT_REPORT)"
