# peq_slice layout report

source $::env(FLOW_DIR)/peq_slice/backend/common.tcl

read_db $::env(LEVEL_DIR)/final.odb
load_built_modes [mode_names]
set_upper_layer_values
read_spef $::env(LEVEL_DIR)/final.spef
set level_dir $::env(LEVEL_DIR)
set func_mode [lindex [mode_names] 0]
set block [ord::get_db_block]
set lines [list "Layout report of peq_slice, extracted, late latencies with derates" ""]

# Write a line to the report and the log
proc note {text} {
  global lines
  lappend lines $text
  puts "report: $text"
}

# Clock insertion delay
# A partition's flops are reached at its pin's latency plus the tree delay
# that its view gives at the pin's slew. The spread takes in the top's
# flops, the SRAMs and each partition's latest flop.
set views [dict create slow [lsearch -inline -glob $::env(SLOW_LIBS) *peq_lane*] \
  fast [lsearch -inline -glob $::env(FAST_LIBS) *peq_lane*]]
foreach corner {slow fast} {
  set scene ${func_mode}_$corner
  set_scene $scene
  lassign [flop_latency_range core_clk $scene] count flop_low flop_high flop_mean
  lassign [arrival_range core_clk [sram_clock_pins] $scene] sram_low sram_high
  lassign [arrival_range core_clk [partition_clock_pins] $scene] pin_low pin_high
  lassign [flop_latency_range axi_clk $scene] axi_count axi_low axi_high axi_mean
  set partition_lates {}
  foreach pin [partition_clock_pins] {
    set tree [view_tree_delay [dict get $views $corner] core_clk max_clock_tree_path \
      [get_property [get_pins $pin] slew_max]]
    lappend partition_lates [expr {[lindex [clock_arrival core_clk $pin $scene] 1] + $tree}]
  }
  set latest [tcl::mathfunc::max $flop_high $sram_high {*}$partition_lates]
  set earliest [tcl::mathfunc::min $flop_low $sram_low {*}$partition_lates]
  note [format "%s core_clk: %d top flops %.1f to %.1f ps (mean %.1f), SRAM clock pins %.1f to %.1f ps, partition pins %.1f to %.1f ps" \
    $scene $count $flop_low $flop_high $flop_mean $sram_low $sram_high $pin_low $pin_high]
  note [format "%s core_clk: partitions' latest flops %s ps by their views, latest of all %.1f ps, spread %.1f ps" \
    $scene [join [lmap late $partition_lates {format %.1f $late}] {, }] $latest [expr {$latest - $earliest}]]
  note [format "%s axi_clk: %d flops %.1f to %.1f ps (mean %.1f, %.1f ps from core_clk's)" \
    $scene $axi_count $axi_low $axi_high $axi_mean [expr {$axi_mean - $flop_mean}]]
  set fwd {}
  foreach lane {0 1 2 3} {
    lappend fwd [format "%.1f" [lindex [clock_arrival fwd_clk$lane u_lane$lane/fwd_clk $scene] 1]]
  }
  note "$scene fwd_clk0..3 at the partition pins: [join $fwd {, }] ps"
}

# Latency over all registers by the timer, early and late, the
# partitions' own by their views
foreach corner {slow fast} {
  with_output_to_variable text {
    report_clock_latency -clocks core_clk -scenes ${func_mode}_$corner -include_internal_latency -digits 1
  }
  lappend lines "" "Clock latency of core_clk, $func_mode mode, $corner corner, with the partitions' tree delay" \
    {*}[split [string trim $text] \n]
}

# Slack of each scene
lappend lines ""
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  note [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# Routing, from the route stage's own counts
lappend lines ""
set route_log [open $level_dir/route.log]
set route_text [read $route_log]
close $route_log
foreach stage {"global routing" "repair"} {
  if {![regexp "route: overflow (\\d+) after $stage" $route_text -> overflow]} {
    error "report: route.log gives no overflow after $stage"
  }
  note "overflow after $stage: $overflow"
}
note "router violations after detailed routing: [count_markers $level_dir/route_drc.rpt]"

# Area and utilization
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set areas [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master getName] in $::env(FILL_CELLS)} {
    set kind fill
  } else {
    set kind cells
    incr cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
note [format "%d cells, %.1f um2 of cells, %.1f um2 of taps, %.1f um2 of macros, %.1f um2 of fill" $cells \
  [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] [dict get $areas fill]]
note [format "utilization of the rows %.1f %%, of the core with macros %.1f %%" \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps]) / $row_area}] \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]

set stream [open $level_dir/report.txt w]
puts $stream [join $lines \n]
close $stream
