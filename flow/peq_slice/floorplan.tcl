# peq_slice floorplan

set_thread_count 4
set block [ord::get_db_block]

# Round up or down to a multiple of step
proc ceil_to {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
proc floor_to {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# List the instances of a master, sorted by name
proc instances_of {master count} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend named [list [$inst getName] $inst]
    }
  }
  if {[llength $named] != $count} {
    error "floorplan: expected $count instances of $master, found [llength $named]"
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# Find the partitions and SRAMs
set lanes [instances_of peq_lane 4]
set bank [lindex [instances_of fakeram7_64x256 1] 0]
set history [instances_of fakeram_256x128 4]
foreach name {lane bank history} inst [list [lindex $lanes 0] $bank [lindex $history 0]] {
  set master [$inst getMaster]
  set ${name}_w [ord::dbu_to_microns [$master getWidth]]
  set ${name}_h [ord::dbu_to_microns [$master getHeight]]
}
puts [format "floorplan: partition %.3f x %.3f um, kernel bank %.3f x %.3f um, history SRAM %.3f x %.3f um" \
  $lane_w $lane_h $bank_w $bank_h $history_w $history_h]

# Derive the outline
# The width adds up the west strip (4.32 um), a partition, the logic column
# (41 um), two history columns of a 7 um pin channel and a 16.72 um SRAM,
# and 2.16 um to the east die edge. The core height is the larger of the
# partition column (four partitions and three channels) and two 84 um
# history SRAMs with the 34 um middle band, rounded up to 2.16 um, and the
# die adds 2.16 um above and below. The core's north and south edges then
# lie on multiples of 2.16 um (8 rows, 45 M4 tracks), so the M4 edge pins
# of macros placed against them sit on the top's own tracks.
set align 2.16
set site_w 0.054
set m4_pitch 0.048

# The west strip holds rows for the lane port buffers, from 1.08 um inside
# the die edge up to the partitions at 4.32 um.
set core_x0 1.08
set lane_x 4.32
set edge_space $align

# Partitions are stacked with blocked channels of at least 3 um. The
# partition pitch is rounded to the M4 pitch so that every copy's pins stay
# on track.
set channel_min 3.0
set lane_pitch [ceil_to [expr {$lane_h + $channel_min}] $m4_pitch]
set channel [expr {$lane_pitch - $lane_h}]
set lane_column_h [expr {3 * $lane_pitch + $lane_h}]

# East of the partitions come the logic column (at least 41 um, with the
# kernel bank and its 7 um pin channel), then two history columns, each an
# SRAM with a 7 um pin channel in front of its west edge.
set logic_min 41.0
set pin_channel 7.0
set history_column_w [expr {$pin_channel + $history_w}]

# The history SRAMs sit flush with the north and south core edges and leave
# a middle band of at least 34 um through which the layer-two datapath
# reaches the east ports.
set band_min 34.0
set core_h [ceil_to [expr {max($lane_column_h, 2 * $history_h + $band_min)}] $align]
set core_w [ceil_to [expr {$lane_x - $core_x0 + $lane_w + $logic_min + 2 * $history_column_w}] $site_w]

set core_y0 $edge_space
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set die_w [expr {$core_x1 + $edge_space}]
set die_h [expr {$core_y1 + $edge_space}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(TRACKS_FILE)
puts [format "floorplan: die %.3f x %.3f um, core (%.3f %.3f) to (%.3f %.3f)" \
  $die_w $die_h $core_x0 $core_y0 $core_x1 $core_y1]

# Place the partitions
# Lane 0 (XI) is at the north and lane 3 (YQ) at the south, all R0. The
# column is centred on the core, so the spare height is split above and
# below it.
set lane_y0 [expr {$core_y0 + [floor_to [expr {($core_h - $lane_column_h) / 2}] $m4_pitch]}]
foreach lane $lanes index {3 2 1 0} {
  set y [expr {$lane_y0 + $index * $lane_pitch}]
  place_macro -macro_name [$lane getName] -location [list $lane_x $y] -orientation R0 -exact
}
set logic_x0 [expr {$lane_x + $lane_w}]
set history_x1 [expr {$core_x1 - $history_w}]
set history_x0 [expr {$history_x1 - $history_column_w}]
set logic_w [expr {$history_x0 - $pin_channel - $logic_x0}]
puts [format "floorplan: channels between partitions %.3f um, logic column %.3f um" $channel $logic_w]

# Place the history SRAMs
# H0 and H1 take the north ends of the two history columns, H2 and H3 the
# south ends, and H1 and H3 are flush with the east core edge. Their pins
# face the orientations' sides, west in R0 and east in MY.
set north_y [expr {$core_y1 - $history_h}]
foreach sram $history x [list $history_x0 $history_x1 $history_x0 $history_x1] \
    y [list $north_y $north_y $core_y0 $core_y0] orient $::env(HISTORY_ORIENTS) {
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient -exact
}

# Place the kernel bank
# It goes under a band of 32 rows that is kept along the north edge for the
# AXI front end, whose pins are on that edge.
set axi_band [expr {4 * $align}]
set bank_x [expr {$core_x0 + [ceil_to [expr {$logic_x0 + $pin_channel - $core_x0}] $site_w]}]
set bank_y [expr {$core_y1 - $axi_band - $bank_h}]
place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation R0 -exact
puts [format "floorplan: middle band %.3f um" [expr {$core_h - 2 * $history_h}]]

foreach inst [concat $lanes $bank $history] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-10s %-16s (%.3f %.3f) to (%.3f %.3f) %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
}

# Cut the rows around the macros
# The halo is kept small, so the west strip and the pin channels keep
# most of their width.
set halo 0.54
cut_rows -halo_width_x $halo -halo_width_y $halo

# Cut the rows out of a box, keeping whole sites on either side
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {($x0 - [$box xMin]) / $step}]
    set east_x [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $step)) * $step}]
    set east_sites [expr {([$box xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $step
    }
  }
}

# Block the channels between partitions
# The channels take no cells, so their rows are cut away too, out to the
# partitions' halos.
set halo_dbu [ord::microns_to_dbu $halo]
foreach upper [lrange $lanes 0 2] lower [lrange $lanes 1 3] {
  set x0 [[$upper getBBox] xMin]
  set x1 [[$upper getBBox] xMax]
  set y0 [[$lower getBBox] yMax]
  set y1 [[$upper getBBox] yMin]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  cut_rows_in [expr {$x0 - $halo_dbu}] $y0 [expr {$x1 + $halo_dbu}] $y1
}

# Place the taps
set tap_master $::env(TAP_CELL)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# Tap every short row segment
# The west strip, the pin channels and the rows beside the kernel bank are
# row segments under 14 um. Any such segment that the tap step left bare
# gets a tap at its west end, so the lane port buffers and the SRAM hold
# buffers there stay within the tap distance.
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    lappend tapped [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set short_limit [ord::microns_to_dbu 14.0]
set short_rows 0
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $short_limit} {
    continue
  }
  incr short_rows
  set has_tap 0
  foreach tap $tapped {
    lassign $tap x y x_end
    if {$y == [$box yMin] && $x >= [$box xMin] && $x_end <= [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {$has_tap} {
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] SHORT_ROW_TAP_[incr added]]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus FIRM
}
puts "floorplan: $short_rows row segments under 14 um, $added of them tapped here"

# Build the power grid and place the pins
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]
