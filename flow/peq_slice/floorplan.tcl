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
# The core's north and south edges lie on multiples of 2.16 um (8 rows, 45
# M4 tracks), so the M4 edge pins of macros placed against them sit on the
# top's own tracks.
set align 2.16
set site_w 0.054
set m4_pitch 0.048
set halo 0.54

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

# The partition column sets the core height, and a history column of two
# SRAMs must fit in it
set core_h [ceil_to $lane_column_h $align]
if {2 * $history_h > $core_h} {
  error [format "floorplan: two history SRAMs (%.3f um) do not fit the %.3f um core" [expr {2 * $history_h}] $core_h]
}

# Find the pin sides of the history columns
# An R0 SRAM has its pins on its west edge and an MY SRAM on its east edge.
# H0 and H2 form the west column and H1 and H3 the east one.
lassign $::env(HISTORY_ORIENTS) orient0 orient1 orient2 orient3
if {$orient0 ne $orient2 || $orient1 ne $orient3 || [lsearch -exact {R0 MY} $orient0] < 0
    || [lsearch -exact {R0 MY} $orient1] < 0} {
  error "floorplan: history orientations $::env(HISTORY_ORIENTS) do not give two R0 or MY columns"
}
set west_pins_east [expr {$orient0 eq "MY"}]
set east_pins_east [expr {$orient1 eq "MY"}]

# Size the pin channels
# An SRAM's pins face a channel of 7 um for its drivers and hold buffers.
# Two columns whose pins face each other share one channel of 10 um, and a
# column that shows its back to its west neighbour keeps only the two halos.
set pin_channel 7.0
set shared_channel 10.0
set back_gap [expr {2 * $halo}]
set west_gap [expr {$west_pins_east ? $back_gap : $pin_channel}]
if {$west_pins_east && !$east_pins_east} {
  set middle_gap $shared_channel
} elseif {!$east_pins_east} {
  set middle_gap $pin_channel
} else {
  set middle_gap $back_gap
}
set east_gap [expr {$east_pins_east ? $pin_channel : 0.0}]
set history_span [expr {$west_gap + $history_w + $middle_gap + $history_w + $east_gap}]

# Add up the cells that the rows must hold
# Flops count as the scan twins that replace them, and the spare cells of
# every cluster are added. Taps take about 1.1 % of the rows (release 1.2:
# 146.7 of 13,309 um2).
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin != "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set spare_area 0.0
foreach name [concat $::env(SPARE_CELLS) [list $::env(SPARE_TIE) $::env(SPARE_TIE)]] {
  set master [[ord::get_db] findMaster $name]
  set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set spare_area [expr {$spare_area * $::env(SPARE_CLUSTERS)}]
set tap_share 0.011
set utilization_target [expr {$::env(TOP_UTILIZATION) / 100.0}]
set rows_needed [expr {($cell_area + $spare_area) / ($utilization_target - $tap_share)}]

# Size the logic column
# The column runs from the partitions to the west history column. The rows
# outside it (west strip, pin channels, the gap between the SRAMs of a
# column and the strips above and below the partitions) and the macros in
# it are taken from the core, and the column is made wide enough for the
# rest at the target. The kernel bank, with its 7 um pin channel towards the
# partitions and its halo, sets the least width.
proc footprint {w h} {
  upvar halo halo
  expr {($w + 2 * $halo) * ($h + 2 * $halo)}
}
set logic_x0 [expr {$lane_x + $lane_w}]
set fixed_w [expr {$logic_x0 - $core_x0 + $history_span}]
set blocked [expr {4 * [footprint $lane_w $lane_h] + 3 * ($lane_w + 2 * $halo) * $channel \
  + [footprint $bank_w $bank_h] + 4 * [footprint $history_w $history_h]}]
set utilization_w [expr {($rows_needed + $blocked) / $core_h - $fixed_w}]
set bank_w_min [expr {$pin_channel + $bank_w + $halo}]
set logic_w [ceil_to [expr {max($utilization_w, $bank_w_min)}] $site_w]
puts [format "floorplan: cells %.1f um2 with scan flops, spares %.1f um2, rows needed %.1f um2 at %.0f %%" \
  $cell_area $spare_area $rows_needed $::env(TOP_UTILIZATION)]
puts [format "floorplan: logic column %.3f um (utilization %.3f um, kernel bank %.3f um)" \
  $logic_w $utilization_w $bank_w_min]

# Lay out the core
set core_w [ceil_to [expr {$fixed_w + $logic_w}] $site_w]
set core_y0 $edge_space
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set die_w [expr {$core_x1 + $edge_space}]
set die_h [expr {$core_y1 + $edge_space}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(TRACKS_FILE)
puts [format "floorplan: die %.3f x %.3f um (%.1f um2), core (%.3f %.3f) to (%.3f %.3f)" \
  $die_w $die_h [expr {$die_w * $die_h}] $core_x0 $core_y0 $core_x1 $core_y1]

# Place the partitions
# Lane 0 (XI) is at the north and lane 3 (YQ) at the south, all R0. The
# column is centred on the core, so the spare height is split above and
# below it.
set lane_y0 [expr {$core_y0 + [floor_to [expr {($core_h - $lane_column_h) / 2}] $m4_pitch]}]
foreach lane $lanes index {3 2 1 0} {
  set y [expr {$lane_y0 + $index * $lane_pitch}]
  place_macro -macro_name [$lane getName] -location [list $lane_x $y] -orientation R0 -exact
}
puts [format "floorplan: channels between partitions %.3f um" $channel]

# Place the history SRAMs
# H0 and H1 take the north ends of the two columns and H2 and H3 the south
# ends, flush with the core edges. The east column is flush with the east
# core edge or its pin channel.
set history_x0 [expr {$core_x1 - $history_span + $west_gap}]
set history_x1 [expr {$history_x0 + $history_w + $middle_gap}]
set north_y [expr {$core_y1 - $history_h}]
foreach sram $history x [list $history_x0 $history_x1 $history_x0 $history_x1] \
    y [list $north_y $north_y $core_y0 $core_y0] orient $::env(HISTORY_ORIENTS) {
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient -exact
}

# Place the kernel bank
# It goes under a band of 32 rows that is kept along the north edge for the
# AXI front end, whose pins are on that edge, with its pins towards the
# partitions.
set axi_band [expr {4 * $align}]
set bank_x [expr {$core_x0 + [ceil_to [expr {$logic_x0 + $pin_channel - $core_x0}] $site_w]}]
set bank_y [expr {$core_y1 - $axi_band - $bank_h}]
place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation R0 -exact
puts [format "floorplan: gap between the SRAMs of a column %.3f um" [expr {$core_h - 2 * $history_h}]]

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
