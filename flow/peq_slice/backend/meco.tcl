# peq_slice metal-only ECO: TRIGGER_MISSED on spare cells

# No cell is added, removed, moved or resized. The two new registers and
# their next-state logic come from the patched RTL's synthesis (the cone
# copy), and the read term sits in front of the chosen read-data register's
# D pin. The synthesized AND3 and AO32 have no spare master, so the logic is
# written below in the spare clusters' gates by hand, and the equivalence
# check against the patched synthesis proves it.

source $::env(FLOW_DIR)/peq_slice/backend/common.tcl

read_db $::env(ECO_START)
load_built_modes [mode_names]
set_wire_values
set_clock_wire_values
set_upper_layer_values
set block [ord::get_db_block]
set level_dir $::env(LEVEL_DIR)
set func_mode [lindex [mode_names] 0]

# Return an instance by name, failing if it is missing
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst == "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst == "NULL"} {
    error "meco: no instance $name"
  }
  return $inst
}

# Return the net on a pin, failing if there is none
proc pin_net {name pin} {
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "meco: $name/$pin is unconnected"
  }
  return [$iterm getNet]
}

# Return a pin's place in DBU
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the copy of a signal nearest to a place: the net itself or the
# output of a buffer that it drives, directly or through other buffers
proc nearest_copy {net x y} {
  set best $net
  set best_distance ""
  set queue [list $net]
  while {[llength $queue] > 0} {
    set candidate [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [pin_place $iterm] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $best
}

# Note a net whose pins change, so that its wires are routed again
proc touch_net {net} {
  dict set ::meco_touched [$net getName] $net
}

# Connect a spare's pin to a net, leaving the tie or the net it had
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "meco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old != "NULL"} {
    if {$old eq $net} {
      return
    }
    touch_net $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch_net $net
}

# Make a net for a new signal
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net == "NULL"} {
    error "meco: net $name exists"
  }
  return $net
}

# Time the base on its own parasitics
read_spef $::env(ECO_START_SPEF)
report_scene_slack "base"
set read_register "u_regfile.ack_rdata\[$::env(MECO_READ_BIT)\]\$_DFFE_PP_"
set read_pin [get_pins "[[find_instance $read_register] getName]/D"]
foreach corner {slow fast} {
  set scene ${func_mode}_$corner
  puts [format "meco: base, %s slack at the read-data register's D: setup %.1f ps, hold %.1f ps" $scene \
    [get_property [lindex [find_timing_paths -path_delay max -scene $scene -to $read_pin] 0] slack] \
    [get_property [lindex [find_timing_paths -path_delay min -scene $scene -to $read_pin] 0] slack]]
}

# Keep every cell's master, place and status
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental
set meco_touched [dict create]

# Read the cone copy: the new registers and the released nets that their
# next state reads
source $::env(ECO_PATCH)
set cone_registers [lmap {name master reference} $eco_registers {set name}]
set cone_reads {}
foreach {name pin net} $eco_connections {
  if {![string match eco_net_* $net] && $net ni $cone_reads} {
    lappend cone_reads $net
  }
}
puts "meco: cone copy gives registers [join $cone_registers {, }] reading [join [lsort $cone_reads] {, }]"

# Released signals, each by the register output that makes it
set history u_history
set regfile u_regfile
set released_outputs [dict create \
  seen_n "$history.fec_seen\$_SDFF_PP0_" \
  frozen_n "$history.frozen\$_DFFE_PP_" \
  history_reset "u_core_reset_tree.unit_rst_n\[2\]\$_DFF_P_" \
  release_n "$regfile.release_req\$_DFF_P_" \
  target_n "$regfile.target_q\[4\]\$_DFFE_PP_" \
  state_0_n "$regfile.state\[0\]\$_DFFE_PP_" \
  state_1_n "$regfile.state\[1\]\$_DFFE_PP_" \
  regfile_reset "u_core_reset_tree.unit_rst_n\[0\]\$_DFF_P_" \
  clip_n "$regfile.target_q\[9\]\$_DFFE_PP_"]
set signal [dict create]
dict for {name register} $released_outputs {
  dict set signal $name [pin_net $register QN]
}

# The read-data registers' load enable: the select of the AO32 that feeds
# the chosen register's D (the new value with the enable, the register's
# own value with its complement), traced back through its buffers
set read_register "u_regfile.ack_rdata\[$::env(MECO_READ_BIT)\]\$_DFFE_PP_"
set mux [[[[find_instance $read_register] findITerm D] getNet] getFirstOutput]
if {$mux == "NULL" || ![string match AO32x* [[[$mux getInst] getMaster] getName]] || \
    [[[$mux getInst] findITerm A2] getNet] ne [[[$mux getInst] findITerm A3] getNet]} {
  error "meco: the read-data register's D is not fed by an AO32 load mux"
}
set enable [[[$mux getInst] findITerm A2] getNet]
while {[set driver [$enable getFirstOutput]] != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
  set enable [[[$driver getInst] findITerm A] getNet]
}
dict set signal enable $enable
puts "meco: load enable of the read-data registers is [$enable getName]"

