# peq_slice clock trees

source $::env(FLOW_DIR)/peq_slice/backend/common.tcl

# Build the trees in the functional mode alone
read_db $::env(LEVEL_DIR)/placed.odb
set func_mode [lindex [mode_names] 0]
define_mode_scenes $func_mode
read_slice_constraints $func_mode
set_wire_values
set_clock_wire_values
set_upper_layer_values
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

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

# Return the driving pin of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return a pin by the name that insert_buffer takes
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the database instance of a cell that insert_buffer made
proc db_inst {cell} {
  return [[ord::get_db_block] findInst [get_full_name $cell]]
}

# Tell buffers and inverters by their masters
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Return the place of a pin in microns
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "cts: [pin_name $iterm] has no shape"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Return the middle of a port's pin in microns
proc port_xy {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Return the row that holds a point, in database units
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  error "cts: no row at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
}

# Buffer the lane ports in the west strip
# Each port's buffer sits in the row level with its pin, all at one x, so
# the data, frame and forwarded clock of a lane pass alike cells and wires.
set lane_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(lane[0-3]_(data\[[0-9]+\]|frame)|fwd_clk[0-3])$} [$bterm getName]]} {
    lappend lane_ports $bterm
  }
}
if {[llength $lane_ports] != 56} {
  error "cts: found [llength $lane_ports] lane ports, expected 56"
}
set strip_x [ord::microns_to_dbu $::env(LANE_PORT_X)]
set lane_buffers {}
set lane_nets {}
foreach bterm $lane_ports {
  set name [string map {[ _ ] {}} [$bterm getName]]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set row [row_at $strip_x [expr {([$box yMin] + [$box yMax]) / 2}]]
  set buffer [db_inst [insert_buffer -buffer_cell $::env(LANE_PORT_BUFFER) -net [$net getName] \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered]]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $strip_x [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM
  lappend lane_buffers [$buffer getName]
  lappend lane_nets [$net getName] [[[$buffer findITerm Y] getNet] getName]
}
set_dont_touch [get_cells $lane_buffers]
set_dont_touch [get_nets $lane_nets]
puts "cts: [llength $lane_buffers] lane port buffers at x $::env(LANE_PORT_X) um"

# Return whether a port already meets buffers alone
proc port_buffered {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [net_loads $net] {
      if {![is_buffer [$iterm getInst]]} {
        return 0
      }
    }
    return 1
  }
  set driver [net_driver $net]
  return [expr {$driver != "NULL" && [is_buffer [$driver getInst]] && [llength [net_loads $net]] == 0}]
}

# Build scan_clk's trunk from its south pin to the two clock muxes
# Placement leaves the net untouched. Here it gets a planned chain of clock
# buffers at even steps, which nothing later may change.
set scan_clock_port [$block findBTerm scan_clk]
set scan_clock_net [$scan_clock_port getNet]
unset_dont_touch [get_nets [$scan_clock_net getName]]
set scan_clock_buffers {}
set scan_clock_loads {}
set pending [list $scan_clock_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend scan_clock_buffers [$inst getName]
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend scan_clock_loads $iterm
    }
  }
}
set mux_pins [lmap iterm $scan_clock_loads {expr {[string match *_clock_mux.u_mux/B1 [pin_name $iterm]] ? $iterm : [continue]}}]
if {[llength $scan_clock_loads] != 2 || [llength $mux_pins] != 2} {
  error "cts: scan_clk reaches [join [lmap iterm $scan_clock_loads {pin_name $iterm}] {, }], not the two clock muxes"
}
if {[llength $scan_clock_buffers] > 0} {
  remove_buffers {*}$scan_clock_buffers
}

