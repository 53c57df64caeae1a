# Scan chain stitching by location

set db [ord::get_db]
set block [ord::get_db_block]

# Find the ports that reach a clock net, through clock gates by their clock
# pin and through other cells by all inputs, stopping at registers
proc source_ports {net} {
  global source_cache
  set key [$net getName]
  if {[info exists source_cache($key)]} {
    return $source_cache($key)
  }
  set source_cache($key) {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  set driver [$net getFirstOutput]
  if {$driver != "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$master isSequential]} {
      set inputs {}
    } else {
      set inputs [$inst getITerms]
    }
    foreach iterm $inputs {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend ports {*}[source_ports [$iterm getNet]]
      }
    }
  }
  set source_cache($key) [lsort -unique $ports]
  return $source_cache($key)
}

# Return a net on an output pin, making one where the pin is open
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Sort the scan flops of each clock domain along a serpentine of bands
set band [ord::microns_to_dbu $::env(SCAN_BAND)]
set domains $::env(SCAN_DOMAINS)
foreach domain $domains {
  set members($domain) {}
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master_name -> edge]} {
    continue
  }
  set ports [source_ports [[$inst findITerm CLK] getNet]]
  set domain ""
  foreach candidate $domains {
    if {$candidate in $ports} {
      set domain $candidate
      break
    }
  }
  if {$domain == ""} {
    error "scan: [$inst getName] is clocked from none of $domains"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  # Falling-edge flops lead their domain, so that no chain turns from a rising to a falling edge
  set lead [expr {$edge == "L" ? 0 : 1}]
  lappend members($domain) [list $lead $row $along $inst]
}

set order {}
foreach domain $domains {
  set sorted [lsort -integer -index 2 $members($domain)]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  foreach entry $sorted {
    lappend order [list $domain [lindex $entry 3]]
  }
  puts "scan: [llength $members($domain)] flops in $domain"
}

# Start the order with a few flops of the main domain, the last one listed, so
# that every chain starts and ends on it and the level's scan ports are timed
# against one clock
set main_domain [lindex $domains end]
set lead_count 8
set main_first [lsearch -index 0 $order $main_domain]
if {$main_first > 0} {
  set lead [lrange $order $main_first [expr {$main_first + $lead_count - 1}]]
  set order [concat $lead [lreplace $order $main_first [expr {$main_first + $lead_count - 1}]]]
}

# Cut the order into chains of equal length
set chain_count $::env(SCAN_CHAINS)
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [lrange $order $first $last]
}

# Keep a synchronizer's first stage off the end of a chain
set chains [lmap chain $chains {
  set end [expr {[llength $chain] - 1}]
  set position $end
  while {$position > 0 && [string match $::env(SYNC_FIRST_STAGE) [[lindex $chain $position 1] getName]]} {
    incr position -1
  }
  if {$position != $end} {
    set moved [lindex $chain $position]
    set chain [linsert [lreplace $chain $position $position] end $moved]
  }
  set chain
}]

# Tie every scan enable to the port
set enable_net [[$block findBTerm scan_en] getNet]
foreach entry $order {
  [[lindex $entry 1] findITerm SE] connect $enable_net
}

# Stitch each chain, with a lockup latch where it changes clock domain. A
# level whose first chains pass through its partitions starts at a later port.
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set latch_count 0
set net_count 0
set chain_file [open $::env(LEVEL_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    error "scan: no port scan_in\[$port\] or scan_out\[$port\]"
  }
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net_$chain"]
    $scan_in connect $net
  }
  set previous_domain ""
  set previous_inst NULL
  foreach entry [lindex $chains $chain] {
    lassign $entry domain inst
    if {$previous_domain != "" && $domain != $previous_domain} {
      set launch_edge [string index [[$previous_inst getMaster] getName] 3]
      set latch_master [$db findMaster [expr {$launch_edge == "H" ? $::env(LOCKUP_LATCH) : $::env(LOCKUP_LATCH_HIGH)}]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latch_count"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_net_${chain}_$latch_count"]
      [$latch findITerm Q] connect $net
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $chain_file "$chain lockup [$latch getName]"
      incr latch_count
    }
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN] "scan_net_[incr net_count]"]
    puts $chain_file "$chain $domain [$inst getName]"
    set previous_domain $domain
    set previous_inst $inst
  }

  # Drive the scan output through a buffer placed at its pin
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net != "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(PORT_BUFFER)] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set x [expr {min([$pin_box xMin], [[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth])}]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
}
close $chain_file
puts "scan: $latch_count lockup latches"
global_connect
