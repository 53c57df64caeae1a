# Parasitics of one routed level

# Read the layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

# Take the kit's via resistances, which the technology LEF leaves at zero
source $::env(RC_FILE)

# Extract and write
puts "extract: $::env(DEF)"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF)"
