# Picture of the ECO's layout, with the cells that it added marked

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DIR)/final.def

# Mark the added cells
set stream [open $::env(LEVEL_DIR)/eco_cells.txt]
set count 0
while {[gets $stream line] >= 0} {
  gui::highlight_inst [lindex $line 0] 0
  incr count
}
close $stream
puts "picture: $count cells marked"

# Show cells without fill, the grid and the signal wires, which would hide the marks
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option [list {Instances/Physical/Fill cell} false] \
  $::env(LEVEL_DIR)/final.png
