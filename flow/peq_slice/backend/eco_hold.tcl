# peq_slice hold ECO on the routed layout

source $::env(FLOW_DIR)/peq_slice/backend/common.tcl

read_db $::env(LEVEL_DIR)/routed.odb
load_built_modes [mode_names]
set_wire_values
set_clock_wire_values
set_upper_layer_values
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set level_dir $::env(LEVEL_DIR)

# Time the routed wires as extracted
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/routed.spef
read_spef $level_dir/routed.spef
report_scene_slack "routed"

# Return the worst slack of a kind at a pin in one scene
proc pin_slack {kind pin scene} {
  set paths [find_timing_paths -path_delay $kind -scene $scene -to $pin]
  if {[llength $paths] == 0} {
    return 1e6
  }
  get_property [lindex $paths 0] slack
}

# Collect the cell pins whose hold slack at the fast corner is under the margin
# The repair on global routes holds a margin of a few ps, and sign-off's
# extraction gave up to 8 ps less hold than the flow's on the scan inputs'
# first flops, so the routed layout is held to a wider margin here. A pin is
# taken only where its setup slack at the slow corner can pay for a buffer.
set margin $::env(ECO_HOLD_MARGIN)
set setup_floor $::env(ECO_SETUP_FLOOR)
set targets [dict create]
set refused {}
foreach mode [mode_names] {
  foreach path [find_timing_paths -path_delay min -scene ${mode}_fast -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $targets $name]} {
      continue
    }
    set setup [tcl::mathfunc::min {*}[lmap each [mode_names] {pin_slack max $pin ${each}_slow}]]
    set hold [get_property $path slack]
    if {$setup < $setup_floor} {
      lappend refused [format "%s (hold %.1f ps, setup %.1f ps)" $name $hold $setup]
      continue
    }
    dict set targets $name $hold
  }
}
puts [format "eco: %d pins under %.1f ps of hold at the fast corner, %d refused for setup" \
  [expr {[dict size $targets] + [llength $refused]}] $margin [llength $refused]]
foreach line $refused {
  puts "eco: refused $line"
}

# Record every placed cell, so that the edit can be seen to move none
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}

# Fix every routed cell, so that legalizing moves the new buffers alone
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}

# Put a hold buffer in front of each pin
global_route -start_incremental
set touched {}
set count 0
dict for {name hold} $targets {
  set iterm [lindex [sta::sta_to_db_pin [get_pins $name]] 0]
  if {$iterm == "NULL" || $iterm eq ""} {
    error "eco: no pin $name in the database"
  }
  lappend touched [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list $name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name hold_eco_[incr count] -net_name hold_eco_net_$count]
  set inst [$block findInst [get_full_name $buffer]]
  lappend touched [[$inst findITerm Y] getNet]
  puts [format "eco: %s, hold %.1f ps, buffered by %s" $name $hold [$inst getName]]
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# Check that only the new buffers moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "eco: legalizing the buffers moved [llength $moved] routed cells, such as [lindex $moved 0]"
}

# Route the touched nets again from nothing, and the rest stays
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $level_dir/congestion_eco.rpt
set drc_report $level_dir/route_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set violations [count_markers $drc_report]
set antennas [check_antennas]
puts "eco: $count hold buffers, $violations violations and $antennas antenna violations after routing"
write_db $level_dir/routed_eco.odb
if {$violations > 0 || $antennas > 0} {
  error "eco: routing left $violations violations and $antennas antenna violations, listed in $drc_report"
}

# Time the result as extracted
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/routed_eco.spef
read_spef $level_dir/routed_eco.spef
report_scene_slack "eco"
