# Instances and nets of a routed layout

set out_dir $::env(NET_GROUPS_OUT)
set_thread_count 1

# Read the views and the layout
foreach lef $::env(NET_GROUPS_LEFS) {
  read_lef $lef
}
read_db $::env(NET_GROUPS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(NET_GROUPS_TOP)} {
  error "net groups: $::env(NET_GROUPS_ODB) holds [$block getName], not $::env(NET_GROUPS_TOP)"
}
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Write each instance's name, master, centre and area
set stream [open $out_dir/instances.tsv w]
puts $stream "instance\tmaster\ttype\tx_um\ty_um\tarea_um2"
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  puts $stream [join [list [$inst getName] [$master getName] [$master getType] \
    [microns $x] [microns $y] [format %.6f $area]] \t]
  incr instances
}
close $stream
puts "net groups: $instances instances"

# Write each signal and clock net's driver, loads, routed length and the
# span of its pins. A pin is written as instance/pin and a port as
# PIN/port, since no master's pin name holds a slash.
set stream [open $out_dir/nets.tsv w]
puts $stream "net\ttype\tdriver\tloads\twire_um\tspan_um"
set nets 0
set routed 0
set total_length 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers "PIN/[$bterm getName]"
    } else {
      lappend loads "PIN/[$bterm getName]"
    }
  }

  # Count the wire in the database, not the guides
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [$wire getLength]
    incr routed
  }
  set total_length [expr {$total_length + $length}]

  set span 0
  if {[$net getTermCount] > 1} {
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
  }
  puts $stream [join [list [$net getName] $type [join $drivers " "] [join $loads " "] \
    [microns $length] [microns $span]] \t]
  incr nets
}
close $stream
puts "net groups: $nets signal and clock nets, $routed with wires, [microns $total_length] um of wire"
