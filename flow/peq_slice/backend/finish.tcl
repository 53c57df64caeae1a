# peq_slice fill and final views

source $::env(FLOW_DIR)/peq_slice/backend/common.tcl

read_db $::env(LEVEL_DIR)/routed_eco.odb
load_built_modes [mode_names]
set_wire_values
set_upper_layer_values
set level_dir $::env(LEVEL_DIR)

# Fill every gap in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# Write the layout before extraction, which drops the router's patches
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $level_dir/final.v

# Extract the routed wires for the report and the views
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/final.spef
read_spef $level_dir/final.spef
report_scene_slack "final"
