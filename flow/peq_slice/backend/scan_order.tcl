# Scan order by clock leaf

set scan_domain core_clk

# Read the chains' members from the record
set record_path $::env(LEVEL_DIR)/scan_chains.txt
set record [open $record_path]
set chains [dict create]
while {[gets $record line] >= 0} {
  if {![regexp {^(\d+) (\S+) (\S+)$} $line -> chain domain name]} {
    error "scan: can't read \"$line\" in $record_path"
  }
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "scan: no instance $name from $record_path"
  }
  dict lappend chains $chain [list $domain $inst]
}
close $record
if {[dict size $chains] == 0} {
  error "scan: $record_path holds no chain"
}

# Return the instance whose output reaches a pin through buffers, or NULL
# where a port drives it
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Put each chain in the netlist's order
# The stage may run again on the same placement, whose database still holds
# the order of the stitching while the record holds that of the last run.
set retraced 0
dict for {chain entries} $chains {
  set successor [dict create]
  foreach entry $entries {
    lassign $entry domain inst
    set source [scan_source [$inst findITerm [expr {$domain eq "lockup" ? "D" : "SI"}]]]
    if {[dict exists $successor $source]} {
      error "scan: two elements of chain $chain follow [expr {$source == "NULL" ? "its port" : [$source getName]}]"
    }
    dict set successor $source $entry
  }
  set traced {}
  set source NULL
  while {[dict exists $successor $source] && [llength $traced] <= [llength $entries]} {
    set entry [dict get $successor $source]
    lappend traced $entry
    set source [lindex $entry 1]
  }
  if {[llength $traced] != [llength $entries]} {
    error "scan: chain $chain runs through [llength $traced] of its [llength $entries] recorded elements in the netlist"
  }
  if {$traced ne $entries} {
    incr retraced
  }
  dict set chains $chain $traced
}
puts "scan: [dict size $chains] chains traced, $retraced of them in another order than the record"

# Read the core clock's fast arrival at every clock pin, by the timer's
# names, which drop the escapes of the database's
load_built_modes $func_mode
estimate_parasitics -placement
set fast_scene ${func_mode}_fast
foreach row [clock_pin_latencies $scan_domain $fast_scene] {
  lassign $row pin early late
  set pin_arrival($pin) [list $early $late]
}

# Return the nets of the tree from a leaf up to its root, through buffers
# and clock gates
proc tree_path {net} {
  set path [list [$net getName]]
  while {1} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
    lappend path [$net getName]
  }
  return $path
}

