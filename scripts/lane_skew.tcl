# Lane data-to-clock mismatch

source [file join [file dirname [info script]] flat_design.tcl]
set limit $::env(LANE_SPREAD_LIMIT)

# Return the shortest and longest delay from a port to a capture flop's data
# pin, and the capture clock's latency that goes with each in a check
proc data_and_clock {port data_pin} {
  set result {}
  foreach side {min max} {
    set ends [find_timing_paths -from $port -to $data_pin -path_delay $side -group_path_count 8 -endpoint_path_count 8]
    if {![llength $ends]} {
      error "lane: no $side path from [get_full_name $port] to [get_full_name $data_pin]"
    }
    set delays {}
    foreach end $ends {
      set points [get_property $end points]
      lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    }
    set delay [expr {$side eq "max" ? [tcl::mathfunc::max {*}$delays] : [tcl::mathfunc::min {*}$delays]}]
    dict set result $side [list $delay [sta::time_sta_ui [[lindex $ends 0] target_clk_delay]]]
  }
  return $result
}

set report [open $::env(FLAT_REPORT) w]
puts $report "Lane data-to-clock mismatch, $corner corner\n"
puts $report "Each entry is the data arrival at a capture flop's D pin less the clock"
puts $report "arrival at its CLK pin, both counted from the block pins (ps). Late pairs"
puts $report "the latest data transition with the late clock, early the earliest with"
puts $report "the early clock. The spread over the 13 bits is held to $limit ps.\n"
set failures {}

# Tabulate each lane
set fwd_clocks [get_clocks -quiet fwd_clk*]
if {[llength $fwd_clocks] == 0} {
  error "lane: the $mode constraints define no forwarded clock"
}
foreach fwd_clock $fwd_clocks {
  set columns {}
  set rows {}
  dict for {port captures} [lane_captures $fwd_clock] {
    set row [list [regsub {^lane\d+_} $port {}]]
    foreach mark {^ v} {
      set capture [lsearch -inline -index 2 $captures $mark]
      set figures [data_and_clock [get_ports $port] [lindex $capture 0]]
      set min [dict get $figures min]
      set max [dict get $figures max]
      # The longest data path is checked against the earliest clock and the
      # shortest against the latest, so the late figure takes the clock of
      # the hold check and the early one that of the setup check
      set late [expr {[lindex $max 0] - [lindex $min 1]}]
      set early [expr {[lindex $min 0] - [lindex $max 1]}]
      lappend row $late $early
      dict lappend columns "$mark late" $late
      dict lappend columns "$mark early" $early
    }
    lappend rows $row
  }

  puts $report "Lane [string range [get_name $fwd_clock] end end], [get_name $fwd_clock]"
  puts $report [format "%-10s %17s %17s" "" "rise capture" "fall capture"]
  puts $report [format "%-10s %8s %8s %8s %8s" bit late early late early]
  foreach row $rows {
    puts $report [format "%-10s %8.1f %8.1f %8.1f %8.1f" {*}$row]
  }
  set spreads {}
  dict for {column values} $columns {
    lappend spreads [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  set worst [tcl::mathfunc::max {*}$spreads]
  set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
  puts $report [format "%-10s %8.1f %8.1f %8.1f %8.1f   %s\n" spread {*}$spreads $verdict]
  puts [format "lane: %s, %s spread %.1f ps over %d bits (limit %s)" $corner [get_name $fwd_clock] $worst \
    [llength $rows] $limit]
  if {$worst > $limit} {
    lappend failures [format "%s spread %.1f ps" [get_name $fwd_clock] $worst]
  }
}
close $report
puts "lane: table in $::env(FLAT_REPORT)"

# Judge
if {[llength $failures]} {
  puts "lane skew $corner: FAIL ([join $failures {, }])"
  exit 1
}
puts "lane skew $corner: PASS"
