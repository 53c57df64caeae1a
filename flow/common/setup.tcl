# Flow session setup

set_thread_count $::env(THREADS)

# Read the kit views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# Map a plain flop to its scan twin of the same size and threshold
proc scan_twin {master_name} {
  set db [ord::get_db]
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
    return [$db findMaster SDFH${size}_${suffix}]
  }
  if {[regexp {^DFFLQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
    return [$db findMaster SDFL${size}_${suffix}]
  }
  return NULL
}

# Read the constraints, by paths from the project's root. Fail on every
# warning, since such a warning means that a name matched nothing and the
# line was dropped.
proc read_constraints {} {
  set root [file dirname $::env(FLOW_DIR)]
  foreach sdc $::env(SDC_FILES) {
    set sdc [file join $root $sdc]
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $messages]} {
      error "constraints: $sdc has lines that match nothing or were dropped"
    }
  }
}

# Fail on any gap in the constraints
proc check_constraints {} {
  with_output_to_variable messages { set clean [check_setup -verbose] }
  puts -nonewline $messages
  if {$clean} {
    puts "check_setup: clean"
    return
  }

  # Accept only the level's asynchronous inputs and their synchronizers'
  # first stages, which the constraints bound with set_max_delay alone
  set allowed [expr {[info exists ::env(ASYNC_NAMES)] ? $::env(ASYNC_NAMES) : {}}]
  set open 0
  set listed 0
  foreach line [split $messages "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    incr listed
    set matched 0
    foreach pattern $allowed {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      puts "check_setup: $name is not a listed asynchronous input or synchronizer"
      incr open
    }
  }
  if {$open > 0 || $listed == 0} {
    error "constraints: check_setup found unconstrained or unclocked endpoints"
  }
  puts "check_setup: clean apart from $listed listed asynchronous inputs and synchronizer stages"
}

# Apply the kit's wire values and the level's routing layers
proc set_wire_values {} {
  source $::env(RC_FILE)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# Fail on a supply pin that is on no net of its kind, or a grid with loose shapes
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $kind} {
        if {[incr open] <= 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
      }
    }
  }
  if {$open > 0} {
    error "supply: $open supply pins are unconnected"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  puts "supply: every supply pin is connected"
}
