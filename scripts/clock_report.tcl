# Clock insertion and skew across the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]
set core_limit_insertion $::env(CORE_INSERTION_LIMIT)
set core_limit_skew $::env(CORE_SKEW_LIMIT)
set fwd_limit_insertion $::env(FWD_INSERTION_LIMIT)

# Return the early and late latency of a clock at a clock pin, counted from
# the clock edge (^ or v) that reaches the pin's register, or nothing where
# the clock reaches the pin only in another mode
proc pin_latency {pin clock mark} {
  set vertex [lindex [$pin vertices] 0]
  set origin [sta::time_sta_ui [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]]
  set found {min {} max {}}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name edge]
            && $name eq [get_name $clock] && $edge eq $mark} {
          dict lappend found $side [expr {[sta::time_sta_ui [$path arrival]] - $origin}]
        }
      }
      $paths finish
    }
  }
  if {![llength [dict get $found min]] || ![llength [dict get $found max]]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[dict get $found min]] [tcl::mathfunc::max {*}[dict get $found max]]]
}

# Return the level of a pin: a partition instance or the top
proc pin_level {pin} {
  set name [get_full_name $pin]
  foreach partition $::partitions {
    if {[string match "[get_full_name $partition]/*" $name]} {
      return [get_full_name $partition]
    }
  }
  return top
}

set report [open $::env(FLAT_REPORT) w]
puts $report "Clock latency across the hierarchy, $corner corner, from the clock pins (ps)\n"
set failures {}

# Collect core_clk's sinks: every edge-triggered register and SRAM clock pin
set core_clock [get_clocks core_clk]
set sinks {}
foreach mark {^ v} option {-rise_clock -fall_clock} {
  foreach pin [all_registers $option $core_clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] [list $pin $mark]
  }
}
set memories [get_cells * -filter "is_memory == 1"]
foreach pin [get_pins -of_objects $memories -filter "is_register_clock == 1"] {
  dict set sinks [get_full_name $pin] [list $pin ^]
}
puts "clock: core_clk reaches [dict size $sinks] register and SRAM clock pins, [llength $memories] of them SRAMs"

# Measure core_clk at every sink, by level
set levels {}
set all_late {}
set all_early {}
set other_mode 0
dict for {name sink} $sinks {
  lassign $sink pin mark
  set latency [pin_latency $pin $core_clock $mark]
  if {![llength $latency]} {
    incr other_mode
    continue
  }
  lassign $latency early late
  dict lappend levels [pin_level $pin] $late
  lappend all_late $late
  lappend all_early $early
}
if {![llength $all_late]} {
  error "clock: core_clk reaches no register"
}
puts "clock: $corner, core_clk measured at [llength $all_late] pins, $other_mode reached only in another mode"
puts $report [format "%-12s %8s %10s %10s %10s" level sinks "late min" "late max" spread]
dict for {level lates} $levels {
  set low [tcl::mathfunc::min {*}$lates]
  set high [tcl::mathfunc::max {*}$lates]
  puts $report [format "%-12s %8d %10.1f %10.1f %10.1f" $level [llength $lates] $low $high [expr {$high - $low}]]
}
set insertion [tcl::mathfunc::max {*}$all_late]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_late]}]
set early_spread [expr {[tcl::mathfunc::max {*}$all_early] - [tcl::mathfunc::min {*}$all_early]}]
puts [format "clock: %s, core_clk insertion %.1f ps (limit %s), skew %.1f ps (limit %s), early spread %.1f ps" \
  $corner $insertion $core_limit_insertion $skew $core_limit_skew $early_spread]
puts $report [format "\ncore_clk insertion %.1f ps, skew %.1f ps (late latencies), early spread %.1f ps\n" \
  $insertion $skew $early_spread]
if {$insertion > $core_limit_insertion} {
  lappend failures [format "core_clk insertion %.1f ps" $insertion]
}
if {$skew > $core_limit_skew} {
  lappend failures [format "core_clk skew %.1f ps" $skew]
}

# Measure each forwarded clock at its lane's capture flops
puts $report [format "%-10s %8s %10s %10s" clock flops "late min" "late max"]
set fwd_clocks [get_clocks -quiet fwd_clk*]
if {[llength $fwd_clocks] == 0} {
  error "clock: the $mode constraints define no forwarded clock"
}
foreach fwd_clock $fwd_clocks {
  set lates {}
  dict for {port captures} [lane_captures $fwd_clock] {
    foreach capture $captures {
      lassign $capture data_pin clock_pin mark
      set latency [pin_latency $clock_pin $fwd_clock $mark]
      if {![llength $latency]} {
        error "clock: no arrival of [get_name $fwd_clock] at [get_full_name $clock_pin]"
      }
      lappend lates [lindex $latency 1]
    }
  }
  set high [tcl::mathfunc::max {*}$lates]
  puts $report [format "%-10s %8d %10.1f %10.1f" [get_name $fwd_clock] [llength $lates] \
    [tcl::mathfunc::min {*}$lates] $high]
  puts [format "clock: %s, %s insertion %.1f ps to %d capture flops (limit %s)" $corner [get_name $fwd_clock] \
    $high [llength $lates] $fwd_limit_insertion]
  if {$high > $fwd_limit_insertion} {
    lappend failures [format "%s insertion %.1f ps" [get_name $fwd_clock] $high]
  }
}
close $report

# Judge
if {[llength $failures]} {
  puts "clock report $corner: FAIL ([join $failures {, }])"
  exit 1
}
puts "clock report $corner: PASS"
