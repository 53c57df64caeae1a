# Lane partition floorplan

set block [ord::get_db_block]
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(SITE)] != "NULL"} {
    set site [$lib findSite $::env(SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Buffer the ports first, so that the outline counts their buffers
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Add up the cell area, counting each flop as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin != "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Take release 2.0's outline in whole rows and sites
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set sites [expr {round($width / $site_width)}]
set rows [expr {round($height / $row_height)}]
if {abs($sites * $site_width - $width) > 1e-6 || abs($rows * $row_height - $height) > 1e-6} {
  error "floorplan: $width x $height um is not a whole number of sites and rows"
}
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um (%d rows, %d sites), utilization %.1f %%" \
  $cell_area $width $height $rows $sites [expr {100.0 * $cell_area / ($width * $height)}]]

initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(TRACKS_FILE)

# Place taps, then build the grid
place_taps
source $::env(FLOW_DIR)/peq_lane/power_grid.tcl

# Place the pins in their order
source $::env(FLOW_DIR)/peq_lane/pins.tcl

# Fence the capture flops and their input buffers at the west edge
proc input_buffers {flop} {
  set buffers {}
  set net [[$flop findITerm D] getNet]
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inputs {}
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    lappend buffers [$driver getInst]
    set net [[lindex $inputs 0] getNet]
  }
  return $buffers
}

set capture_cells {}
set capture_buffers {}
foreach inst [$block getInsts] {
  if {[string match $::env(CAPTURE_CELLS) [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend capture_cells $inst
    foreach buffer [input_buffers $inst] {
      if {[lsearch $capture_buffers $buffer] < 0} {
        lappend capture_buffers $buffer
      }
    }
  }
}
if {[llength $capture_cells] != $::env(CAPTURE_FLOPS)} {
  error "floorplan: found [llength $capture_cells] capture flops, expected $::env(CAPTURE_FLOPS)"
}

# Span the lane pins and a margin, in whole rows
set pin_low $height
set pin_high 0.0
foreach port {fwd_clk lane_data* lane_frame} {
  foreach bterm [$block getBTerms] {
    if {[string match $port [$bterm getName]]} {
      set box [$bterm getBBox]
      set pin_low [expr {min($pin_low, [ord::dbu_to_microns [$box yMin]])}]
      set pin_high [expr {max($pin_high, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
}
set fence_bottom [expr {max(0.0, floor(($pin_low - $::env(FENCE_MARGIN)) / $row_height) * $row_height)}]
set fence_top [expr {min($height, ceil(($pin_high + $::env(FENCE_MARGIN)) / $row_height) * $row_height)}]
set fence_width [expr {round($::env(FENCE_WIDTH) / $site_width) * $site_width}]
set fence [odb::dbRegion_create $block capture_fence]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence 0 [ord::microns_to_dbu $fence_bottom] \
  [ord::microns_to_dbu $fence_width] [ord::microns_to_dbu $fence_top]
set fence_group [odb::dbGroup_create $fence capture_fence]
foreach inst [concat $capture_cells $capture_buffers] {
  $fence_group addInst $inst
}
puts "floorplan: fence of [format %.3f $fence_width] um holds [llength $capture_cells] flops and [llength $capture_buffers] buffers"
