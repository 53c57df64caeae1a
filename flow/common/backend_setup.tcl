# Back-end session setup

source $::env(FLOW_DIR)/common/setup.tcl

# Read the fast corner beside the slow one
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}

# Read each mode's constraints into a mode of its own. As in
# read_constraints, a warning fails the stage, because it means that a line
# matched nothing and was dropped. Two warnings are expected and passed: a
# mode has several scenes (STA-1556), and the first timing update, which the
# port budgets start, finds arcs of the fast corner that the slow libraries
# lack (STA-1122).
proc read_mode_constraints {modes} {
  set root [file dirname $::env(FLOW_DIR)]
  foreach entry $::env(MODE_SDC_FILES) {
    lassign [split $entry =] mode sdc
    if {$mode ni $modes} {
      continue
    }
    with_output_to_variable messages { read_sdc -mode $mode [file join $root $sdc] }
    puts -nonewline $messages
    regsub -all -line {^\[WARNING STA-(1556|1122)\].*$} $messages {} messages
    if {[regexp -line {^.*\[(WARNING|ERROR) STA-[0-9]+\].*$} $messages line]} {
      error "constraints: $sdc has lines that match nothing or were dropped ($line)"
    }
  }
}

# Return the modes, the functional one first
proc mode_names {} {
  return [lmap entry $::env(MODE_SDC_FILES) {lindex [split $entry =] 0}]
}

# Time modes at the slow and the fast corner
proc define_mode_scenes {modes} {
  foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
  }
  set_mode [lindex [mode_names] 0]
}

# Price clock wires on M5, which the trunks use. The kit's estimate of
# 51 ohm/um is well above the 19 ohm/um of M5.
proc set_clock_wire_values {} {
  set_wire_rc -clock -layer M5
}

# Return the early and late clock latency of each register clock pin of a
# clock in one scene, as {pin early late}. Falling-edge registers count from
# the falling edge.
proc clock_pin_latencies {clock scene} {
  set period [get_property [get_clocks $clock] period]
  set rows {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    set falling [regexp {^(SDFL|DFFL)} $master]
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    # Skip registers that the clock reaches only in another mode
    if {[string first "($clock " $text] < 0} {
      continue
    }
    if {$falling} {
      set pattern "\\($clock v\\) r \\S+ f (\\S+):(\\S+)"
    } else {
      set pattern "\\($clock \\^\\) r (\\S+):(\\S+)"
    }
    if {![regexp $pattern $text -> early late] || ![string is double -strict $late]} {
      error "clock: no arrival of $clock at [get_full_name $pin] in $scene"
    }
    set origin [expr {$falling ? $period / 2.0 : 0.0}]
    lappend rows [list [get_full_name $pin] [expr {$early - $origin}] [expr {$late - $origin}]]
  }
  return $rows
}

# Print and return the late latency range of the register clock pins that
# match a pattern
proc report_latency_range {label clock scene pattern} {
  set lates {}
  foreach row [clock_pin_latencies $clock $scene] {
    lassign $row pin early late
    if {[string match $pattern $pin]} {
      lappend lates $late
    }
  }
  if {[llength $lates] == 0} {
    error "clock: no register of $clock matches $pattern"
  }
  set low [tcl::mathfunc::min {*}$lates]
  set high [tcl::mathfunc::max {*}$lates]
  puts [format "clock: %s in %s, %d registers, late latency %.1f to %.1f ps, spread %.1f ps" \
    $label $scene [llength $lates] $low $high [expr {$high - $low}]]
  return [list $low $high]
}

# Print the worst and total slack of each scene
proc report_scene_slack {label} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts [format "timing: %s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Count the instances of each threshold flavour among the standard cells
proc report_threshold_share {label} {
  array set count {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      incr count($flavour)
    }
  }
  set total [expr {$count(L) + $count(R) + $count(SL)}]
  puts [format "threshold: %s, %d cells, LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%" $label $total \
    [expr {100.0 * $count(L) / $total}] [expr {100.0 * $count(R) / $total}] [expr {100.0 * $count(SL) / $total}]]
}

# Repair setup in the current mode. Cells on the failing cones first swap
# to their LVT twins, and to SLVT only where LVT leaves the path failing;
# sizing and buffering then take what is left. The twins share a footprint,
# so a swap moves no cell.
proc repair_setup_by_threshold {margin} {
  report_threshold_share "before setup repair"
  set_dont_use *_ASAP7_75t_SL
  repair_timing -setup -setup_margin $margin -sequence vt_swap
  report_threshold_share "after the LVT swap"
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -setup -setup_margin $margin -sequence vt_swap
  report_threshold_share "after the SLVT swap"
  repair_timing -setup -setup_margin $margin
  report_threshold_share "after sizing and buffering"
}
