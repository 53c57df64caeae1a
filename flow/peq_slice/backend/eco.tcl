# peq_slice functional ECO: the clip-indicator register

# The gate-level change has two parts. The new registers (CLIP's flags,
# its target bit and the activation flags' pipeline) come with their input
# cones, copied gate for gate from the synthesis of the patched RTL by
# scripts/eco_cones.py: the cones end at registers, which keep their names
# in both netlists, so each cone is joined to the released registers'
# outputs. The registers whose next state the patch changes answer CLIP
# ahead of every other target, and that part is written out below by hand:
# a gate in front of each D pin that takes the released D unless CLIP is
# being answered. Equivalence with the patched RTL's synthesis proves both.

source $::env(FLOW_DIR)/peq_slice/backend/common.tcl

read_db $::env(ECO_START)
load_built_modes [mode_names]
set_wire_values
set_clock_wire_values
set_upper_layer_values
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set level_dir $::env(LEVEL_DIR)
set func_mode [lindex [mode_names] 0]

# Return an instance by name, failing if it is missing
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst == "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Return the net on a pin, failing if there is none
proc pin_net {name pin} {
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "eco: $name/$pin is unconnected"
  }
  return [$iterm getNet]
}

# Return a net by name, failing if it is missing
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net == "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Return a name as the database keeps it, with its brackets escaped as in
# the released names, so that DEF and SPEF read them as one name
proc db_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

