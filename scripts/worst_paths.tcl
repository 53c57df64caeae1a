# Worst setup and hold paths by class

set top $::env(FLAT_TOP)
set flat [expr {$::env(FLAT_PARTITION) ne ""}]
set path_count 5
set search_count $::env(WORST_SEARCH_COUNT)

# Load the top with its partitions, or one level on its own
if {$flat} {
  source [file join [file dirname [info script]] flat_design.tcl]
  set level "$top flat"
} else {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set started [clock seconds]
  suppress_msg 1212
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $top
  set partitions {}
  read_spef $::env(FLAT_SPEF)

  # Check that every driven net with loads has its wires
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "worst: can't read the parasitic annotation report"
  }
  set missing {}
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $name
      }
    }
  }
  if {[llength $missing] > 0 || $partial > 0} {
    error "worst: parasitics are missing for [lrange $missing 0 9], $partial drivers partly annotated"
  }

  # Read the level's own constraints on its built clock tree. A warning fails
  # the session, since it means that a line matched nothing.
  set ::clock_tree_built 1
  foreach sdc $::env(FLAT_SDC) {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
      error "worst: $sdc can't be read ($message)"
    }
    if {[regexp -line {^(Warning|Error).*$} $messages line]} {
      error "worst: $sdc has lines that match nothing or were dropped ($line)"
    }
  }
  if {[llength [all_clocks]]} {
    set_propagated_clock [all_clocks]
  }
  worst_slack -max
  worst_slack -min
  puts "worst: $top loaded and timed in [expr {[clock seconds] - $started}] s"
  set level $top
}
set label "$level $mode $corner"
set memories [get_cells -hierarchical -quiet * -filter "is_memory == 1"]
set memory_names [lmap memory $memories {get_full_name $memory}]

# Return the level of a pin: a partition instance, or the top
proc pin_level {name} {
  foreach partition $::partitions {
    if {[string match "[get_full_name $partition]/*" $name]} {
      return [get_full_name $partition]
    }
  }
  return top
}

# Return the arrival of the launching clock at a register's clock pin: the
# latest one at or before the output's arrival, early or late as the check
proc launch_arrival {clock_pin clock side output_arrival} {
  set vertex [lindex [$clock_pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$arrival <= $output_arrival} {
          lappend found $arrival
        }
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    return {}
  }
  return [tcl::mathfunc::max {*}$found]
}

# Describe one path: its pins, class and what limits it
proc describe {path_end side} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  # A port with only a path delay on it launches without a clock
  set launch_name [expr {$launch in {"" NULL} ? "none" : [get_name $launch]}]
  set capture_name [expr {$capture in {"" NULL} ? "none" : [get_name $capture]}]

  # Read the data points
  set pins {}
  set names {}
  set arrivals {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    lappend pins $pin
    lappend names [get_full_name $pin]
    lappend arrivals [get_property $point arrival]
  }

  # Find the launch stage: clock to output of a register or SRAM, or the
  # input delay of a port
  set notes {}
  set start_memory [expr {![$start is_top_level_port] && [get_full_name [$start instance]] in $::memory_names}]
  set end_memory [expr {![$end is_top_level_port] && [get_full_name [$end instance]] in $::memory_names}]
  set launch_delay {}
  if {[$start is_top_level_port]} {
    lappend notes [format "input arrival %.1f ps at %s" [lindex $arrivals 0] $start_name]
  } else {
    set clock_pins [get_pins -quiet -of_objects [$start instance] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] == 1 && $launch_name ne "none"} {
      set clock_arrival [launch_arrival $clock_pins $launch_name $side [lindex $arrivals 0]]
      if {$clock_arrival ne ""} {
        set launch_delay [expr {[lindex $arrivals 0] - $clock_arrival}]
      }
    }
  }

  # Split the path after the launch into stages, each a cell with the wire
  # that it drives, and total the delay that each level takes
  set stages {}
  set level_delays {}
  set stage_pin $start
  set stage_begin [lindex $arrivals 0]
  set depth 0
  if {$launch_delay ne ""} {
    set stage_begin [expr {$stage_begin - $launch_delay}]
  }
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    set where [pin_level [lindex $names $index]]
    set step [expr {[lindex $arrivals $index] - [lindex $arrivals $index-1]}]
    if {![dict exists $level_delays $where]} {
      dict set level_delays $where 0.0
    }
    dict set level_delays $where [expr {[dict get $level_delays $where] + $step}]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      if {$depth > 0 || $launch_delay eq ""} {
        lappend stages [list $stage_pin [expr {[lindex $arrivals $index-1] - $stage_begin}]]
      }
      set stage_pin $pin
      set stage_begin [lindex $arrivals $index-1]
      incr depth
    }
  }
  if {$depth > 0 || $launch_delay eq ""} {
    lappend stages [list $stage_pin [expr {[lindex $arrivals end] - $stage_begin}]]
  }

  # Class the path
  set levels [lsort -unique [lmap name $names {pin_level $name}]]
  if {$start_memory || $end_memory} {
    set class sram
  } elseif {[llength $levels] > 1 || (!$::flat && ([$start is_top_level_port] || [$end is_top_level_port]))} {
    set class boundary
  } elseif {$launch_name ne $capture_name && $launch_name ne "none"} {
    set class crossing
  } else {
    set class datapath
  }

  # Name what limits it
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$start_memory && $launch_delay ne ""} {
    lappend notes [format "SRAM clock to output %.1f ps" $launch_delay]
  }
  if {$end_memory} {
    lappend notes [format "SRAM %s %.1f ps" $check [sta::time_sta_ui [$path_end margin]]]
  }
  if {[$path_end is_output_delay]} {
    lappend notes [format "output delay %.1f ps at %s" [sta::time_sta_ui [$path_end margin]] $end_name]
  }
  if {$class eq "boundary" && $::flat} {
    set shares {}
    dict for {name delay} $level_delays {
      lappend shares [format "%s %.1f ps" $name $delay]
    }
    lappend notes "delay by level [join $shares {, }]"
  }
  if {$class eq "crossing"} {
    lappend notes "$launch_name to $capture_name"
  }
  if {[$path_end is_path_delay]} {
    lappend notes [format "bound by a path delay, required %.1f ps" [sta::time_sta_ui [$path_end data_required_time]]]
  }
  if {$launch_delay ne "" && !$start_memory} {
    lappend notes [format "clock to output %.1f ps" $launch_delay]
  }
  if {[llength $stages]} {
    lassign [lindex [lsort -real -decreasing -index 1 $stages] 0] largest_pin largest_delay
    if {[$largest_pin is_top_level_port]} {
      set largest_where "port [get_full_name $largest_pin]"
    } else {
      set largest_where "[get_full_name [$largest_pin instance]] ([get_property [$largest_pin instance] ref_name])"
    }
    lappend notes [format "depth %d, largest stage %s %.1f ps" $depth $largest_where $largest_delay]
  } else {
    lappend notes "no logic after the launch"
  }

  return [list $class [get_property $path_end slack] $start_name $end_name [join $notes {; }]]
}