# Note each flop's place and leaf, each leaf's mean arrival and its path
# up the tree
foreach chain [dict keys $chains] {
  foreach entry [dict get $chains $chain] {
    lassign $entry domain inst
    if {$domain ne $scan_domain} {
      continue
    }
    set box [$inst getBBox]
    set flop_x($inst) [expr {([$box xMin] + [$box xMax]) / 2}]
    set flop_y($inst) [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    set flop_leaf($inst) $leaf
    set pin [string map {\\ {}} [$inst getName]]/CLK
    if {![info exists pin_arrival($pin)]} {
      error "scan: no arrival of $scan_domain at $pin in $fast_scene"
    }
    lappend leaf_pins($leaf) $pin_arrival($pin)
    if {![info exists leaf_path($leaf)]} {
      set leaf_path($leaf) [tree_path $net]
    }
  }
}
foreach leaf [array names leaf_pins] {
  set count [llength $leaf_pins($leaf)]
  set leaf_early($leaf) [expr {[tcl::mathop::+ {*}[lmap pair $leaf_pins($leaf) {lindex $pair 0}]] / $count}]
  set leaf_late($leaf) [expr {[tcl::mathop::+ {*}[lmap pair $leaf_pins($leaf) {lindex $pair 1}]] / $count}]
}
set lates [lmap leaf [array names leaf_late] {set leaf_late($leaf)}]
puts [format "scan: %d flops on %d leaves of %s, which it reaches at %.1f to %.1f ps in %s" [array size flop_leaf] \
  [llength $lates] $scan_domain [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] $fast_scene]

# Read the spread between late and early arrival at the output of each
# tree cell above the leaves, which hold analysis credits back to a link
# whose flops share the cell
foreach leaf [array names leaf_path] {
  foreach net [lrange $leaf_path($leaf) 1 end] {
    if {[info exists node_credit($net)]} {
      continue
    }
    set driver [net_driver [$block findNet $net]]
    set pin [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
    lassign [clock_arrival $scan_domain $pin $fast_scene] early late
    set node_credit($net) [expr {$late - $early}]
  }
}
puts "scan: [array size node_credit] tree cells above the leaves"

# Return how much later a leaf's flops may be clocked than another's in
# hold analysis, late against early, less the reconvergence credit of the
# tree path that they share
# The derates below the cell where two leaves part count against a link
# between them, about 11 ps at the fast corner where they part three levels
# up, so such a link can miss hold even where their mean arrivals are equal.
proc exposure {from to} {
  global leaf_path leaf_early leaf_late node_credit
  foreach net [lrange $leaf_path($from) 1 end] {
    if {$net in $leaf_path($to)} {
      return [expr {$leaf_late($to) - $leaf_early($from) - $node_credit($net)}]
    }
  }
  return [expr {$leaf_late($to) - $leaf_early($from)}]
}

# Return flops in the order of a walk from a point, each step to the
# nearest one left
proc walk_nearest {flops x y} {
  global flop_x flop_y
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs($flop_x($flop) - $x) + abs($flop_y($flop) - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    set x $flop_x($flop)
    set y $flop_y($flop)
  }
  return $order
}

# Return a run in a new order, leaf by leaf, with its first and last flop
# kept in place
# The next leaf is the one that the current leaf exposes least among those
# within the detour of the nearest leaf. The last flop's leaf waits for the
# end, so that the run still ends on that flop.
proc order_run {flops} {
  global flop_x flop_y flop_leaf leaf_late detour
  if {[llength $flops] <= 2} {
    return $flops
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups [dict create]
  foreach flop [lrange $flops 1 end-1] {
    dict lappend groups $flop_leaf($flop) $flop
  }
  set leaf $flop_leaf($first)
  set x $flop_x($first)
  set y $flop_y($first)
  set order [list $first]
  while {[dict size $groups] > 0} {
    if {[dict exists $groups $leaf]} {
      set next $leaf
    } else {
      set reach {}
      dict for {candidate members} $groups {
        if {$candidate eq $flop_leaf($last) && [dict size $groups] > 1} {
          continue
        }
        set nearest -1
        foreach flop $members {
          set distance [expr {abs($flop_x($flop) - $x) + abs($flop_y($flop) - $y)}]
          if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
          }
        }
        lappend reach [list $candidate $nearest]
      }
      set reach [lsort -integer -index 1 $reach]
      set limit [expr {[lindex $reach 0 1] + $detour}]
      set best_exposure ""
      foreach entry $reach {
        lassign $entry candidate distance
        if {$distance > $limit} {
          break
        }
        set value [exposure $leaf $candidate]
        if {$best_exposure eq "" || $value < $best_exposure} {
          set next $candidate
          set best_exposure $value
        }
      }
    }
    set members [walk_nearest [dict get $groups $next] $x $y]
    dict unset groups $next
    lappend order {*}$members
    set leaf $next
    set x $flop_x([lindex $members end])
    set y $flop_y([lindex $members end])
  }
  lappend order $last
  return $order
}

# Count the links of a chain between leaves, those to a later leaf, and
# the largest exposure of a link
proc leaf_links {entries} {
  global flop_leaf leaf_late scan_domain
  set across 0
  set later 0
  set worst 0.0
  set previous ""
  foreach entry $entries {
    lassign $entry domain inst
    if {$domain eq $scan_domain && $previous ne "" && $flop_leaf($previous) ne $flop_leaf($inst)} {
      incr across
      if {$leaf_late($flop_leaf($inst)) > $leaf_late($flop_leaf($previous))} {
        incr later
      }
      set worst [expr {max($worst, [exposure $flop_leaf($previous) $flop_leaf($inst)])}]
    }
    set previous [expr {$domain eq $scan_domain ? $inst : ""}]
  }
  return [list $across $later $worst]
}

# Allow a leaf up to half a cluster's diameter farther than the nearest
set detour [ord::microns_to_dbu [expr {$::env(CTS_CLUSTER_DIAMETER) / 2.0}]]

# Reorder each run of core clock flops of one edge
# Lockup latches, other domains and edge changes bound the runs, and every
# run keeps its ends, so the scan ports, lockup latches and scan_out buffers
# see the flops that they saw before.
set before_across 0
set before_later 0
set before_worst 0.0
set orders [dict create]
foreach chain [lsort -integer [dict keys $chains]] {
  set entries [dict get $chains $chain]
  lassign [leaf_links $entries] across later worst
  incr before_across $across
  incr before_later $later
  set before_worst [expr {max($before_worst, $worst)}]
  set order {}
  set run {}
  set run_edge ""
  foreach entry [concat $entries [list {end NULL}]] {
    lassign $entry domain inst
    set edge [expr {$domain eq $scan_domain ? [string index [[$inst getMaster] getName] 3] : ""}]
    if {[llength $run] > 0 && $edge ne $run_edge} {
      foreach flop [order_run $run] {
        lappend order [list $scan_domain $flop]
      }
      set run {}
    }
    if {$edge ne ""} {
      lappend run $inst
      set run_edge $edge
    } elseif {$domain ne "end"} {
      lappend order $entry
    }
  }
  if {[lsort [lmap entry $order {lindex $entry 1}]] ne [lsort [lmap entry $entries {lindex $entry 1}]]} {
    error "scan: chain $chain lost or gained an element in the new order"
  }
  dict set orders $chain $order
}
puts [format "scan: the netlist's order has %d links between leaves (%d of them to a later leaf), exposed up to %.1f ps" \
  $before_across $before_later $before_worst]

# Check that no chain ends on a synchronizer's first stage
dict for {chain order} $orders {
  set last [lindex $order end 1]
  if {[string match $::env(SYNC_FIRST_STAGE) [$last getName]]} {
    error "scan: chain $chain ends on [$last getName]"
  }
}

# Return the scan output of a flop or lockup latch
proc scan_output {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm == "NULL"} {
    set iterm [$inst findITerm Q]
  }
  return $iterm
}

# Move each SI whose predecessor changed onto that predecessor's output
set moved 0
set vacated {}
dict for {chain entries} $chains {
  set previous NULL
  foreach entry $entries {
    set old_previous([lindex $entry 1]) $previous
    set previous [lindex $entry 1]
  }
}
dict for {chain order} $orders {
  for {set index 1} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index 1]
    set previous [lindex $order [expr {$index - 1}] 1]
    if {$old_previous($inst) eq $previous} {
      continue
    }
    if {[$inst findITerm SI] == "NULL"} {
      error "scan: [$inst getName] follows a new flop but has no SI"
    }
    set si [$inst findITerm SI]
    lappend vacated [[$si getNet] getName]
    $si disconnect
    $si connect [[scan_output $previous] getNet]
    incr moved
  }
}

