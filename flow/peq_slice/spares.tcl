# peq_slice spare cells

set block [ord::get_db_block]
set cluster_count $::env(SPARE_CLUSTERS)

# Return whether a master is on the flow's dont_use list
proc spare_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Check the masters
# Gates and ties must be usable RVT cells. A flop must be the scan twin of
# a usable plain flop, which is the master the flow swaps in for the
# design's own flops, although every scan master is on the dont_use list.
set spare_masters {}
foreach name [concat $::env(SPARE_CELLS) [list $::env(SPARE_TIE)]] {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "spares: no master $name"
  }
  if {[regexp {^SDF([HL])(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge size suffix]} {
    set plain DFF${edge}QN${size}_$suffix
    set twin [scan_twin $plain]
    if {[spare_dont_use $plain] || $twin == "NULL" || [$twin getName] ne $name} {
      error "spares: $name is not the scan twin of a usable flop"
    }
  } elseif {![string match *_ASAP7_75t_R $name] || [spare_dont_use $name]} {
    error "spares: $name is not a usable RVT cell"
  }
  dict set spare_masters $name $master
}
set tie_master [dict get $spare_masters $::env(SPARE_TIE)]
if {[llength $::env(SPARE_CELLS)] == 0} {
  error "spares: SPARE_CELLS names no cell"
}

# Find the nets that the spare flops join
set clock_mux [$block findInst u_core_clock_mux.u_mux]
if {$clock_mux == "NULL"} {
  error "spares: no core clock scan mux u_core_clock_mux.u_mux"
}
set spare_clock NULL
foreach iterm [$clock_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set spare_clock [$iterm getNet]
  }
}
set spare_enable [[$block findBTerm scan_en] getNet]
if {$spare_clock == "NULL" || $spare_enable == "NULL"} {
  error "spares: no core clock net behind the scan mux, or no scan_en net"
}

# Find the west strip, which is kept for the lane port buffers
set west_x ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "peq_lane"} {
    set x [[$inst getBBox] xMin]
    if {$west_x eq "" || $x < $west_x} {
      set west_x $x
    }
  }
}
if {$west_x eq ""} {
  error "spares: no partition to find the west strip by"
}

# Collect the taps, fixed cells and blockages by row
# The rows were cut around the macro halos and the channels between
# partitions at the floorplan, so a free span of a row never reaches them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y0 [[$block getCoreArea] yMin]
set obstacles [dict create]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
foreach box $boxes {
  set first [expr {([$box yMin] - $core_y0) / $row_height}]
  set last [expr {([$box yMax] - $core_y0 - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend obstacles $index [list [$box xMin] [$box xMax]]
  }
}

# Cut the free spans of each row, on its own site grid
set spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set origin [$box xMin]
  set step [$row getSpacing]
  set index [expr {([$box yMin] - $core_y0) / $row_height}]
  dict set row_orient $index [$row getOrient]
  set free [list [list [expr {max($origin, $west_x)}] [$box xMax]]]
  set taken [expr {[dict exists $obstacles $index] ? [dict get $obstacles $index] : {}}]
  foreach interval $taken {
    lassign $interval cut0 cut1
    set kept {}
    foreach span $free {
      lassign $span x0 x1
      if {$cut1 <= $x0 || $cut0 >= $x1} {
        lappend kept $span
        continue
      }
      if {$cut0 > $x0} {
        lappend kept [list $x0 $cut0]
      }
      if {$cut1 < $x1} {
        lappend kept [list $cut1 $x1]
      }
    }
    set free $kept
  }
  foreach span $free {
    lassign $span x0 x1
    set x0 [expr {$origin + (($x0 - $origin + $step - 1) / $step) * $step}]
    set x1 [expr {$origin + (($x1 - $origin) / $step) * $step}]
    if {$x1 > $x0} {
      dict lappend spans $index [list $x0 $x1 $step]
    }
  }
}

# Sample the free spans about every 1 um in both directions
set sample_step [ord::microns_to_dbu 1.08]
set rows_per_sample [expr {max(1, $sample_step / $row_height)}]
set sample_xs {}
set sample_ys {}
dict for {index row_spans} $spans {
  if {$index % $rows_per_sample != $rows_per_sample / 2} {
    continue
  }
  set y [expr {$core_y0 + $index * $row_height + $row_height / 2}]
  foreach span $row_spans {
    lassign $span x0 x1
    for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} {
      lappend sample_xs $x
      lappend sample_ys $y
    }
  }
}
set sample_count [llength $sample_xs]
if {$sample_count < $cluster_count} {
  error "spares: $sample_count sample points in the free rows for $cluster_count clusters"
}

