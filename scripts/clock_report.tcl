# Clock insertion, skew and the scan_en tree across the hierarchy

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

# Return the smallest, mean and largest of a list
proc min_mean_max {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set report [open $::env(FLAT_REPORT) w]
set failures {}
if {$mode eq "func"} {
  puts $report "Clock latency across the hierarchy, $corner corner, from the clock pins (ps)\n"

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
} else {
  puts $report "scan_clk latency across the hierarchy and the scan_en tree, $mode mode, $corner corner (ps)\n"

  # Collect scan_clk's sinks: every edge-triggered register and SRAM clock pin
  set scan_clock [get_clocks -quiet scan_clk]
  if {$scan_clock eq ""} {
    error "clock: the $mode constraints define no scan_clk"
  }
  set sinks {}
  foreach mark {^ v} option {-rise_clock -fall_clock} {
    foreach pin [all_registers $option $scan_clock -edge_triggered -clock_pins] {
      dict set sinks [get_full_name $pin] [list $pin $mark]
    }
  }
  set memories [get_cells * -filter "is_memory == 1"]
  foreach pin [get_pins -of_objects $memories -filter "is_register_clock == 1"] {
    dict set sinks [get_full_name $pin] [list $pin ^]
  }
  set unreached 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $sinks [get_full_name $pin]]} {
      incr unreached
    }
  }
  puts "clock: scan_clk reaches [dict size $sinks] register and SRAM clock pins ([llength $memories] SRAMs),\
    $unreached register clock pins without it"
  if {$unreached > 0} {
    lappend failures "$unreached register clock pins without scan_clk"
  }
  if {[dict size $sinks] == 0} {
    error "clock: scan_clk reaches no register"
  }

  # Measure scan_clk at every sink, by level
  set levels {}
  set all_late {}
  dict for {name sink} $sinks {
    lassign $sink pin mark
    set latency [pin_latency $pin $scan_clock $mark]
    if {![llength $latency]} {
      error "clock: no arrival of scan_clk at $name"
    }
    dict lappend levels [pin_level $pin] [lindex $latency 1]
    lappend all_late [lindex $latency 1]
  }

  # Find the partition pins that take scan_clk, from its arrival at their
  # first loads inside. The partitions have no scan_clk pin of their own.
  set entries {}
  foreach partition $partitions {
    set prefix "[get_full_name $partition]/*"
    foreach hier_pin [get_pins -of_objects $partition -filter "direction == input"] {
      set lates {}
      set connected [$hier_pin connected_pin_iterator]
      while {[$connected has_next]} {
        set load [$connected next]
        if {[$load is_leaf] && [$load is_load] && [string match $prefix [get_full_name $load]]} {
          set latency [pin_latency $load $scan_clock ^]
          if {[llength $latency]} {
            lappend lates [lindex $latency 1]
          }
        }
      }
      $connected finish
      if {[llength $lates]} {
        dict set entries [get_full_name $partition] [get_name $hier_pin] [tcl::mathfunc::max {*}$lates]
      }
    }
  }

  # Tabulate insertion and skew by level, and the partitions' own trees from
  # their pins
  lassign [min_mean_max $all_late] low mean high
  set skew [expr {$high - $low}]
  puts [format "clock: scan_clk %s %s insertion min/mean/max %.1f/%.1f/%.1f ps, skew %.1f ps at %d pins" \
    $mode $corner $low $mean $high $skew [llength $all_late]]
  puts $report [format "%-12s %6s %8s %8s %8s %8s   %s" level sinks min mean max skew "entry pin, late arrival, tree from it"]
  dict for {level lates} $levels {
    lassign [min_mean_max $lates] level_low level_mean level_high
    set level_skew [expr {$level_high - $level_low}]
    set entry ""
    if {$level eq "top"} {
      puts [format "clock: scan_clk %s %s at the top's registers, min/mean/max %.1f/%.1f/%.1f ps, skew %.1f ps at %d pins" \
        $mode $corner $level_low $level_mean $level_high $level_skew [llength $lates]]
    } else {
      if {![dict exists $entries $level]} {
        error "clock: scan_clk reaches registers in $level through no partition pin"
      }
      set pins {}
      dict for {pin arrival} [dict get $entries $level] {
        lappend pins [format "%s %.1f" $pin $arrival]
      }
      set pin_arrival [tcl::mathfunc::max {*}[dict values [dict get $entries $level]]]
      set entry [format "%s, %.1f to %.1f" [join $pins {, }] [expr {$level_low - $pin_arrival}] \
        [expr {$level_high - $pin_arrival}]]
      puts [format "clock: scan_clk %s %s at %s, enters at %s, registers min/mean/max %.1f/%.1f/%.1f ps,\
        skew %.1f ps at %d pins, tree inside %.1f ps" $mode $corner $level [join $pins {, }] $level_low $level_mean \
        $level_high $level_skew [llength $lates] [expr {$level_high - $pin_arrival}]]
    }
    puts $report [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f   %s" $level [llength $lates] $level_low $level_mean \
      $level_high $level_skew $entry]
  }
  puts $report [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f\n" all [llength $all_late] $low $mean $high $skew]

  # Time scan_en from its port, released from its constant, with no delay
  # outside. Its tree is measured at the flops' SE pins; the clock gates'
  # SE pins are listed apart.
  set enable_port [get_ports -quiet scan_en]
  if {$enable_port eq ""} {
    error "clock: no scan_en port"
  }
  unset_case_analysis $enable_port
  set_input_delay 0 -clock $scan_clock $enable_port
  worst_slack -max
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [get_full_name $cell] 1
  }
  set enable_pins {flops {} others {}}
  foreach pin [get_pins -hierarchical -quiet -filter "lib_pin_name == SE"] {
    set group [expr {[dict exists $flops [get_full_name [$pin instance]]] ? "flops" : "others"}]
    dict lappend enable_pins $group $pin
  }
  if {![llength [dict get $enable_pins flops]]} {
    error "clock: no flop has an SE pin"
  }

  # Read the worst slew and the late arrival at each SE pin
  puts $report [format "%-12s %-6s %6s %10s %8s %8s %8s" level pins count "worst slew" min max spread]
  foreach group {flops others} {
    set by_level {}
    set missing 0
    foreach pin [dict get $enable_pins $group] {
      set vertex [lindex [$pin vertices] 0]
      set late {}
      foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
        if {$path ne "" && $path ne "NULL"} {
          lappend late [sta::time_sta_ui [$path arrival]]
        }
      }
      if {![llength $late]} {
        incr missing
        continue
      }
      set slew [get_property $pin slew_max]
      foreach level [list [pin_level $pin] all] {
        dict lappend by_level $level [list [tcl::mathfunc::max {*}$late] $slew [get_full_name $pin]]
      }
    }
    if {$missing > 0} {
      lappend failures "$missing $group SE pins without scan_en"
    }
    if {![dict exists $by_level all]} {
      continue
    }
    foreach level [concat [lsearch -all -inline -not [dict keys $by_level] all] all] {
      set rows [dict get $by_level $level]
      lassign [min_mean_max [lmap row $rows {lindex $row 0}]] arrival_low arrival_mean arrival_high
      lassign [lindex [lsort -real -decreasing -index 1 $rows] 0] -> worst_slew worst_pin
      puts $report [format "%-12s %-6s %6d %10.1f %8.1f %8.1f %8.1f" $level $group [llength $rows] $worst_slew \
        $arrival_low $arrival_high [expr {$arrival_high - $arrival_low}]]
      if {$level eq "all"} {
        set label [expr {$group eq "flops" ? "" : " ($group)"}]
        puts [format "scan_en%s: %s %s worst slew %.1f ps at %s, arrival min/max %.1f/%.1f ps, spread %.1f ps\
          at %d SE pins" $label $mode $corner $worst_slew $worst_pin $arrival_low $arrival_high \
          [expr {$arrival_high - $arrival_low}] [llength $rows]]
      }
    }
  }
  close $report
}

# Judge
if {[llength $failures]} {
  puts "clock report $corner: FAIL ([join $failures {, }])"
  exit 1
}
puts "clock report $corner: PASS"
