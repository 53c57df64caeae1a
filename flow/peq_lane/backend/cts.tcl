# Lane partition clock trees

source $::env(FLOW_DIR)/common/backend_setup.tcl

# Build the trees in the functional mode alone. In shift mode the core clock
# also passes the scan mux into the fwd_clk side.
read_db $::env(LEVEL_DIR)/placed.odb
set func_mode [lindex [mode_names] 0]
define_mode_scenes $func_mode
read_mode_constraints $func_mode
set_wire_values
set_clock_wire_values
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set fence_box [lindex [[$block findRegion capture_fence] getBoundaries] 0]
set fence_group [$block findGroup capture_fence]
set band_group [$block findGroup keepout_band]

# Return the input pins on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return a pin by the name that insert_buffer takes
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the database instance of a cell that insert_buffer made
proc db_inst {cell} {
  return [[ord::get_db_block] findInst [get_full_name $cell]]
}

# Move a cell to a place in microns and into a placement group
proc put_cell {inst x y group} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  if {[$inst getGroup] != "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  if {$group != "NULL"} {
    $group addInst $inst
  }
}

# Return the output nets of cells
proc output_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return $nets
}

# Find the scan mux behind the fwd_clk pin
set fwd_port [$block findBTerm fwd_clk]
set fwd_port_net [$fwd_port getNet]
set mux_pins [net_loads $fwd_port_net]
if {[llength $mux_pins] != 1} {
  error "cts: fwd_clk drives [llength $mux_pins] pins, expected the scan mux alone"
}
set mux [[lindex $mux_pins 0] getInst]
set mux_net [[$mux findITerm Y] getNet]
puts "cts: fwd_clk scan mux [$mux getName] ([[$mux getMaster] getName]) drives [llength [net_loads $mux_net]] pins"

# Split the mux loads into the capture flops and the write side
set capture_pins {}
set write_pins {}
foreach iterm [net_loads $mux_net] {
  if {[string match $::env(CAPTURE_CELLS) [[$iterm getInst] getName]]} {
    lappend capture_pins [pin_name $iterm]
  } else {
    lappend write_pins [pin_name $iterm]
  }
}
if {[llength $capture_pins] != $::env(CAPTURE_FLOPS)} {
  error "cts: the mux clocks [llength $capture_pins] capture flops, expected $::env(CAPTURE_FLOPS)"
}

# Put the port buffer, the mux and the capture buffer in the fence at the
# pin, so that the clock passes buffers and wires like those of the lane data
set pin_box [[lindex [$fwd_port getBPins] 0] getBBox]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]
set fence_right [ord::dbu_to_microns [$fence_box xMax]]

set port_buffer [db_inst [insert_buffer -buffer_cell $::env(FWD_PORT_BUFFER) -net [$fwd_port_net getName] \
  -buffer_name fwd_clk_port_buffer -net_name fwd_clk_buffered]]
put_cell $port_buffer 0.2 $pin_y $fence_group
put_cell $mux 0.2 [expr {$pin_y + 0.27}] $fence_group

# Drive the capture flops through one buffer level after the mux
set capture_buffer [db_inst [insert_buffer -buffer_cell $::env(FWD_CAPTURE_BUFFER) -load_pins $capture_pins \
  -buffer_name fwd_clk_capture_buffer -net_name fwd_clk_capture]]
put_cell $capture_buffer 0.2 [expr {$pin_y - 0.27}] $fence_group

# Start the write side on a branch of its own, just outside the fence
set write_buffer [db_inst [insert_buffer -buffer_cell $::env(FWD_WRITE_BUFFER) -load_pins $write_pins \
  -buffer_name fwd_clk_write_buffer -net_name fwd_clk_write]]
put_cell $write_buffer [expr {$fence_right + 0.2}] $pin_y $band_group

# Keep the hand-built fwd_clk path as it is
set fwd_cells [list $port_buffer $mux $capture_buffer $write_buffer]
set fwd_nets [concat [$fwd_port_net getName] [output_nets [list $port_buffer $mux $capture_buffer]]]
set_dont_touch [get_cells [lmap inst $fwd_cells {$inst getName}]]
set_dont_touch [get_nets $fwd_nets]