# Return the index of the centre nearest to a point
proc nearest_centre {x y centre_xs centre_ys} {
  set best 0
  set best_distance ""
  set index 0
  foreach cx $centre_xs cy $centre_ys {
    set distance [expr {double($x - $cx) * ($x - $cx) + double($y - $cy) * ($y - $cy)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Seed the cluster centres far apart, starting at the sample nearest the
# south-west corner
set centre_xs [list [lindex $sample_xs 0]]
set centre_ys [list [lindex $sample_ys 0]]
foreach x $sample_xs y $sample_ys {
  if {$x + $y < [lindex $centre_xs 0] + [lindex $centre_ys 0]} {
    set centre_xs [list $x]
    set centre_ys [list $y]
  }
}
set gaps [lrepeat $sample_count Inf]
while {[llength $centre_xs] < $cluster_count} {
  set cx [lindex $centre_xs end]
  set cy [lindex $centre_ys end]
  set far 0
  set far_gap -1
  set index 0
  foreach x $sample_xs y $sample_ys gap $gaps {
    set distance [expr {double($x - $cx) * ($x - $cx) + double($y - $cy) * ($y - $cy)}]
    if {$distance < $gap} {
      set gap $distance
      lset gaps $index $gap
    }
    if {$gap > $far_gap} {
      set far $index
      set far_gap $gap
    }
    incr index
  }
  lappend centre_xs [lindex $sample_xs $far]
  lappend centre_ys [lindex $sample_ys $far]
}

# Move each centre to the middle of its share of the rows
# Each round gives every sample to its nearest centre and moves the centre
# to the mean of its samples, which spreads the centres over the rows.
for {set round 0} {$round < 30} {incr round} {
  set sum_xs [lrepeat $cluster_count 0.0]
  set sum_ys [lrepeat $cluster_count 0.0]
  set shares [lrepeat $cluster_count 0]
  foreach x $sample_xs y $sample_ys {
    set index [nearest_centre $x $y $centre_xs $centre_ys]
    lset sum_xs $index [expr {[lindex $sum_xs $index] + $x}]
    lset sum_ys $index [expr {[lindex $sum_ys $index] + $y}]
    lset shares $index [expr {[lindex $shares $index] + 1}]
  }
  set moved 0
  for {set index 0} {$index < $cluster_count} {incr index} {
    set share [lindex $shares $index]
    if {$share == 0} {
      continue
    }
    set x [expr {round([lindex $sum_xs $index] / $share)}]
    set y [expr {round([lindex $sum_ys $index] / $share)}]
    set moved [expr {max($moved, abs($x - [lindex $centre_xs $index]) + abs($y - [lindex $centre_ys $index]))}]
    lset centre_xs $index $x
    lset centre_ys $index $y
  }
  if {$moved < $row_height} {
    break
  }
}

# Snap each centre to the nearest sample, which lies in a free span, since
# the middle of an uneven share can fall on a macro
for {set index 0} {$index < $cluster_count} {incr index} {
  set sample [nearest_centre [lindex $centre_xs $index] [lindex $centre_ys $index] $sample_xs $sample_ys]
  lset centre_xs $index [lindex $sample_xs $sample]
  lset centre_ys $index [lindex $sample_ys $sample]
}

# Return a kind of cell by its master, such as nand2 for NAND2x1
proc spare_kind {name} {
  regexp {^([A-Z0-9]+?)(x[0-9p]+)?_ASAP7} $name -> kind
  return [string tolower $kind]
}

# Place the cells of each cluster around its centre
# The ties go first, nearest the centre, then the other cells widest
# first, each in the free span of the nearby rows that keeps it closest.
# Every spare is placed FIRM, so detailed placement legalizes the rest of
# the logic around it.
set search_rows 8
set widths [lmap name $::env(SPARE_CELLS) {list [[dict get $spare_masters $name] getWidth] $name}]
set cluster_cells [lmap pair [lsort -integer -decreasing -index 0 $widths] {lindex $pair 1}]

# Tie the flops' data inputs apart from the gates, so that a fix with a
# flop reroutes only the flops' short tie net
set flop_count [llength [lsearch -all -regexp $cluster_cells {^SDF}]]
set tie_count [expr {$flop_count > 0 && $flop_count < [llength $cluster_cells] ? 2 : 1}]
set cluster_cells [concat [lrepeat $tie_count $::env(SPARE_TIE)] $cluster_cells]
set spare_insts {}
set cluster_places {}
set touched {}
set tie_nets {}
set spare_area 0.0
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
  set cx [lindex $centre_xs $cluster]
  set cy [lindex $centre_ys $cluster]
  set centre_row [expr {($cy - $core_y0) / $row_height}]
  set counts [dict create]
  set ties {}
  foreach name $cluster_cells {
    set master [dict get $spare_masters $name]
    set width [$master getWidth]

    # Find the closest free place
    set best ""
    for {set index [expr {$centre_row - $search_rows}]} {$index <= $centre_row + $search_rows} {incr index} {
      if {![dict exists $spans $index]} {
        continue
      }
      set y [expr {$core_y0 + $index * $row_height}]
      set span_index 0
      foreach span [dict get $spans $index] {
        lassign $span x0 x1 step
        if {$x1 - $x0 >= $width} {
          set x [expr {$cx - $width / 2}]
          set x [expr {$x0 + (($x - $x0 + $step / 2) / $step) * $step}]
          set x [expr {max($x0, min($x, $x1 - $width))}]
          set cost [expr {abs($x + $width / 2 - $cx) + abs($y + $row_height / 2 - $cy)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $span_index $x $y]
          }
        }
        incr span_index
      }
    }
    if {$best eq ""} {
      error "spares: no room for $name within $search_rows rows of cluster $cluster"
    }

    # Take the place out of its span
    lassign $best cost index span_index x y
    lassign [lindex [dict get $spans $index] $span_index] x0 x1 step
    set parts {}
    if {$x > $x0} {
      lappend parts [list $x0 $x $step]
    }
    if {$x + $width < $x1} {
      lappend parts [list [expr {$x + $width}] $x1 $step]
    }
    dict set spans $index [lreplace [dict get $spans $index] $span_index $span_index {*}$parts]

    # Make the cell
    set kind [spare_kind $name]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_[expr {[dict get $counts $kind] - 1}]"]
    $inst setOrient [dict get $row_orient $index]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spare_insts $inst
    set spare_area [expr {$spare_area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns [$master getHeight]]}]

    # Tie the inputs and join the flops to the core clock and scan enable
    if {$master eq $tie_master && [llength $ties] < $tie_count} {
      set net [odb::dbNet_create $block "spare_${cluster}_tie_[llength $ties]"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend ties $net
      lappend tie_nets [$net getName]
      lappend touched [$inst getName]
    } elseif {[string match SDF* $name]} {
      [$inst findITerm D] connect [lindex $ties end]
      [$inst findITerm CLK] connect $spare_clock
      [$inst findITerm SE] connect $spare_enable
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $ties 0]
        }
      }
      lappend touched [$inst getName]
    }
  }
  lappend cluster_places [list $cx $cy [llength $cluster_cells]]
}
global_connect

