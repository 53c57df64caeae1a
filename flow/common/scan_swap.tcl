# Scan flop swap

set block [ord::get_db_block]

# Replace each flop, since the twin has more pins and cannot be swapped in place
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin == "NULL"} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group != "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

# Connect the supplies of the new cells
global_connect
