# Placement stage

source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(LEVEL_DIR)/floorplan.odb
read_constraints
set_wire_values
set_dont_use $::env(DONT_USE_CELLS)

source $::env(ROUTER_SETTINGS)
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}[router_place_seed_options $::env(PLACE_SEED)]

# Add the level's keep-outs, which global placement would take for fences
set keepout $::env(FLOW_DIR)/$::env(LEVEL)/keepout.tcl
if {[file exists $keepout]} {
  source $keepout
}

# Stitch the scan chains on the placed flops, then buffer and legalize
source $::env(FLOW_DIR)/common/scan_stitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Check the grid before the layout leaves the stage
check_supplies

write_db $::env(LEVEL_DIR)/placed.odb
write_def $::env(LEVEL_DIR)/placed.def
write_verilog $::env(LEVEL_DIR)/placed.v
