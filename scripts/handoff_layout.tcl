# Netlists of a final layout

set out_dir $::env(HANDOFF_OUT)
set level $::env(HANDOFF_LEVEL)
set_thread_count 1

# Read the views and the final layout
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "layout: $::env(HANDOFF_ODB) holds [$block getName], not $level"
}

# Write the netlist for timing and simulation, without fill and taps, and
# the one for LVS with supply pins and every cell
write_verilog -remove_cells $::env(HANDOFF_PHYSICAL_CELLS) $out_dir/$level.v
write_verilog -include_pwr_gnd $out_dir/${level}_pg.v
puts "layout: $level netlists written"

