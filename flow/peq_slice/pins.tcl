# peq_slice pin order

set block [ord::get_db_block]

# Find the macros
proc macro_boxes {master} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend boxes [list [$inst getName] [$inst getBBox]]
    }
  }
  lsort -dictionary -index 0 $boxes
}
set lane_boxes [macro_boxes peq_lane]
set history_boxes [macro_boxes fakeram_256x128]
set logic_x0 [ord::dbu_to_microns [[lindex $lane_boxes 0 1] xMax]]
set history_x0 [ord::dbu_to_microns [[lindex $history_boxes 0 1] xMin]]
set gap_y0 [ord::dbu_to_microns [[lindex $history_boxes 3 1] yMax]]
set gap_y1 [ord::dbu_to_microns [[lindex $history_boxes 1 1] yMin]]

# Place the lane pins on the west edge
# Each top pin is put level with the partition pin that it feeds, so the
# lane's wires cross the west strip straight and alike. The partition must
# already have fwd_clk in the middle of its 13 data pins.
foreach pair $lane_boxes {
  set lane_inst [$block findInst [lindex $pair 0]]
  regexp {(\d+)$} [$lane_inst getName] -> lane
  set data_ys {}
  foreach iterm [$lane_inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^lane_data\[(\d+)\]$} $pin -> bit]} {
      set port "lane${lane}_data\[$bit\]"
    } elseif {$pin eq "lane_frame"} {
      set port lane${lane}_frame
    } elseif {$pin eq "fwd_clk"} {
      set port fwd_clk$lane
    } else {
      continue
    }
    set box [$iterm getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$pin eq "fwd_clk"} {
      set clock_y $y
    } else {
      lappend data_ys $y
    }
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
  }
  set above 0
  foreach y $data_ys {
    if {$y > $clock_y} {
      incr above
    }
  }
  if {[llength $data_ys] != 13 || $above < 6 || $above > 7} {
    error "pins: [$lane_inst getName]: fwd_clk has $above of [llength $data_ys] data pins above it, not the middle"
  }
}

# Collect ports by pattern
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq ""} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Put AXI, clocks and resets on the north edge, over the logic column
set north [ports s_axi_aw* s_axi_w* s_axi_b* axi_clk axi_rst_n core_clk core_rst_n s_axi_ar* s_axi_r*]
set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $logic_x0 $history_x0]
set_io_pin_constraint -pin_names $north -group -order

# Put the output stream and FEC trigger on the east edge
# They go on M6, every second track, centred on the gap between the north
# and south SRAMs. The SRAMs obstruct M1 to M4 only, so the wires reach the
# pins over them.
set east [ports fec_trigger out_valid out_data*]
set m6_pitch 0.064
set m6_offset 0.016
set east_pitch [expr {2 * $m6_pitch}]
set east_span [expr {([llength $east] - 1) * $east_pitch}]
set east_middle [expr {($gap_y0 + $gap_y1) / 2}]
set east_y [expr {$m6_offset + round(($east_middle - $east_span / 2 - $m6_offset) / $m6_pitch) * $m6_pitch}]
set die_x [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_y [ord::dbu_to_microns [[$block getDieArea] yMax]]
if {$east_y < 0 || $east_y + $east_span > $die_y} {
  error "pins: the east pins do not fit the east edge"
}
puts [format "pins: %d east pins on M6 from %.3f to %.3f um" [llength $east] $east_y [expr {$east_y + $east_span}]]
foreach port $east {
  place_pin -pin_name $port -layer M6 -location [list $die_x $east_y] -force_to_die_boundary
  set east_y [expr {$east_y + $east_pitch}]
}

# Put scan on the south edge, under the logic column
set south [ports scan_clk test_mode scan_en scan_in* scan_out*]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $logic_x0 $history_x0]
set_io_pin_constraint -pin_names $south -group -order

# Check that every port has a side
set sided [concat $north $east $south [ports fwd_clk* lane*]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $sided [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no side in the pin order"
  }
}

# Place the pins of the reviewed pin plan, where one is given. The pin
# placer puts each north and south group anywhere in its region by the
# netlist's pull, so without the plan a new netlist moves those pins.
if {$::env(PIN_PLAN) eq ""} {
  place_pins -hor_layers M4 -ver_layers M5
  return
}
set stream [open $::env(PIN_PLAN)]
set planned {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 8} {
    error "pins: $::env(PIN_PLAN): can't read '$line'"
  }
  lassign $fields item name direction layer x0 y0 x1 y1
  if {$item eq "item"} {
    continue
  } elseif {$item eq "size"} {
    set die [$block getDieArea]
    if {abs([ord::dbu_to_microns [$die dx]] - $x1) > 1e-6 || abs([ord::dbu_to_microns [$die dy]] - $y1) > 1e-6} {
      error "pins: the die is not the pin plan's $x1 x $y1 um"
    }
    continue
  } elseif {$item ne "pin"} {
    error "pins: $::env(PIN_PLAN): unknown row '$line'"
  }
  if {[$block findBTerm $name] == "NULL"} {
    error "pins: $name of the pin plan is not a port"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  lappend planned $name [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
}
close $stream

# Check every signal port against the plan, shape for shape
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $planned $name]} {
    error "pins: port $name is not in the pin plan"
  }
  set box [$bterm getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [dict get $planned $name]} {
    error "pins: $name is at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]], not where the pin plan puts it"
  }
  incr count
}
puts "pins: $count pins placed as the pin plan $::env(PIN_PLAN) gives them"
