# Timing views and abstract of a level, for the level above it

# Load one corner alone, since with several loaded every view would take the
# slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set view_dir $::env(LEVEL_DIR)/views
file mkdir $view_dir
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/final.odb

# Copy the functional constraints without the driving cells. The level above
# drives these ports itself, and a driving cell would be counted into every
# arc.
set root [file dirname $::env(FLOW_DIR)]
set source_sdc [file join $root [lindex $::env(SDC_FILES) 0]]
set stream [open $source_sdc]
set lines [split [read $stream] \n]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "views: $source_sdc has no set_driving_cell line to leave out"
}
set view_sdc $view_dir/$::env(TOP)_views.sdc
set stream [open $view_sdc w]
puts $stream "# Written by flow/common/views.tcl from [lindex $::env(SDC_FILES) 0], without set_driving_cell"
puts -nonewline $stream [join $kept \n]
close $stream

# Read the parasitics that the final stage extracted, then the constraints,
# whose port budgets follow the extracted tree
read_spef $::env(LEVEL_DIR)/final.spef
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $view_sdc }
puts -nonewline $messages
regsub -all -line {^\[WARNING STA-1122\].*$} $messages {} messages
if {[regexp -line {^.*\[(WARNING|ERROR) STA-[0-9]+\].*$} $messages line]} {
  error "views: $view_sdc has lines that match nothing or were dropped ($line)"
}
set_propagated_clock [all_clocks]
puts [format "views: %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Write the timing view, and the abstract once
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $view_dir/$::env(TOP)_$corner.lib
if {$::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP).lef
}