# The hand mapping must read what the cone copy reads
set mapped_reads [lsort [lmap name {seen_n frozen_n history_reset release_n} {[dict get $signal $name] getName}]]
if {$mapped_reads ne [lsort $cone_reads]} {
  error "meco: the cone copy reads [lsort $cone_reads], the mapping [join $mapped_reads {, }]"
}
if {[llength $cone_registers] != 2} {
  error "meco: the cone copy gives [llength $cone_registers] registers, the mapping two"
}

# Spare cells: the trigger logic and the read term's last gates beside the
# read-data register, the read qualification in the next cluster west
set near $::env(MECO_NEAR_CLUSTER)
set west $::env(MECO_WEST_CLUSTER)
foreach {role name} [list prev spare_${near}_sdfh_0 flag spare_${near}_sdfh_2 \
  seen spare_${near}_inv_0 event_n spare_${near}_nand2_0 live spare_${near}_nor2_0 \
  clear spare_${near}_nand2_1 next spare_${near}_aoi21_0 old_n spare_${near}_inv_1 \
  read spare_${near}_oai21_0 load_n spare_${near}_aoi22_0 flag_target spare_${west}_nor2_0 \
  state_reset spare_${west}_nor2_1 qualify_n spare_${west}_nand2_0 plain_n spare_${west}_nand2_1 \
  plain spare_${west}_inv_0] {
  dict set spare $role [find_instance $name]
}
dict for {role inst} $spare {
  [dict get $spare $role] setDoNotTouch 0
}

# Tap each released signal where it runs nearest to the spare that reads it
proc signal_at {name role} {
  lassign [pin_place [lindex [[dict get $::spare $role] getITerms] 0]] x y
  return [nearest_copy [dict get $::signal $name] $x $y]
}

# Previous sampled trigger
set seen [new_net meco_seen]
connect_pin [dict get $spare seen] A [signal_at seen_n seen]
connect_pin [dict get $spare seen] Y $seen
connect_pin [dict get $spare prev] D $seen
set prev_n [pin_net [[dict get $spare prev] getName] QN]
touch_net $prev_n

# TRIGGER_MISSED next state: (flag or event) while frozen, out of reset
# and not released
set event_n [new_net meco_event_n]
connect_pin [dict get $spare event_n] A $seen
connect_pin [dict get $spare event_n] B $prev_n
connect_pin [dict get $spare event_n] Y $event_n
set live [new_net meco_live]
connect_pin [dict get $spare live] A [signal_at frozen_n live]
connect_pin [dict get $spare live] B [signal_at history_reset live]
connect_pin [dict get $spare live] Y $live
set clear [new_net meco_clear]
connect_pin [dict get $spare clear] A $live
connect_pin [dict get $spare clear] B [signal_at release_n clear]
connect_pin [dict get $spare clear] Y $clear
set flag_n [pin_net [[dict get $spare flag] getName] QN]
touch_net $flag_n
set next [new_net meco_next]
connect_pin [dict get $spare next] A1 $flag_n
connect_pin [dict get $spare next] A2 $event_n
connect_pin [dict get $spare next] B $clear
connect_pin [dict get $spare next] Y $next
connect_pin [dict get $spare flag] D $next

# Read qualification, as the register file answers a read: the flag, the
# target HISTORY_CONTROL, EXECUTE and no CLIP access, core reset released,
# and the read-data registers' load enable, which covers the AXI reset and
# the accesses that wait. Without the enable and the CLIP term the term
# would differ from the RTL in target codes that are never loaded.
set flag_target [new_net meco_flag_target]
connect_pin [dict get $spare flag_target] A $flag_n
connect_pin [dict get $spare flag_target] B [signal_at target_n flag_target]
connect_pin [dict get $spare flag_target] Y $flag_target
set state_reset [new_net meco_state_reset]
connect_pin [dict get $spare state_reset] A [signal_at state_0_n state_reset]
connect_pin [dict get $spare state_reset] B [signal_at regfile_reset state_reset]
connect_pin [dict get $spare state_reset] Y $state_reset
set qualify_n [new_net meco_qualify_n]
connect_pin [dict get $spare qualify_n] A $flag_target
connect_pin [dict get $spare qualify_n] B $state_reset
connect_pin [dict get $spare qualify_n] Y $qualify_n
set plain_n [new_net meco_plain_n]
connect_pin [dict get $spare plain_n] A [signal_at state_1_n plain_n]
connect_pin [dict get $spare plain_n] B [signal_at clip_n plain_n]
connect_pin [dict get $spare plain_n] Y $plain_n
set plain [new_net meco_plain]
connect_pin [dict get $spare plain] A $plain_n
connect_pin [dict get $spare plain] Y $plain

