# peq_slice placement

source $::env(FLOW_DIR)/common/setup.tcl
set_thread_count 4
set level_dir $::env(LEVEL_DIR)

read_db $level_dir/floorplan.odb
read_constraints
set_wire_values
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Let placement and repair give slack beyond their targets back for area
# and power. The setting is stored in the database for the later stages.
source $::env(ROUTER_SETTINGS)
router_spend_slack $::env(SPEND_SLACK)

# Report how full the top's rows are
proc report_row_use {stage} {
  set row_area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts [format "place: %s: rows %.1f um2, cells %.1f um2, taps %.1f um2, utilization %.1f %%" \
    $stage $row_area $cell_area $tap_area [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
}
report_row_use floorplan

# Keep scan_clk as it is until its trunk is built with the clock trees.
# In the functional mode it is plain data into the clock muxes, which
# repair would otherwise buffer for slew.
set_dont_touch [get_nets [[[$block findBTerm scan_clk] getNet] getName]]

# Place globally, driven by timing
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow $::env(PLACE_KEEP_REPAIR) {*}[router_place_seed_options $::env(PLACE_SEED)]
report_row_use "global placement"
write_db $level_dir/global_place.odb

# Place the spare cells, whose flops then join the chains
if {$::env(SPARE_CLUSTERS) > 0} {
  source $::env(FLOW_DIR)/peq_slice/spares.tcl
}

# Stitch the top's own scan chains by location
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# End each chain on a spare flop. Its D is tied, so scan_out is known one
# cycle after the clock starts, whatever the flops before it hold.
if {$::env(SPARE_CLUSTERS) > 0} {
  source $::env(FLOW_DIR)/peq_slice/chain_ends.tcl
}
write_db $level_dir/scan_stitch.odb

# Follow a pin's net through buffers and return the ports on the way
proc ports_behind {iterm} {
  set ports {}
  set seen {}
  set net [$iterm getNet]
  while {$net != "NULL" && $net ni $seen} {
    lappend seen $net
    lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    set next NULL
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
      if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        set other [expr {$pin eq [lindex $inputs 0] ? [lindex $outputs 0] : [lindex $inputs 0]}]
        if {[$other getNet] ni $seen} {
          set next [$other getNet]
        }
      }
    }
    set net $next
  }
  return $ports
}

# Check that every lane's chains still run between their own ports
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  if {$inst == "NULL"} {
    error "scan: no partition u_lane$lane"
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    set chain [expr {4 * $lane + $bit}]
    foreach {pin port} [list scan_in\[$bit\] scan_in\[$chain\] scan_out\[$bit\] scan_out\[$chain\]] {
      if {[lsearch -exact [ports_behind [$inst findITerm $pin]] $port] < 0} {
        error "scan: u_lane$lane/$pin no longer reaches port $port"
      }
    }
  }
}
puts "scan: lane chains 0 to 15 still on their ports"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup on the scan nets
# The chains are stitched after the timing-driven placement, so their long
# nets to the south-edge scan ports have only the buffers of the slew repair.
if {$::env(PLACE_SETUP_REPAIR)} {
  repair_timing -setup
}

# Legalize and check the placement
detailed_placement
check_placement -verbose
check_supplies
report_row_use placed

# Save the placed layout
write_db $level_dir/placed.odb
write_def $level_dir/placed.def
write_verilog $level_dir/placed.v