# Write a described path as one line. The SRAMs have a typical view only, so
# a * marks their slack as an estimate.
proc row_text {row} {
  lassign $row class slack start end notes
  return [format "%s %.1f%s %s %s %s" $class $slack [expr {$class eq "sram" ? "*" : ""}] $start $end $notes]
}

# Return the worst path of a class that the ranked endpoints miss, from a
# search of its own, or nothing
proc class_search {class side} {
  if {$class eq "sram" && [llength $::memories]} {
    set searches [list [list -from $::memories] [list -to $::memories]]
  } elseif {$class eq "boundary" && $::flat} {
    set searches [list [list -through [get_pins -of_objects $::partitions]]]
  } elseif {$class eq "boundary"} {
    set searches [list [list -from [all_inputs]] [list -to [all_outputs]]]
  } else {
    return {}
  }
  set found {}
  foreach search $searches {
    set ends [find_timing_paths -path_delay $side {*}$search -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $ends {
      set row [describe $path_end $side]
      if {[lindex $row 0] eq $class} {
        lappend found $row
        break
      }
    }
  }
  if {![llength $found]} {
    return {}
  }
  return [lindex [lsort -real -index 1 $found] 0]
}

set report [open $::env(FLAT_REPORT) w]
puts $report "session $label"
set classes {sram boundary crossing datapath}
set failures {}
foreach {check side} {setup max hold min} {

  # Rank the worst endpoints of every path group
  set ends [find_timing_paths -path_delay $side -group_path_count $search_count -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $ends] == 0} {
    lappend failures "no $check paths"
    continue
  }

  # Write the five worst, then the worst of each class
  set worst {}
  set rank 0
  foreach path_end $ends {
    set row [describe $path_end $side]
    set class [lindex $row 0]
    if {$rank < $path_count} {
      incr rank
      puts $report "$check $rank [row_text $row]"
      if {$rank == 1} {
        puts [format "worst: %s, %s worst %s %.1f ps at %s" $label $check {*}[lrange $row 0 1] [lindex $row 3]]
      }
    }
    if {![dict exists $worst $class]} {
      dict set worst $class $row
    }
    if {$rank == $path_count && [dict size $worst] == [llength $classes]} {
      break
    }
  }
  foreach class $classes {
    if {![dict exists $worst $class]} {
      set row [class_search $class $side]
      if {[llength $row]} {
        dict set worst $class $row
      }
    }
    if {[dict exists $worst $class]} {
      puts $report "$check class [row_text [dict get $worst $class]]"
    } elseif {$class eq "sram" && ![llength $memories]} {
      puts $report "$check class $class none, no SRAM in $top"
    } elseif {$class eq "crossing" && [llength [all_clocks]] < 2} {
      puts $report "$check class $class none, one clock in $mode mode"
    } elseif {$class eq "crossing"} {
      puts $report "$check class $class none among the [llength $ends] worst endpoints"
    } else {
      puts $report "$check class $class none, no such path"
    }
  }
}
close $report

# Judge
if {[llength $failures]} {
  puts "worst paths $label: FAIL ([join $failures {, }])"
  exit 1
}
puts "worst paths $label: table in $::env(FLAT_REPORT)"