# Space the trunk's buffers from the pin to just short of the muxes
lassign [port_xy $scan_clock_port] start_x start_y
set end_x [expr {([lindex [pin_xy [lindex $mux_pins 0]] 0] + [lindex [pin_xy [lindex $mux_pins 1]] 0]) / 2.0}]
set end_y [expr {min([lindex [pin_xy [lindex $mux_pins 0]] 1], [lindex [pin_xy [lindex $mux_pins 1]] 1]) - 2.0}]
set start_y [expr {$start_y + 2.0}]
set count $::env(SCAN_CLOCK_BUFFERS)
set trunk_cells {}
set trunk_nets [list [$scan_clock_net getName]]
for {set step [expr {$count - 1}]} {$step >= 0} {incr step -1} {
  set share [expr {double($step) / ($count - 1)}]
  set location [list [expr {$start_x + $share * ($end_x - $start_x)}] [expr {$start_y + $share * ($end_y - $start_y)}]]
  if {$step == $count - 1} {
    set cell [insert_buffer -buffer_cell $::env(SCAN_CLOCK_BUFFER) -load_pins [lmap iterm $mux_pins {pin_name $iterm}] \
      -location $location -buffer_name scan_clk_trunk -net_name scan_clk_trunk]
  } else {
    set cell [insert_buffer -buffer_cell $::env(SCAN_CLOCK_BUFFER) -net [$scan_clock_net getName] \
      -location $location -buffer_name scan_clk_trunk -net_name scan_clk_trunk]
  }
  set inst [db_inst $cell]
  lappend trunk_cells [$inst getName]
  lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
}
foreach name $trunk_nets {
  [$block findNet $name] setSigType CLOCK
}
detailed_placement
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
puts "cts: scan_clk trunk of $count $::env(SCAN_CLOCK_BUFFER) to the clock muxes, [llength $scan_clock_buffers] repair buffers removed"

# Buffer every other port that meets logic
# Ports that already meet buffers alone are held out, and so are the
# clocks and the scan ports under case analysis, which buffer_ports skips.
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net != "NULL" && [$net getSigType] eq "SIGNAL" && [port_buffered $bterm] && [$net getName] ni $lane_nets} {
    lappend held [$net getName]
  }
}
if {[llength $held] > 0} {
  set_dont_touch [get_nets $held]
}
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
if {[llength $held] > 0} {
  unset_dont_touch [get_nets $held]
}

# Buffer the clock ports ahead of their scan muxes
# The tree starts at each mux, so the short nets ahead of it are kept out
# of the tree builder's reach, which would otherwise add a root buffer at
# the port too.
set clock_port_nets {}
foreach port {core_clk axi_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [db_inst [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -location [port_xy $bterm] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered]]
  lappend clock_port_nets [$net getName] [[[$buffer findITerm Y] getNet] getName]
}

# Collect the scan enable's loads behind the buffers that repair put in
set enable_net [[$block findBTerm scan_en] getNet]
set enable_buffers {}
set enable_loads {}
set pending [list $enable_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend enable_buffers [$inst getName]
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend enable_loads [concat [pin_xy $iterm] [list [pin_name $iterm]]]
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
set branch_inputs [drive_groups [bisect $leaf_inputs $::env(SCAN_ENABLE_BRANCHES)] $::env(SCAN_ENABLE_BUFFER) \
  scan_en_branch]
insert_buffer -buffer_cell $::env(SCAN_ENABLE_ROOT_BUFFER) -net [$enable_net getName] \
  -location [port_xy [$block findBTerm scan_en]] -buffer_name scan_en_root -net_name scan_en_root
puts "cts: scan_en tree of [llength $leaf_inputs] leaves and [llength $branch_inputs] branches"

# Legalize the new cells and keep the enable tree as it is
detailed_placement
set enable_cells [lmap inst [$block getInsts] {expr {[string match scan_en_* [$inst getName]] ? $inst : [continue]}}]
set enable_nets [list [$enable_net getName]]
foreach inst $enable_cells {
  lappend enable_nets [[[$inst findITerm Y] getNet] getName]
}
set_dont_touch [get_cells [lmap inst $enable_cells {$inst getName}]]
set_dont_touch [get_nets $enable_nets]

# Buffer the ports that buffer_ports passed by
# A port under case analysis, such as test_mode, is skipped by it, and
# meets logic where placement left its net without a buffer.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [port_buffered $bterm] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -location [port_xy $bterm] \
    -buffer_name [$bterm getName]_port_buffer -net_name [$bterm getName]_buffered
  puts "cts: [$bterm getName] buffered at its pin"
}
detailed_placement