# Collect the scan enable's loads behind the buffers that repair put in
set enable_net [[$block findBTerm scan_en] getNet]
set enable_buffers {}
set enable_loads {}
set pending [list $enable_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
      lappend enable_buffers [$inst getName]
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lassign [$inst getLocation] x y
      lappend enable_loads [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [pin_name $iterm]]
    }
  }
}
if {[llength $enable_buffers] > 0} {
  remove_buffers {*}$enable_buffers
}
puts "cts: scan_en reaches [llength $enable_loads] pins, [llength $enable_buffers] repair buffers removed"

# Split located pins in halves across their longer side until each part has
# at most the given count
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

# Drive each group of located pins from a buffer at its centre, and return
# the new buffers' inputs as located pins
proc drive_groups {groups cell name} {
  set inputs {}
  foreach group $groups {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [db_inst [insert_buffer -buffer_cell $cell -load_pins [lmap item $group {lindex $item 2}] \
      -location [list $x $y] -buffer_name $name -net_name $name]]
    lappend inputs [list $x $y "[$buffer getName]/A"]
  }
  return $inputs
}

# Build the scan enable tree: leaves of at most the fanout limit, branches
# of a few leaves each, and a root buffer at the pin
set leaf_inputs [drive_groups [bisect $enable_loads $::env(SCAN_ENABLE_FANOUT)] $::env(SCAN_ENABLE_BUFFER) scan_en_leaf]
set branch_inputs [drive_groups [bisect $leaf_inputs $::env(SCAN_ENABLE_BRANCHES)] $::env(SCAN_ENABLE_BUFFER) scan_en_branch]
set root [db_inst [insert_buffer -buffer_cell $::env(SCAN_ENABLE_ROOT_BUFFER) -net [$enable_net getName] \
  -buffer_name scan_en_root -net_name scan_en_root]]
set enable_pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
put_cell $root [ord::dbu_to_microns [$enable_pin xMin]] [ord::dbu_to_microns [$enable_pin yMin]] NULL
puts "cts: scan_en tree of [llength $leaf_inputs] leaves and [llength $branch_inputs] branches"

# Legalize the new cells and keep the enable tree as it is
detailed_placement
set enable_cells {}
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    lappend enable_cells $inst
  }
}
set_dont_touch [get_cells [lmap inst $enable_cells {$inst getName}]]
set_dont_touch [get_nets [concat [$enable_net getName] [output_nets $enable_cells]]]
foreach inst $fwd_cells {
  lassign [$inst getLocation] x y
  puts [format "cts: %s at %.3f %.3f um" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Build the write side's and the core clock's trees
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_ARGS)
report_cts

# Time the built trees with the port budgets that they give
set ::clock_tree_built 1
read_mode_constraints $func_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_latency_range "fwd_clk to the capture flops" fwd_clk ${func_mode}_slow *u_capture.*
report_latency_range "core_clk" core_clk ${func_mode}_slow *

# Repair setup in the functional mode of the faster grade
repair_setup_by_threshold $::env(SETUP_MARGIN)

# Repair hold in every mode
set other_modes [lrange [mode_names] 1 end]
define_mode_scenes $other_modes
read_mode_constraints $other_modes
foreach mode $other_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode $func_mode
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
check_supplies

# Report the trees and the slack of each scene
report_latency_range "fwd_clk to the capture flops" fwd_clk ${func_mode}_slow *u_capture.*
report_latency_range "fwd_clk to the rising capture flops" fwd_clk ${func_mode}_slow *u_capture.capture_rise*
report_latency_range "fwd_clk to the falling capture flops" fwd_clk ${func_mode}_slow *u_capture.capture_fall*
report_latency_range "fwd_clk to the write side" fwd_clk ${func_mode}_slow *u_buffer.*
foreach corner {slow fast} {
  report_latency_range "core_clk" core_clk ${func_mode}_$corner *
}
report_scene_slack "clock trees"

write_db $::env(LEVEL_DIR)/cts.odb