# Make a cell with its pins on the given nets ({pin net ...})
proc add_cell {name master connections} {
  set name [db_name $name]
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master == "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
  if {$inst == "NULL"} {
    error "eco: instance $name exists"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_added $inst
  return $inst
}

# Make a net, failing if the name is taken
proc add_net {name} {
  set name [db_name $name]
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net == "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

# Connect a pin to a net that the flow may have marked dont_touch (the scan
# enable tree's), keeping the mark
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Note a released net whose pins change, so that it is routed again
proc touch_net {net} {
  dict set ::eco_touched [$net getName] $net
}

# Print the worst setup slack at the east output ports in each scene
proc report_port_slack {stage} {
  foreach corner {slow fast} {
    set scene ${::func_mode}_$corner
    set path [lindex [find_timing_paths -path_delay max -scene $scene -to [get_ports {out_valid out_data[*]}]] 0]
    puts [format "eco: %s, %s setup slack to the east output ports %.1f ps" $stage $scene [get_property $path slack]]
  }
}

# Time the released layout on its own parasitics
read_spef $::env(ECO_START_SPEF)
report_scene_slack "released"
report_port_slack "released"

# Keep the released cells' places and states
set released {}
set released_places {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
  dict set released_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# Print how many released cells have left their places
proc report_moved {stage} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::released_places $name] && [dict get $::released_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  puts "eco: $stage, [llength $moved] released cells moved [lrange $moved 0 4]"
}

# Take out the fill, whose sites the new cells take; the gaps are filled again at the end
remove_fillers
global_route -start_incremental
set eco_added {}
set eco_touched {}

# Add the new registers as scan flops, and the gates of their cones
source $::env(ECO_PATCH)
foreach {name master reference} $eco_registers {
  set twin [scan_twin $master]
  if {$twin == "NULL"} {
    error "eco: $master has no scan twin"
  }
  add_cell $name [$twin getName] {}
}
foreach {name master} $eco_gates {
  add_cell $name $master {}
}
foreach name $eco_nets {
  add_net $name
}
foreach {name pin net_name} $eco_connections {
  set net [find_net $net_name]
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: $name has no pin $pin"
  }
  $iterm connect $net
  if {![string match eco_net_* $net_name]} {
    touch_net $net
  }
}
puts "eco: [expr {[llength $eco_registers] / 3}] registers and [expr {[llength $eco_gates] / 2}] gates from the patched synthesis"

# Answer CLIP: while the register file executes a CLIP access, keep is low,
# and the acknowledge, response, read data and state registers take CLIP's
# answer in place of their released next state
set regfile u_regfile
proc register_pin {name} {
  return [pin_net $name QN]
}
set reset_n [register_pin {u_core_reset_tree.unit_rst_n[0]$_DFF_P_}]
set front_reset_n [register_pin {u_axi_reset_tree.unit_rst_n$_DFF_P_}]
set state_0 [register_pin "$regfile.state\[0\]\$_DFFE_PP_"]
set state_1 [register_pin "$regfile.state\[1\]\$_DFFE_PP_"]
set target_clip [register_pin "$regfile.target_q\[9\]\$_DFFE_PP_"]
set strobe_full [register_pin "$regfile.strobe_full_q\$_DFFE_PP_"]

# Decode the access: each register output here is inverted
set state_1_high [add_net eco_state_1]
add_cell $regfile.eco_state_1 INVx1_ASAP7_75t_R [list A $state_1 Y $state_1_high]
set keep [add_net eco_clip_keep]
add_cell $regfile.eco_clip_keep OR5x1_ASAP7_75t_R [list A $reset_n B $front_reset_n C $state_0 D $state_1_high \
  E $target_clip Y $keep]
set strobe_full_high [add_net eco_strobe_full]
add_cell $regfile.eco_strobe_full INVx1_ASAP7_75t_R [list A $strobe_full Y $strobe_full_high]

# Put a gate in front of a register's D pin ({pin net ...} besides the
# released D on pin A2 or A, and the output)
proc gate_register {register master pins} {
  set iterm [[find_instance $register] findITerm D]
  set released_d [$iterm getNet]
  if {$released_d == "NULL"} {
    error "eco: $register/D is unconnected"
  }
  touch_net $released_d
  set new_d [add_net "eco_d_[llength $::eco_added]"]
  $iterm disconnect
  $iterm connect $new_d
  set local [string map {$ _} [lindex [split $register .] end]]
  add_cell "[join [lrange [split $register .] 0 end-1] .].eco_d_$local" $master \
    [concat [string map [list RELEASED $released_d] $pins] [list Y $new_d]]
}

# Registers whose answer is zero: read data above bit 7, the response's low
# bit (OKAY and SLVERR both have it clear) and the state, which returns to IDLE
set zeroed [list "$regfile.ack_resp\[0\]\$_DFFE_PP_" "$regfile.state\[0\]\$_DFFE_PP_" "$regfile.state\[1\]\$_DFFE_PP_"]
for {set bit 8} {$bit < 32} {incr bit} {
  lappend zeroed "$regfile.ack_rdata\[$bit\]\$_DFFE_PP_"
}
foreach register $zeroed {
  gate_register $register AND2x2_ASAP7_75t_R [list A RELEASED B $keep]
}

# Registers that load a value: the acknowledge toggle, SLVERR's high bit for
# a partial write, and the flags as read data
set loads [list "$regfile.ack_toggle\$_DFFE_PP_" [list NOR2x1_ASAP7_75t_R A $keep B [register_pin "$regfile.req_seen\$_DFFE_PP_"]] \
  "$regfile.ack_resp\[1\]\$_DFFE_PP_" [list NOR3x1_ASAP7_75t_R A $keep B [register_pin "$regfile.write_q\$_DFFE_PP_"] C $strobe_full_high]]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend loads "$regfile.ack_rdata\[$bit\]\$_DFFE_PP_" \
    [list NOR2x1_ASAP7_75t_R A $keep B [register_pin "$regfile.clip\[$bit\]\$_DFF_P_"]]
}
foreach {register answer} $loads {
  set value [add_net "eco_answer_[llength $eco_added]"]
  set local [string map {$ _} [lindex [split $register .] end]]
  add_cell "$regfile.eco_answer_$local" [lindex $answer 0] [concat [lrange $answer 1 end] [list Y $value]]
  gate_register $register AO21x1_ASAP7_75t_R [list A1 $keep A2 RELEASED B $value]
}
global_connect
puts "eco: [llength $eco_added] cells added"