# Check that every port now meets buffers alone
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net != "NULL" && [$net getSigType] eq "SIGNAL" && ![port_buffered $bterm]} {
    lappend bare [$bterm getName]
  }
}
if {[llength $bare] > 0} {
  error "cts: [llength $bare] ports still meet logic, such as [lindex $bare 0]"
}
puts "cts: every port meets a buffer"

# Take the SRAMs off the clock for the tree
# The tree builder would put them on one macro tree with the partitions,
# whose insertion delay it balances, and clock them well before the flops.
set srams [instances_of fakeram*]

# Each SRAM is clocked through a clock gate of its own, which stands in for
# it on the tree. The gate is placed beside the SRAM's clock pin, in the
# tree's faster cell, since its delay adds to the SRAM's clock arrival.
# The pin is on the west edge of an R0 SRAM and on the east edge of an MY
# one, and the gate goes on the pin's side.
proc pin_faces_east {inst x} {
  set box [$inst getBBox]
  expr {[ord::microns_to_dbu $x] > ([$box xMin] + [$box xMax]) / 2}
}
set sram_gates {}
set gate_east {}
foreach sram $srams {
  set driver [net_driver [[$sram findITerm clk] getNet]]
  if {$driver == "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "cts: [$sram getName] is not clocked through a clock gate"
  }
  set gate [$driver getInst]
  $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
  lassign [pin_xy [$sram findITerm clk]] x y
  set gate_w [ord::dbu_to_microns [[$gate getMaster] getWidth]]
  dict set gate_east [$gate getName] [pin_faces_east $sram $x]
  if {[dict get $gate_east [$gate getName]]} {
    set gate_x [expr {$x + 1.0}]
  } else {
    set gate_x [expr {$x - 1.0 - $gate_w}]
  }
  $gate setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $y]
  lappend sram_gates $gate
}
detailed_placement
set sram_clocks [lmap gate $sram_gates {$gate findITerm CLK}]
foreach iterm $sram_clocks {
  $iterm disconnect
}
puts "cts: [llength $srams] SRAM clock gates taken off for the tree"

# Find the scan mux behind each clock port and keep it as it is
proc mux_behind {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      error "cts: $port reaches [llength $loads] pins before its scan mux"
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  if {![string match *.u_mux [$inst getName]]} {
    error "cts: $port reaches [$inst getName], not a scan mux"
  }
  return $inst
}
set clock_muxes [lmap port {core_clk axi_clk} {mux_behind $port}]
set_dont_touch [get_cells [lmap mux $clock_muxes {$mux getName}]]
set_dont_touch [get_nets $clock_port_nets]
puts "cts: scan muxes [join [lmap mux $clock_muxes {$mux getName}] {, }]"

# Build the trees of core_clk and axi_clk
# The forwarded clocks pass their port buffers straight to the partition
# pins, and each partition builds its own tree behind them.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_ARGS)
report_cts

# Return the nets of a clock tree from a net down through its buffers, and
# the flops that each one clocks, as {net flops}
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set flops 0
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^INV} $master]} {
        error "cts: inverter [$inst getName] in the tree below [$root getName]"
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr flops
      }
    }
    if {$flops > 0} {
      lappend leaves [list $net $flops]
    }
  }
  return $leaves
}

