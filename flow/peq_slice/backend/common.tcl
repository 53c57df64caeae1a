# peq_slice back-end procedures

source $::env(FLOW_DIR)/common/backend_setup.tcl

# Give M8 and M9 the extraction rules' resistance. The kit's wire values
# leave them out, which stops any analysis of the straps there.
proc set_upper_layer_values {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Read each mode's constraints into a mode of its own, failing on any
# warning as read_mode_constraints does. Besides the two warnings that it
# passes, STA-3793 is expected here: the shift constraints hold the
# forwarded clocks at 0, which ties the partitions' fwd_clk pins.
proc read_slice_constraints {modes} {
  set root [file dirname $::env(FLOW_DIR)]
  foreach entry $::env(MODE_SDC_FILES) {
    lassign [split $entry =] mode sdc
    if {$mode ni $modes} {
      continue
    }
    with_output_to_variable messages { read_sdc -mode $mode [file join $root $sdc] }
    puts -nonewline $messages
    regsub -all -line {^\[WARNING STA-(1556|1122)\].*$} $messages {} messages
    if {$mode ne [lindex [mode_names] 0]} {
      regsub -all -line {^\[WARNING STA-3793\].*fwd_clk.*$} $messages {} messages
    }
    if {[regexp -line {^.*\[(WARNING|ERROR) STA-[0-9]+\].*$} $messages line]} {
      error "constraints: $sdc has lines that match nothing or were dropped ($line)"
    }
  }
}

# Count the markers in a report of the router
proc count_markers {path} {
  if {![file exists $path]} {
    error "route: no report $path"
  }
  set stream [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Run a global route and return the overflow of its final congestion
# report, which it prints only with -verbose
proc route_globally {args} {
  with_output_to_variable messages { global_route {*}$args }
  puts -nonewline $messages
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $messages -> horizontal vertical total]} {
    error "route: no congestion report from global_route $args"
  }
  return $total
}

# Read the constraints of modes with their built trees, defining the
# scenes of modes that have none yet
proc load_built_modes {modes} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  define_mode_scenes [lmap mode $modes {expr {"${mode}_slow" in $scenes ? [continue] : $mode}}]
  set ::clock_tree_built 1
  read_slice_constraints $modes
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex [mode_names] 0]
}

# Print the slack of each scene
proc report_scene_slack {stage} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts [format "timing: %s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Return the instances of the masters that match a pattern, sorted by name
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Return the rising-edge early and late arrival of a clock at a pin in one
# scene, in ps
proc clock_arrival {clock pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $late]} {
    error "clock: no arrival of $clock at $pin in $scene"
  }
  return [list $early $late]
}

# Return the late arrival range of a clock at a list of pins as {low high}
proc arrival_range {clock pins scene} {
  set lates [lmap pin $pins {lindex [clock_arrival $clock $pin $scene] 1}]
  return [list [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]]
}

# Return the partitions' and SRAMs' clock pins, by the names the timer uses
proc partition_clock_pins {} {
  return [lmap inst [instances_of peq_lane] {format "%s/core_clk" [$inst getName]}]
}
proc sram_clock_pins {} {
  return [lmap inst [instances_of fakeram*] {format "%s/clk" [$inst getName]}]
}

# Return a partition's clock tree delay from its timing view, rising, at a
# slew in ps. The kind max_clock_tree_path gives its latest flop with the
# late derate, min_clock_tree_path its earliest with the early one.
proc view_tree_delay {lib_file pin kind slew} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  set arc [expr {$start < 0 ? -1 : [string first "timing_type : $kind;" $text $start]}]
  set next_pin [string first "pin(" $text [expr {$start + 1}]]
  if {$arc < 0 || ($next_pin >= 0 && $arc > $next_pin) || ![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "clock: $lib_file has no $kind on $pin"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "clock: $lib_file has no index for $template"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  lassign [lrange $slews [expr {$i - 1}] $i] x0 x1
  lassign [lrange $delays [expr {$i - 1}] $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Return the count, late latency range and mean of the top's own flops on a
# clock
proc flop_latency_range {clock scene} {
  set lates {}
  foreach row [clock_pin_latencies $clock $scene] {
    lassign $row pin early late
    set master [get_property [get_property [get_pins $pin] instance] ref_name]
    if {![string match fakeram* $master] && $master ne "peq_lane"} {
      lappend lates $late
    }
  }
  if {[llength $lates] == 0} {
    error "clock: no flop on $clock in $scene"
  }
  return [list [llength $lates] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
    [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]]
}

# Print the core clock's arrival at the top's flops, the SRAMs and the
# partition pins, and the AXI clock's at its flops
proc report_core_clock {stage scene} {
  lassign [flop_latency_range core_clk $scene] count flop_low flop_high
  lassign [arrival_range core_clk [sram_clock_pins] $scene] sram_low sram_high
  lassign [arrival_range core_clk [partition_clock_pins] $scene] pin_low pin_high
  puts [format "clock: %s, %s core_clk at %d top flops %.1f to %.1f ps, at the SRAMs %.1f to %.1f ps, at the partition pins %.1f to %.1f ps" \
    $stage $scene $count $flop_low $flop_high $sram_low $sram_high $pin_low $pin_high]
  lassign [flop_latency_range axi_clk $scene] count axi_low axi_high
  puts [format "clock: %s, %s axi_clk at %d flops %.1f to %.1f ps" $stage $scene $count $axi_low $axi_high]
}

# Print scan_clk's arrival at the clock muxes, the top's flops and the
# partition pins in a shift scene
proc report_scan_clock {stage scene} {
  set_mode [lindex [split $scene _] 0]
  set mux_pins [lmap inst [instances_of AO22*] {expr {[string match *_clock_mux.u_mux [$inst getName]] ? "[$inst getName]/B1" : [continue]}}]
  lassign [arrival_range scan_clk $mux_pins $scene] mux_low mux_high
  lassign [flop_latency_range scan_clk $scene] count flop_low flop_high
  lassign [arrival_range scan_clk [partition_clock_pins] $scene] pin_low pin_high
  puts [format "clock: %s, %s scan_clk at the clock muxes %.1f to %.1f ps, at %d top flops %.1f to %.1f ps, at the partition pins %.1f to %.1f ps" \
    $stage $scene $mux_low $mux_high $count $flop_low $flop_high $pin_low $pin_high]
  set_mode [lindex [mode_names] 0]
}
