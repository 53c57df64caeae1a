# Well taps

# Place the regular taps, then one in every short row segment that has none.
# The tap step skips rows under 14 um, such as channels beside macros, and
# the cells there would then be too far from any tap.
proc place_taps {} {
  set tap_name $::env(TAP_CELL)
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_name -endcap_master $tap_name

  set block [ord::get_db_block]
  set tap_master [[ord::get_db] findMaster $tap_name]
  set short_limit [ord::microns_to_dbu 14.0]

  # Collect the tap positions by row
  set tapped {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "CORE_WELLTAP"} {
      set box [$inst getBBox]
      lappend tapped [list [$box xMin] [$box yMin] [$box xMax]]
    }
  }

  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $short_limit} {
      continue
    }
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
    set name "TAP_SHORT_[incr added]"
    set inst [odb::dbInst_create $block $tap_master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
  puts "taps: $added added in short row segments"
}
