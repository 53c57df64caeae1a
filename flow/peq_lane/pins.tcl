# Lane partition pin order

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Pins sit on M4 tracks along the west and east edges
set pin_layer M4
set track_offset 0.012
set track_pitch 0.048

# Return the ports that match a pattern, by bus name, highest bit first
proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set base $name
      set index 0
      regexp {^(.*)\[([0-9]+)\]$} $name -> base index
      lappend bits [list $base $index $name]
    }
  }
  set bits [lsort -dictionary -index 0 [lsort -integer -decreasing -index 1 $bits]]
  return [lmap bit $bits {lindex $bit 2}]
}

# Place groups of pins from y downwards, with a wider gap between groups
proc stack_down {groups x y pitch gap} {
  global pin_layer track_offset track_pitch
  foreach names $groups {
    foreach name $names {
      set track [expr {round(($y - $track_offset) / $track_pitch)}]
      place_pin -pin_name $name -layer $pin_layer \
        -location [list $x [expr {$track_offset + $track * $track_pitch}]] -force_to_die_boundary
      set y [expr {$y - $pitch}]
    }
    set y [expr {$y + $pitch - $gap}]
  }
}

# Return the height of a stack of groups
proc stack_height {groups pitch gap} {
  set height [expr {-$gap}]
  foreach names $groups {
    set height [expr {$height + ([llength $names] - 1) * $pitch + $gap}]
  }
  return $height
}

# West edge: the lane, with fwd_clk in the middle of its 13 data pins
set lane_pitch 0.48
set lane_data [port_bits lane_data*]
set west [list [concat [port_bits lane_frame] [lrange $lane_data 0 5] [port_bits fwd_clk] [lrange $lane_data 6 end]]]
stack_down $west 0 [expr {$die_height / 2 + [stack_height $west $lane_pitch 0] / 2}] $lane_pitch 0

# East edge: the partial sums across the middle, the kernel writes and
# alignment above them, the samples, clock, reset and scan below
set group_gap 0.48
set edge_margin 0.5
set partial_sums [list [port_bits ps_*]]
set above [list [port_bits kw_*] [port_bits al_*]]
set below [list [port_bits smp_*] [port_bits core_clk] [port_bits rst_n] [port_bits test_mode] \
  [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]]
set east [concat $above $partial_sums $below]

# Space them by whole tracks, at most four, so that they fit the edge
set east_pins [llength [concat {*}$east]]
set room [expr {$die_height - 2 * $edge_margin - ([llength $east] - 1) * $group_gap}]
set east_pitch [expr {min(4, floor($room / ($east_pins - 1) / $track_pitch)) * $track_pitch}]
if {$east_pitch < $track_pitch} {
  error "pins: $east_pins pins do not fit the east edge"
}

set sums_top [expr {$die_height / 2 + [stack_height $partial_sums $east_pitch 0] / 2}]
set east_top [expr {$sums_top + $group_gap + [stack_height $above $east_pitch $group_gap]}]
set east_bottom [expr {$east_top - [stack_height $east $east_pitch $group_gap]}]
if {$east_top > $die_height - $edge_margin || $east_bottom < $edge_margin} {
  set east_top [expr {$die_height - $edge_margin}]
}
stack_down $east $die_width $east_top $east_pitch $group_gap

# Every port must have a place in this order
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin == "" || [$pin getPlacementStatus] == "NONE"} {
    error "pins: port [$bterm getName] has no place in the pin order"
  }
}
