# Flat timing of one mode at one corner

source [file join [file dirname [info script]] flat_design.tcl]
set label "$mode $corner"
set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing, $label\n"

# Check that every register has a clock
set unclocked [capture {check_setup -verbose -no_clock}]
set unclocked_count [llength [regexp -all -inline -line {^  \S+} $unclocked]]
set unconstrained [capture {check_setup -verbose -unconstrained_endpoints}]
set unconstrained_count [llength [regexp -all -inline -line {^  \S+} $unconstrained]]
puts "flat: $label, $unclocked_count register clock pins without a clock, $unconstrained_count unconstrained endpoints"
puts $report "$unclocked$unconstrained"

# Worst and total slack of the whole design
set figures {}
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  dict set figures $check [list $wns $tns]
  puts [format "flat: %s, %s WNS %.1f ps, TNS %.1f ps" $label $check $wns $tns]
}

# Worst slack inside each partition
set data_pins [all_registers -data_pins]
foreach partition $partitions {
  set prefix "[get_full_name $partition]/*"
  set pins {}
  foreach pin $data_pins {
    if {[string match $prefix [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "flat: no $check path ends in [get_full_name $partition]"
    }
    set worst [lindex $ends 0]
    puts [format "flat: %s, %s worst in %s %.1f ps at %s" $label $check [get_full_name $partition] \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
}

# Write the worst endpoints of each clock and the worst paths in full
foreach side {max min} {
  puts $report [capture {report_checks -path_delay $side -group_path_count 10 -format end -digits 1}]
  puts $report [capture {
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {cap slew fanout} -digits 1
  }]
}
close $report
puts "flat: paths in $::env(FLAT_REPORT)"

# Judge
set failures {}
foreach check {setup hold} {
  lassign [dict get $figures $check] wns tns
  if {$wns < 0} {
    lappend failures [format "%s WNS %.1f ps" $check $wns]
  }
}
if {$unclocked_count > 0} {
  lappend failures "$unclocked_count register clock pins without a clock"
}
if {[llength $failures]} {
  puts "flat timing $label: FAIL ([join $failures {, }])"
  exit 1
}
puts "flat timing $label: PASS"