# Hang each SRAM's clock gate on a leaf buffer of its own
# The buffer is fed from a net some levels above the ungated leaf nearest
# to the gate and placed beside it. Clocked level with the
# flops around it, the SRAMs' 50 ps of hold on their write data took chains
# of hold buffers, so they are clocked a level early. The read side gains
# the same time.
set core_root [[[lindex $clock_muxes 0] findITerm Y] getNet]
set leaves [tree_leaves $core_root]
foreach iterm $sram_clocks {
  lassign [pin_xy $iterm] x y
  set best NULL
  foreach leaf $leaves {
    lassign $leaf net flops
    lassign [pin_xy [net_driver $net]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[net_driver $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  for {set level 0} {$level < $::env(SRAM_CLOCK_ADVANCE)} {incr level} {
    set parent [net_driver $feed]
    if {$parent == "NULL" || ![string match clkbuf* [[$parent getInst] getName]]} {
      error "cts: no tree buffer [expr {$level + 1}] levels above [$leaf_buffer getName]"
    }
    set feed [[[$parent getInst] findITerm A] getNet]
  }
  $iterm connect $feed
  set name [string map {\\ {} [ _ ] {} . _} [regsub {\.u_gate\.u_icg$} [[$iterm getInst] getName] {}]]
  set buffer [db_inst [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [list [pin_name $iterm]] \
    -location [list [expr {$x + ([dict get $gate_east [[$iterm getInst] getName]] ? 1.0 : -1.0)}] $y] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock]]
  puts [format "cts: %s on %s, beside %s" [pin_name $iterm] [$buffer getName] [$leaf_buffer getName]]
}
detailed_placement

# Stitch the chains again, leaf by leaf of the built tree
if {$::env(SCAN_ORDER_BY_LEAF)} {
  source $::env(FLOW_DIR)/peq_slice/backend/scan_order.tcl
}

# Time the built trees with the port budgets that they give
load_built_modes $func_mode
estimate_parasitics -placement
foreach corner {slow fast} {
  report_core_clock "tree" ${func_mode}_$corner
}

# Return how much later the core clock reaches its flops than the AXI
# clock, on average in a scene
proc clock_gap {scene} {
  set core_mean [lindex [flop_latency_range core_clk $scene] 3]
  set axi_mean [lindex [flop_latency_range axi_clk $scene] 3]
  return [expr {$core_mean - $axi_mean}]
}

# Delay the AXI clock to the core clock
# The two are timed together across the 1:2 crossing, but the AXI tree
# reaches its few flops far sooner. A chain of buffers after its scan mux
# closes the gap to within half a buffer.
set axi_mux [lindex $clock_muxes 1]
lassign [pin_xy [$axi_mux findITerm Y]] mux_x mux_y
set gap [clock_gap ${func_mode}_slow]
set step $gap
set delay_buffers {}
while {$gap > $step / 2.0} {
  if {[llength $delay_buffers] >= 40} {
    error "cts: axi_clk is still [format %.1f $gap] ps ahead of core_clk after 40 buffers"
  }
  set loads [lmap iterm [net_loads [[$axi_mux findITerm Y] getNet]] {pin_name $iterm}]
  lappend delay_buffers [get_full_name [insert_buffer -buffer_cell $::env(DELAY_BUFFER) -load_pins $loads \
    -location [list $mux_x $mux_y] -buffer_name axi_clk_delay -net_name axi_clk_delay]]
  estimate_parasitics -placement
  set last $gap
  set gap [clock_gap ${func_mode}_slow]
  set step [expr {$last - $gap}]
  if {$step <= 0} {
    error "cts: a buffer after the AXI scan mux did not delay axi_clk"
  }
}
detailed_placement
set_dont_touch [get_cells $delay_buffers]
estimate_parasitics -placement
puts [format "cts: axi_clk delayed by %d buffers, %.1f ps ahead of core_clk at the slow corner and %.1f ps at the fast" \
  [llength $delay_buffers] [clock_gap ${func_mode}_slow] [clock_gap ${func_mode}_fast]]

# Repair setup in the functional mode of the faster grade
repair_setup_by_threshold $::env(SETUP_MARGIN)

# Repair hold in every mode
load_built_modes [mode_names]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
check_supplies

# Report the trees and the slack of each scene
foreach corner {slow fast} {
  report_core_clock "repaired" ${func_mode}_$corner
}
report_scene_slack "repaired"
foreach corner {slow fast} {
  report_scan_clock "repaired" shift_$corner
}

write_db $::env(LEVEL_DIR)/cts.odb
