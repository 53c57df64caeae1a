# Picture of a routed layout

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DIR)/final.def

# Show cells and signal wires without fill and the grid
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list {Instances/Physical/Fill cell} false] \
  $::env(LEVEL_DIR)/final.png
