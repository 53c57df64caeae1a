# Read-back of the hand-off in a fresh timing session

set label $::env(CHECK_LABEL)
set failures {}

# Stop with a verdict, which the make rule and the self-test read
proc verdict {failures details} {
  global label
  if {[llength $failures]} {
    puts "handoff check $label: FAIL ([join $failures {; }])"
    exit 1
  }
  puts "handoff check $label: PASS ([join $details {, }])"
  exit 0
}

# Return what a command prints, raising its error with the text
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$message\n$text"
  }
  return $text
}

# Check that every input is there
set inputs [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)]
set missing [lmap path $inputs {expr {[file isfile $path] ? [continue] : $path}}]
if {[llength $missing]} {
  verdict [list "missing [join $missing {, }]"] {}
}

# Read the abstracts and timing views, then link the netlist
puts "check: reading views"
set mismatches {}
foreach lef $::env(CHECK_LEFS) {
  if {[catch {read_lef $lef} message]} {
    verdict [list "LEF $lef can't be read: [lindex [split $message \n] 0]"] {}
  }
}
foreach lib $::env(CHECK_LIBS) {
  if {[catch {capture {read_liberty $lib}} message] || [regexp {\[ERROR} $message]} {
    verdict [list "Liberty $lib can't be read: [lindex [split $message \n] 0]"] {}
  }
  # A timing view whose pins differ from its abstract's
  lappend mismatches {*}[regexp -all -inline -line {^\[WARNING ORD-[0-9]+\].*$} $message]
}
read_verilog $::env(CHECK_NETLIST)
if {[catch {capture {link_design $::env(CHECK_TOP)}} message]} {
  verdict [list "the netlist doesn't link on these views: [lindex [split $message \n] 0]"] {}
}
# A connection to a pin that a view lacks is only a warning, and is dropped
lappend mismatches {*}[regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $message]
if {[llength $mismatches]} {
  lappend failures "[llength $mismatches] warnings of views that don't match, first [lindex $mismatches 0]"
}

# Every cell needs a timing view, and every pin of a block its timing pin
set references [lsort -unique [lmap cell [get_cells *] {get_property $cell ref_name}]]
set untimed [lmap name $references {expr {[llength [get_lib_cells -quiet */$name]] ? [continue] : $name}}]
if {[llength $untimed]} {
  lappend failures "no timing view of [join [lrange $untimed 0 4] { }]"
}
set blocks 0
foreach name $::env(CHECK_BLOCKS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    lappend failures "no abstract of $name"
    continue
  }
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$lib_cell eq ""} {
    continue
  }
  set library [get_name [get_property $lib_cell library]]

  # Abstract pins without a timing pin
  set untimed {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND} && ![llength [get_lib_pins -quiet $library/$name/[$term getName]]]} {
      lappend untimed [$term getName]
    }
  }
  if {[llength $untimed]} {
    lappend failures "[llength $untimed] pins of $name are in its abstract but not in its timing view, [lrange $untimed 0 2]"
  }

  # Timing pins without an abstract pin, whose connections the database drops
  # without a word. A bus is checked by its bits.
  set names [lmap pin [get_lib_pins -quiet $library/$name/*] {get_name $pin}]
  set buses [lsort -unique [lmap pin $names {expr {[regexp {^(.+)\[\d+\]$} $pin -> bus] ? $bus : [continue]}}]]
  set unplaced {}
  foreach pin $names {
    if {$pin ni $buses && [$master findMTerm $pin] eq "NULL"} {
      lappend unplaced $pin
    }
  }
  if {[llength $unplaced]} {
    lappend failures "[llength $unplaced] pins of $name are in its timing view but not in its abstract, [lrange $unplaced 0 2]"
  }
  incr blocks [llength [get_cells * -filter "ref_name == $name"]]
}
if {[llength $failures]} {
  verdict $failures {}
}
puts "check: linked [llength [get_cells *]] cells, $blocks blocks on their abstracts"

# Annotate the parasitics. Ties, inputs and outputs that drive no pin have
# no wires and are passed.
puts "check: reading parasitics"
if {[catch {capture {read_spef $::env(CHECK_SPEF)}} message]} {
  verdict [list "SPEF can't be read: [lindex [split $message \n] 0]"] {}
}
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  verdict [list "can't read the parasitic annotation report"] {}
}
set loose {}
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set listed [expr {$partly eq ""}]
  } elseif {$listed && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loose $name
    }
  }
}
if {[llength $loose] || $partial > 0} {
  lappend failures "[llength $loose] unannotated nets with loads, $partial partly annotated, [join [lrange $loose 0 2] { }]"
}
puts "check: $unannotated drivers without wires, [llength $loose] of them with loads"

# Read the constraints. A warning that an object was not found means that a
# line was dropped.
puts "check: reading constraints"
foreach sdc $::env(CHECK_SDC) {
  if {[catch {capture {read_sdc $sdc}} messages]} {
    lappend failures "$sdc stops: [lindex [split $messages \n] 0]"
    continue
  }
  puts -nonewline $messages
  foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $messages] {
    lappend failures "$sdc: unmatched or dropped: [string trim $line]"
  }
}
if {[llength $failures]} {
  verdict $failures {}
}
set_propagated_clock [all_clocks]

# Fail on unclocked registers and unconstrained endpoints, but for the
# listed ones, such as the synchronizer stages that set_max_delay alone bounds
set setup_report [capture {check_setup -verbose -no_clock -unconstrained_endpoints}]
set open {}
set accepted 0
foreach line [split $setup_report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set allowed 0
  foreach pattern $::env(CHECK_ASYNC) {
    if {[string match $pattern $name]} {
      set allowed 1
    }
  }
  if {$allowed} {
    incr accepted
  } else {
    lappend open $name
  }
}
if {[llength $open]} {
  lappend failures "[llength $open] unconstrained or unclocked endpoints, [join [lrange $open 0 2] { }]"
}

# Slack
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {check value} [list setup $setup hold $hold] {
  if {![string is double -strict $value]} {
    lappend failures "no $check slack reported"
  } elseif {$value < 0} {
    lappend failures [format "%s WNS %.1f ps" $check $value]
  }
}
set report [open $::env(CHECK_REPORT) w]
puts $report "Read-back timing, $label\n"
puts $report $setup_report
puts $report [capture {report_checks -path_delay max -group_path_count 5 -format end -digits 1}]
puts $report [capture {report_checks -path_delay min -group_path_count 5 -format end -digits 1}]
close $report
verdict $failures [list [format "setup WNS %.1f ps" $setup] [format "hold WNS %.1f ps" $hold] \
  "$accepted listed endpoints accepted" "every loaded net annotated"]