# Remove the buffers that the old links leave without loads
# Placement repair may have buffered a scan link. Such a buffer feeds SI
# pins alone, so one without loads carried nothing else.
set removed 0
while {[llength $vacated] > 0} {
  set vacated [lassign $vacated name]
  set net [$block findNet $name]
  if {$net == "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver == "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set buffer [$driver getInst]
  lappend vacated [[[$buffer findITerm A] getNet] getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
}
puts "scan: $moved SI pins moved, $removed repair buffers left without loads removed"

# Record the new order
set record [open $record_path w]
foreach chain [lsort -integer [dict keys $orders]] {
  foreach entry [dict get $orders $chain] {
    lassign $entry domain inst
    puts $record "$chain $domain [$inst getName]"
  }
}
close $record

# Report the links between leaves
set after_across 0
set after_later 0
set lines {}
foreach chain [lsort -integer [dict keys $orders]] {
  set order [dict get $orders $chain]
  lassign [leaf_links $order] across later worst
  incr after_across $across
  incr after_later $later
  set flops [llength [lmap entry $order {expr {[lindex $entry 0] eq "lockup" ? [continue] : 1}}]]
  lappend lines [format "scan: chain %d has %d flops, %d links between leaves, exposed up to %.1f ps" \
    $chain $flops $across $worst]
}
puts "scan: chains re-stitched leaf by leaf, $after_across links between leaves ($after_later of them to a later leaf)"
puts [join $lines \n]
