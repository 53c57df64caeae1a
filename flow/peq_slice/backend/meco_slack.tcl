# peq_slice reserved read bits on the base

source $::env(FLOW_DIR)/peq_slice/backend/common.tcl

read_db $::env(MECO_START)
load_built_modes [mode_names]
read_spef $::env(MECO_START_SPEF)
set block [ord::get_db_block]
set func_mode [lindex [mode_names] 0]

# Find the spare clusters' centres
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list $x $y]
  }
}
if {[dict size $clusters] == 0} {
  error "meco: the base has no spare cells"
}
set centres [dict create]
dict for {cluster places} $clusters {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  dict set centres $cluster [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

# Return the slack of the worst path to a pin in a scene, in ps
proc pin_slack {pin kind scene} {
  set path [lindex [find_timing_paths -path_delay $kind -scene $scene -to [get_pins $pin]] 0]
  if {$path eq ""} {
    error "meco: no $kind path to $pin in $scene"
  }
  return [list [get_property $path slack] [get_property [get_property $path startpoint] full_name]]
}

# Time each reserved bit's read-data register at its D pin
set regfile u_regfile
foreach bit $::env(MECO_BITS) {
  set name "$regfile.ack_rdata\[$bit\]\$_DFFE_PP_"
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst == "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst == "NULL"} {
    error "meco: no register $name"
  }
  set pin "[$inst getName]/D"
  set slacks {}
  foreach corner {slow fast} {
    set scene ${func_mode}_$corner
    lassign [pin_slack $pin max $scene] setup start
    lassign [pin_slack $pin min $scene] hold
    lappend slacks $setup $hold
  }

  # Find the gate that drives D, and its slew at the slow corner
  set data_net [[$inst findITerm D] getNet]
  set driver ""
  foreach iterm [$data_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_pin [[$iterm getMTerm] getName]
    }
  }
  if {$driver eq ""} {
    error "meco: nothing drives $pin"
  }
  set slew [get_property [get_pins $pin] slew_max_rise]

  # Find the nearest spare cluster
  lassign [$inst getLocation] x y
  set best ""
  dict for {cluster centre} $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $cluster $distance]
    }
  }
  lassign $slacks setup_slow hold_slow setup_fast hold_fast
  puts [format "meco: bit %d register %s setup_ss %.1f setup_ff %.1f hold_ss %.1f hold_ff %.1f driver %s %s/%s slew_ss %.1f start %s cluster %d distance_um %.1f at %.2f %.2f" \
    $bit [$inst getName] $setup_slow $setup_fast $hold_slow $hold_fast \
    [[$driver getMaster] getName] [$driver getName] $driver_pin $slew $start \
    [lindex $best 0] [ord::dbu_to_microns [lindex $best 1]] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
