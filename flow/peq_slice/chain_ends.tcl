# peq_slice chain ends on spare flops

set block [ord::get_db_block]
set record $::env(LEVEL_DIR)/scan_chains.txt

# Read the chains as the stitching recorded them
set chains [dict create]
set stream [open $record]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+) (\S+) (\S+)$} $line -> chain domain name]} {
    error "scan: unparsed line in $record: $line"
  }
  dict lappend chains $chain [list $domain $name]
}
close $stream

# Return the instance of a chain entry
proc entry_inst {entry} {
  set inst [[ord::get_db_block] findInst [lindex $entry 1]]
  if {$inst == "NULL"} {
    error "scan: no instance [lindex $entry 1] of the chain record"
  }
  return $inst
}

# Return the output pin of a chain entry: QN of a flop, Q of a lockup latch
proc entry_output {entry} {
  set inst [entry_inst $entry]
  set iterm [$inst findITerm QN]
  if {$iterm == "NULL"} {
    set iterm [$inst findITerm Q]
  }
  return $iterm
}

# Return the scan input pin of a chain entry: SI of a flop, D of a latch
proc entry_input {entry} {
  set inst [entry_inst $entry]
  set iterm [$inst findITerm SI]
  if {$iterm == "NULL"} {
    set iterm [$inst findITerm D]
  }
  return $iterm
}

# Return the place of an instance in microns
proc inst_xy {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Take a spare flop out of its chain, closing the gap that it leaves
proc take_out {chain position} {
  global chains
  set entries [dict get $chains $chain]
  set spare [lindex $entries $position]
  set spare_in [[entry_input $spare] getNet]
  set next_input [entry_input [lindex $entries [expr {$position + 1}]]]
  $next_input disconnect
  $next_input connect $spare_in
  [entry_input $spare] disconnect
  dict set chains $chain [lreplace $entries $position $position]
  return $spare
}

# Give every chain a spare flop at its end, the nearest free one to the
# chain's last flop, from the chain itself or from another one
set moved 0
foreach chain [dict keys $chains] {
  set entries [dict get $chains $chain]
  set last_entry [lindex $entries end]
  if {[string match spare_*_sdfh_* [lindex $last_entry 1]]} {
    continue
  }
  if {[lindex $last_entry 0] ne "core_clk"} {
    error "scan: chain $chain ends on [lindex $last_entry 1], not on a core_clk flop"
  }
  lassign [inst_xy [entry_inst $last_entry]] last_x last_y
  set best {}
  foreach source [dict keys $chains] {
    set source_entries [dict get $chains $source]
    foreach position [lsearch -all -regexp $source_entries {^core_clk spare_[0-9]+_sdfh_}] {
      if {$position == [llength $source_entries] - 1} {
        continue
      }
      lassign [inst_xy [entry_inst [lindex $source_entries $position]]] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$best eq {} || $distance < [lindex $best 2]} {
        set best [list $source $position $distance]
      }
    }
  }
  if {$best eq {}} {
    error "scan: no free spare flop is left to end chain $chain"
  }
  set spare [take_out [lindex $best 0] [lindex $best 1]]

  # Hang the scan output on the spare, and the spare on the old last flop
  set last_out [[entry_output [lindex [dict get $chains $chain] end]] getNet]
  set port_loads [lmap iterm [$last_out getITerms] {expr {[string match scan_out_buffer_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
  if {[llength $port_loads] != 1} {
    error "scan: chain $chain's last flop drives [llength $port_loads] scan output buffers"
  }
  set port_input [lindex $port_loads 0]
  $port_input disconnect
  $port_input connect [[entry_output $spare] getNet]
  [entry_input $spare] connect $last_out
  dict lappend chains $chain $spare
  incr moved
}

# Write the record in the new order
set stream [open $record w]
foreach chain [dict keys $chains] {
  foreach entry [dict get $chains $chain] {
    puts $stream "$chain [lindex $entry 0] [lindex $entry 1]"
  }
}
close $stream
puts "scan: [dict size $chains] chains end on a spare flop, $moved of them moved there"