# Place each new cell at the weighted mean place of the pins that it
# connects to, the new cells' own places found by rounds of averaging. A net
# weighs one over its other pins, and nets of more than 16 pins (the shift
# selects, which every field reads) are left out, so that each field's
# logic goes beside its own activation registers.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set added_names [lmap inst $eco_added {$inst getName}]
set is_added [dict create]
foreach inst $eco_added {
  dict set is_added [$inst getName] 1
}
set fixed [dict create]
set linked [dict create]
foreach inst $eco_added {
  set name [$inst getName]
  set points {}
  set partners {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others [llength [$net getITerms]]
    if {$others > 16 || $others < 2} {
      continue
    }
    set weight [expr {1.0 / ($others - 1)}]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $is_added [$other_inst getName]]} {
        lappend partners [list [$other_inst getName] $weight]
      } else {
        lappend points [concat [inst_center $other_inst] $weight]
      }
    }
  }
  dict set fixed $name $points
  dict set linked $name $partners
}
set core [$block getCoreArea]
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
set place [dict create]
foreach name $added_names {
  dict set place $name $core_center
}
for {set round 0} {$round < 40} {incr round} {
  foreach name $added_names {
    set sum_x 0.0
    set sum_y 0.0
    set sum_weight 0.0
    foreach point [dict get $fixed $name] {
      lassign $point x y weight
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      set sum_weight [expr {$sum_weight + $weight}]
    }
    foreach partner [dict get $linked $name] {
      lassign $partner partner_name weight
      lassign [dict get $place $partner_name] x y
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      set sum_weight [expr {$sum_weight + $weight}]
    }
    if {$sum_weight > 0} {
      dict set place $name [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
    }
  }
}
foreach inst $eco_added {
  lassign [dict get $place [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone, every released cell locked meanwhile. Two
# sites of padding each side keep the new cells from packing the free
# sites of the datapath full, which the router could not finish.
proc legalize_added {} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::released [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend added [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $added] -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
  detailed_placement
  set_placement_padding -instances [get_cells $added] -left 0 -right 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::released [$inst getName]]} {
      $inst setPlacementStatus [dict get $::released [$inst getName]]
    }
  }
}
legalize_added
report_moved "placed"

# Return the leaf nets of the clock tree that drives a pin, those that
# clock registers alone, with the sink count of each. A net that also feeds
# buffers lies higher in the tree, and one that also feeds an SRAM or a
# partition belongs to the advanced branches; both clock early.
proc tree_leaves {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    set branches 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
        incr branches
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        incr sinks
        set sink "[$inst getName]/CLK"
      } else {
        incr branches
      }
    }
    if {$sinks > 0 && $branches == 0} {
      lappend leaves [list $net $sinks $sink]
    }
  }
  return $leaves
}

