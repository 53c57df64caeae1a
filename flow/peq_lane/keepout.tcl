# Lane partition multiplier keep-out

# Keep the multiplier array at least the keep-out away from the capture fence.
# A region of the array's own would also bar every other cell from most of
# the core, so after global placement the band between the fence and the
# keep-out line becomes a region of the cells placed there, and the
# multiplier cells in the band move east across the line.
set block [ord::get_db_block]
set core [$block getCoreArea]
set fence [lindex [[$block findRegion capture_fence] getBoundaries] 0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set line [expr {[$fence xMax] + [ord::microns_to_dbu $::env(MULTIPLIER_KEEPOUT)]}]
set line [expr {int(ceil(double($line) / $site_width)) * $site_width}]

set band [odb::dbRegion_create $block keepout_band]
$band setRegionType EXCLUSIVE
odb::dbBox_create $band [$core xMin] [$core yMin] $line [$fence yMin]
odb::dbBox_create $band [$fence xMax] [$fence yMin] $line [$fence yMax]
odb::dbBox_create $band [$core xMin] [$fence yMax] $line [$core yMax]
set band_group [odb::dbGroup_create $band keepout_band]

set moved 0
set kept 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getGroup] != "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $line} {
    continue
  }
  if {[string match $::env(MULTIPLIER_CELLS) [$inst getName]]} {
    $inst setLocation $line $y
    incr moved
  } else {
    $band_group addInst $inst
    incr kept
  }
}
puts [format "place: keep-out line at x = %.3f um, %d multiplier cells moved east of it, %d other cells kept in the band" \
  [ord::dbu_to_microns $line] $moved $kept]
