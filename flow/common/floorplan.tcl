# Floorplan stage

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/taps.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

# Outline, grid, pins and regions of the level
source $::env(FLOW_DIR)/$::env(LEVEL)/floorplan.tcl
set_wire_values

# Swap in the scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

write_db $::env(LEVEL_DIR)/floorplan.odb