# Return the net among candidates ({net count ...}) whose driver is nearest
# to an instance and that has fewer than a limit of loads
proc nearest_net {inst candidates limit} {
  lassign [inst_center $inst] x y
  set best NULL
  set best_distance 1e18
  foreach {net count} $candidates {
    if {$count >= $limit} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [inst_center [$driver getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == "NULL"} {
    error "eco: no net under $limit loads for [$inst getName]"
  }
  return [list $best [expr {$best_distance / [$::block getDbUnitsPerMicron]}]]
}

# Clock each new register from the nearest leaf of its clock's tree that
# has room for one more sink under the tree's cluster size, among the leaves
# whose clock arrives at the slow corner within a window around the leaves'
# median. The tree's advanced leaves, which clock the registers that feed
# the SRAMs up to 80 ps early, are left out, since a new flop there would
# widen the core_clk skew.
set leaf_counts [dict create]
foreach {name master reference} $eco_registers {
  if {![dict exists $leaf_counts $reference]} {
    set leaves [tree_leaves [[find_instance $reference] findITerm CLK]]
    set arrivals {}
    foreach leaf $leaves {
      lassign $leaf net sinks sink
      lappend arrivals [lindex [clock_arrival core_clk $sink ${func_mode}_slow] 1]
    }
    set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    set counts {}
    foreach leaf $leaves arrival $arrivals {
      lassign $leaf net sinks sink
      if {abs($arrival - $median) <= $::env(ECO_LEAF_WINDOW)} {
        lappend counts $net $sinks
      }
    }
    dict set leaf_counts $reference $counts
    puts [format "eco: the tree of %s has %d leaves, %d of them within %s ps of the median arrival %.1f ps" \
      $reference [llength $leaves] [expr {[llength $counts] / 2}] $::env(ECO_LEAF_WINDOW) $median]
  }
  set inst [find_instance $name]
  lassign [nearest_net $inst [dict get $leaf_counts $reference] $::env(CTS_CLUSTER_SIZE)] leaf distance
  join_net [$inst findITerm CLK] $leaf
  touch_net $leaf
  set counts [dict get $leaf_counts $reference]
  set index [lsearch -exact $counts $leaf]
  lset counts [expr {$index + 1}] [expr {[lindex $counts [expr {$index + 1}]] + 1}]
  dict set leaf_counts $reference $counts
  puts [format "eco: %s clocked by %s, %.1f um from its buffer" $name [$leaf getName] $distance]
}

# Tie each new scan enable to the nearest leaf of the scan enable tree
set enable_counts [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm != "NULL" && [$iterm getNet] != "NULL" && [dict exists $released [$inst getName]]} {
    dict incr enable_counts [$iterm getNet]
  }
}
set enable_candidates {}
dict for {net count} $enable_counts {
  lappend enable_candidates $net $count
}
foreach {name master reference} $eco_registers {
  set inst [find_instance $name]
  lassign [nearest_net $inst $enable_candidates $::env(SCAN_ENABLE_FANOUT)] net distance
  join_net [$inst findITerm SE] $net
  touch_net $net
}

# Put a new cell where a released one stands, for the legalizer to move it
# to the nearest free sites
proc place_beside {inst other} {
  $inst setLocation {*}[$other getLocation]
  $inst setPlacementStatus PLACED
}

# Stitch each unit's new flops into the nearest link of a chain between two
# core_clk flops, in order of distance
proc read_chains {path} {
  set chains {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    lassign [split $line " "] chain domain name
    lappend chains [list $chain $domain [string map {\\ {}} $name]]
  }
  close $stream
  return $chains
}
set chains [read_chains $::env(ECO_START_CHAINS)]
set groups [dict create]
foreach {name master reference} $eco_registers {
  dict lappend groups [lindex [split $name .] 0] $name
}
dict for {unit members} $groups {
  set xs {}
  set ys {}
  foreach name $members {
    lassign [inst_center [find_instance $name]] x y
    lappend xs $x
    lappend ys $y
  }
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best -1
  set best_distance 1e18
  for {set index 0} {$index < [llength $chains] - 1} {incr index} {
    lassign [lindex $chains $index] chain domain name
    lassign [lindex $chains [expr {$index + 1}]] next_chain next_domain next_name
    if {$chain ne $next_chain || $domain ne "core_clk" || $next_domain ne "core_clk"} {
      continue
    }
    lassign [inst_center [find_instance $name]] x1 y1
    lassign [inst_center [find_instance $next_name]] x2 y2
    set distance [expr {abs(($x1 + $x2) / 2.0 - $center_x) + abs(($y1 + $y2) / 2.0 - $center_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lassign [lindex $chains $best] chain domain before
  lassign [lindex $chains [expr {$best + 1}]] chain domain after

  # Order the members from the flop before the link, nearest first
  set order {}
  set left $members
  lassign [inst_center [find_instance $before]] x y
  while {[llength $left] > 0} {
    set nearest ""
    set nearest_distance 1e18
    foreach name $left {
      lassign [inst_center [find_instance $name]] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $name
        set nearest_distance $distance
      }
    }
    lappend order $nearest
    set left [lsearch -all -inline -exact -not $left $nearest]
    lassign [inst_center [find_instance $nearest]] x y
  }

  # Splice them in between the two flops. A buffer at each end of the
  # splice holds the link to the released flop, which may sit in the next
  # site, against hold at the fast corner.
  set input [[find_instance $after] findITerm SI]
  set net [$input getNet]
  touch_net $net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $input disconnect
  $net setDoNotTouch $held
  set link [add_net "eco_scan_${unit}_in"]
  set buffer [add_cell "$unit.eco_scan_in" $::env(ECO_SCAN_BUFFER) [list Y $link]]
  join_net [$buffer findITerm A] $net
  place_beside $buffer [find_instance $before]
  set net $link
  foreach name $order {
    join_net [[find_instance $name] findITerm SI] $net
    set net [pin_net $name QN]
  }
  set link [add_net "eco_scan_${unit}_out"]
  set buffer [add_cell "$unit.eco_scan_out" $::env(ECO_SCAN_BUFFER) [list A $net Y $link]]
  place_beside $buffer [find_instance $after]
  join_net $input $link
  set entries [lmap name $order {list $chain core_clk $name}]
  set chains [linsert $chains [expr {$best + 1}] {*}$entries]
  puts "eco: [llength $order] flops of $unit stitched into chain $chain between $before and $after"
}
set stream [open $level_dir/scan_chains.txt w]
foreach entry $chains {
  lassign $entry chain domain name
  puts $stream "$chain $domain [string map {[ \\[ ] \\]} $name]"
}
close $stream

# Time the change on placement estimates
estimate_parasitics -placement
report_scene_slack "eco placed"
report_port_slack "eco placed"

# Repair only what the change disturbed: released cells, and released nets
# whose pins are unchanged, are left alone
set untouched_nets {}
foreach net [$block getNets] {
  if {![dict exists $eco_touched [$net getName]] && ![string match eco_* [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    lappend untouched_nets [$net getName]
  }
}
set released_names [dict keys $released]
set_dont_touch [get_cells $released_names]
set_dont_touch [get_nets $untouched_nets]
set before_repair [llength [$block getInsts]]

# Lock the released cells here too, since repair legalizes what it inserts
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
repair_design
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
unset_dont_touch [get_cells $released_names]
unset_dont_touch [get_nets $untouched_nets]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && [lsearch -exact $added_names [$inst getName]] < 0} {
    lappend eco_added $inst
    lappend added_names [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        touch_net [$iterm getNet]
      }
    }
  }
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"
report_moved "repair"
legalize_added
report_moved "repaired"
report_scene_slack "eco repaired"

# Route the new nets, and complete the released nets whose pins changed
# from what is left of their wires
puts "eco: [dict size $eco_touched] released nets changed"
global_route -end_incremental -congestion_report_file $level_dir/congestion.rpt
set drc_report $level_dir/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set violations [count_markers $drc_report]
set antennas [check_antennas]
puts "route: $violations violations and $antennas antenna violations after the ECO's routing"
report_moved "routed"
write_db $level_dir/routed.odb
if {$violations > 0 || $antennas > 0} {
  error "route: the ECO's routing left $violations violations and $antennas antenna violations, listed in $drc_report"
}

# List the cells that the ECO added
set stream [open $level_dir/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $stream

# Fill the gaps again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# Write the layout before extraction, which drops the router's patches
report_moved "filled"
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $level_dir/final.v

# Extract and time the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/final.spef
read_spef $level_dir/final.spef
report_scene_slack "eco final"
report_port_slack "eco final"

# Report the worst paths into the new registers and the answered ones
set endpoints [concat [lmap {name master reference} $eco_registers {format %s/D $name}] \
  [lmap register [concat $zeroed [dict keys $loads]] {format %s/D $register}]]
foreach corner {slow fast} {
  report_checks -path_delay max -scene ${func_mode}_$corner -to [get_pins $endpoints] -format full_clock_expanded
  report_checks -path_delay min -scene ${func_mode}_$corner -to [get_pins $endpoints] -format full_clock_expanded
}
