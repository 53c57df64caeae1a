# Picture of a placed layout

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DIR)/placed.def

# Show cells, pins and regions without the grid's wires
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $::env(LEVEL_DIR)/placed.png
