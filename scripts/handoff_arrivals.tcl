# Clock arrivals behind the port budgets

set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set_thread_count 1

# Read the corner's views and the final layout
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the signed-off constraints on the built trees, so that their port
# budgets measure the arrivals. STA-1122 (arcs that the first update finds
# in no library) and STA-3793 on the partitions' fwd_clk pins, which the top's
# shift constraints tie, are expected.
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $sdc }
puts -nonewline $messages
regsub -all -line {^\[WARNING STA-1122\].*$} $messages {} messages
regsub -all -line {^\[WARNING STA-3793\].*fwd_clk.*$} $messages {} messages
if {[regexp -line {^.*\[(WARNING|ERROR) STA-[0-9]+\].*$} $messages line]} {
  error "arrivals: $sdc has lines that match nothing or were dropped ($line)"
}
set_propagated_clock [all_clocks]

# Find the clocks whose budgets count from the mean arrival
set stream [open $sdc]
set text [read $stream]
close $stream
set clocks [lsort -unique [lmap {match name} [regexp -all -inline {at_mean_arrival\s+(\w+)} $text] {set name}]]
if {![llength $clocks]} {
  error "arrivals: $sdc counts no budget from a clock arrival"
}

# Measure each clock's mean, and the early and late arrival at the register
# that the constraints take as the reference
set out [open $::env(HANDOFF_OUT) w]
foreach clock $clocks {
  set mean [mean_clock_arrival $clock]
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "arrivals: no reference register for $clock, so the tree is not built"
  }
  set pin [get_full_name [lindex $words $at+1]]
  with_output_to_variable report { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "arrivals: no rising arrival of $clock at $pin"
  }
  set line [format "arrival %s mean %.2f reference %s early %.3f late %.3f" $clock $mean $pin $early $late]
  puts $out $line
  puts "arrivals: $corner $line"
}
close $out