# The AOI22 serves as a NAND2 of the enable, its second pair left on the tie
set load_n [new_net meco_load_n]
connect_pin [dict get $spare load_n] A1 $plain
connect_pin [dict get $spare load_n] A2 [signal_at enable load_n]
connect_pin [dict get $spare load_n] Y $load_n

# Read term in front of D: the released next state, or 1 when the read
# qualifies and the flag is set. The released D takes the fast B input.
set read_d_iterm [[find_instance $read_register] findITerm D]
set old_d [$read_d_iterm getNet]
set old_n [new_net meco_old_n]
connect_pin [dict get $spare old_n] A $old_d
connect_pin [dict get $spare old_n] Y $old_n
set new_d [new_net meco_read_d]
connect_pin [dict get $spare read] A1 $qualify_n
connect_pin [dict get $spare read] A2 $load_n
connect_pin [dict get $spare read] B $old_n
connect_pin [dict get $spare read] Y $new_d
touch_net $old_d
set held [$old_d isDoNotTouch]
$old_d setDoNotTouch 0
$read_d_iterm disconnect
$old_d setDoNotTouch $held
$read_d_iterm connect $new_d

dict for {role inst} $spare {
  [dict get $spare $role] setDoNotTouch 1
}
puts "meco: [dict size $spare] spare cells used, [dict size $meco_touched] nets touched"

# Hold that no cell changed
proc check_cells {stage} {
  set changed {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr count
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} {
      lappend changed "$name added"
    } elseif {[dict get $::base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
      lappend changed "$name changed"
    }
  }
  if {$count != [dict size $::base_cells]} {
    lappend changed "[expr {[dict size $::base_cells] - $count}] removed"
  }
  if {[llength $changed] > 0} {
    error "meco: $stage, cells changed: [lrange $changed 0 9]"
  }
  puts "meco: $stage, every cell kept its master and place"
}
check_cells "edited"

# Return the routed length of a list of nets, in um
proc wire_length {nets} {
  set length 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      incr length [$wire getLength]
    }
  }
  return [ord::dbu_to_microns $length]
}

# Route the touched nets again from nothing, and the rest stays
set base_length [wire_length [dict values $meco_touched]]
dict for {name net} $meco_touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $level_dir/congestion.rpt
set drc_report $level_dir/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set violations [count_markers $drc_report]
set antennas [check_antennas]
puts "route: $violations violations and $antennas antenna violations after the ECO's routing"
write_db $level_dir/routed.odb
if {$violations > 0 || $antennas > 0} {
  error "route: the ECO's routing left $violations violations and $antennas antenna violations, listed in $drc_report"
}
check_cells "routed"
puts [format "meco: touched nets' wire %.1f um on the base, %.1f um routed" $base_length [wire_length [dict values $meco_touched]]]

# List the used spares with their roles
set stream [open $level_dir/eco_cells.txt w]
dict for {role inst} $spare {
  lassign [$inst getLocation] x y
  puts $stream [format "%s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $role \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $stream
set stream [open $level_dir/touched_nets.txt w]
foreach name [lsort [dict keys $meco_touched]] {
  puts $stream $name
}
close $stream

# Write the layout
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $level_dir/final.v

# Extract and time the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/final.spef
read_spef $level_dir/final.spef
report_scene_slack "eco final"
set endpoints [list $read_pin [get_pins "[[dict get $spare flag] getName]/D"] [get_pins "[[dict get $spare prev] getName]/D"]]
foreach corner {slow fast} {
  set scene ${func_mode}_$corner
  foreach pin $endpoints {
    puts [format "meco: final, %s slack at %s: setup %.1f ps, hold %.1f ps" $scene [get_full_name $pin] \
      [get_property [lindex [find_timing_paths -path_delay max -scene $scene -to $pin] 0] slack] \
      [get_property [lindex [find_timing_paths -path_delay min -scene $scene -to $pin] 0] slack]]
  }
  report_checks -path_delay max -scene $scene -to $endpoints -format full_clock_expanded
  report_checks -path_delay min -scene $scene -to $endpoints -format full_clock_expanded
}
