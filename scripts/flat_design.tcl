# Flat design across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set started [clock seconds]
puts "flat: $mode mode at the $corner corner"
suppress_msg 1212

# Return what a command prints. OpenSTA's with_output_to_variable returns an
# error as if it were a result, so catch it here and raise it again.
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$message\n$text"
  }
  return $text
}

# Read the corner's cells and macros
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Read every level's final netlist and link the top
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
set partitions [get_cells * -filter "ref_name == $::env(FLAT_PARTITION)"]
if {[llength $partitions] == 0} {
  error "flat: no instance of $::env(FLAT_PARTITION) in $::env(FLAT_TOP)"
}
puts "flat: partitions [lsort [lmap instance $partitions {get_full_name $instance}]]"

# Read the parasitics of all levels, joined at the partition pins
read_spef $::env(FLAT_SPEF)

# Check that every driven net has its wires. Ties and inputs that drive no
# pin have none, and are passed.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat: can't read the parasitic annotation report"
}
set missing {}
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set listed [expr {$partly eq ""}]
  } elseif {$listed && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
}
puts "flat: $unannotated drivers without wires, [llength $missing] of them with loads, $partial partly annotated"
if {[llength $missing] > 0 || $partial > 0} {
  error "flat: parasitics are missing for [lrange $missing 0 9]"
}

# Read the mode's constraints on the built clock trees. A warning fails the
# session, because it means that a line matched nothing and was dropped.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  set messages [capture {read_sdc $sdc}]
  puts -nonewline $messages
  if {[regexp -line {^(Warning|Error).*$} $messages line]} {
    error "flat: $sdc has lines that match nothing or were dropped ($line)"
  }
}
set_propagated_clock [all_clocks]

# The partition's own constraints bound its fwd_clk to core_clk crossings,
# which reach only its synchronizers, and the top's constraints see the
# partition as a Liberty view that already holds them. Repeat them here for
# each forwarded clock, with the same bound and no hold check.
set core_clock [get_clocks -quiet core_clk]
if {$core_clock ne ""} {
  set crossing_bound [get_property $core_clock period]
  foreach fwd_clock [get_clocks -quiet fwd_clk*] {
    set_max_delay -ignore_clock_latency $crossing_bound -from $fwd_clock -to $core_clock
    set_false_path -hold -from $fwd_clock -to $core_clock
    set_max_delay -ignore_clock_latency $crossing_bound -from $core_clock -to $fwd_clock
    set_false_path -hold -from $core_clock -to $fwd_clock
  }
}

# Time the design early and late, which the path queries below read
worst_slack -max
worst_slack -min
puts "flat: loaded and timed in [expr {[clock seconds] - $started}] s"

# Return the capture flops of a forwarded clock's lane, as a dictionary from
# each lane input port to its {data pin, clock pin, edge} captures, one on
# each clock edge
proc lane_captures {fwd_clock} {
  if {![regexp {(\d+)$} [get_name $fwd_clock] -> lane]} {
    error "flat: [get_name $fwd_clock] names no lane"
  }
  set names [lsort -dictionary [lmap port [get_ports [list lane${lane}_data* lane${lane}_frame]] {get_full_name $port}]]
  set found {}
  foreach name $names {
    set captures {}
    set marks {}
    set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 100 -endpoint_path_count 1]
    foreach end $ends {
      set mark [[$end target_clk_edge] transition]
      lappend captures [list [get_property $end endpoint] [get_property $end endpoint_clock_pin] $mark]
      lappend marks $mark
    }
    if {[lsort $marks] ne {^ v}} {
      error "flat: $name reaches [llength $ends] capture flops on edges {$marks}, not one on each edge"
    }
    dict set found $name $captures
  }
  return $found
}