# Keep the gates, ties and tie nets through repair and sweeping
# The flops stay free, since the clock tree builder must move their clock
# pins onto its leaves.
set_dont_touch [get_cells $touched]
set_dont_touch [get_nets $tie_nets]

# Report each cluster with its share of the row samples, the farthest of
# them and its nearest neighbour
set shares [lrepeat $cluster_count 0]
set reaches [lrepeat $cluster_count 0.0]
foreach x $sample_xs y $sample_ys {
  set index [nearest_centre $x $y $centre_xs $centre_ys]
  lset shares $index [expr {[lindex $shares $index] + 1}]
  set reach [expr {hypot($x - [lindex $centre_xs $index], $y - [lindex $centre_ys $index])}]
  lset reaches $index [expr {max($reach, [lindex $reaches $index])}]
}
set cluster 0
foreach place $cluster_places {
  lassign $place cx cy cells
  set nearest ""
  foreach other $cluster_places {
    lassign $other ox oy
    if {$other ne $place} {
      set distance [expr {hypot($ox - $cx, $oy - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  puts [format "spares: cluster %2d at (%6.2f, %6.2f) um, %d cells, %4.1f %% of the rows, farthest row %4.1f um, nearest cluster %4.1f um" \
    $cluster [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] $cells \
    [expr {100.0 * [lindex $shares $cluster] / $sample_count}] \
    [ord::dbu_to_microns [expr {round([lindex $reaches $cluster])}]] \
    [expr {$nearest eq "" ? 0.0 : [ord::dbu_to_microns [expr {round($nearest)}]]}]]
  incr cluster
}

# List the spare cells
set spare_file [open $::env(LEVEL_DIR)/spare_cells.txt w]
foreach inst $spare_insts {
  lassign [$inst getLocation] x y
  puts $spare_file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $spare_file
puts [format "spares: %d cells, %.2f um2 in %d clusters" [llength $spare_insts] $spare_area $cluster_count]
