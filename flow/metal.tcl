source flow/settings.tcl
set output $::env(BACK_OUTPUT)
set reports [file rootname $output]
file mkdir [file dirname $output]

# DESIGN
# The start is a released routed layout with its fill. Nothing here places, sizes or adds a
# cell, and only the nets whose pins change are routed.
read_db $::env(BACK_INPUT)
set block [ord::get_db_block]

# A change may keep its wires below the design's top signal layer, so that the masks above stay
# those of the start.
set top_layer M7
if {[info exists ::env(METAL_TOP_LAYER)]} {
  set top_layer $::env(METAL_TOP_LAYER)
  set signal_layers M2-$top_layer
  set clock_layers M4-$top_layer
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M5 0.10

# CONNECTION LIST
set connections $::env(METAL_CONNECTIONS)
set channel [open $connections]
if {[string trim [gets $channel]] ne "instance,pin,net"} {
  error "metal: $connections must start with the line instance,pin,net"
}
set rows {}
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 3 || "" in $fields} { error "metal: cannot read '$line' in $connections" }
  lappend rows $fields
}
close $channel
if {![llength $rows]} { error "metal: $connections lists no connection" }

# Names are taken as the DEF writes them, or with plain brackets.
proc find_named {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} { set object [[ord::get_db_block] find$kind [string map {[ \\[ ] \\]} $name]] }
  return $object
}

# CONNECTIONS
# Spare cells and tie nets are dont_touch, which refuses any change of their pins. It is lifted
# for each connection alone and set again after it.
global_route -start_incremental
set touched {}
foreach row $rows {
  lassign $row inst_name pin net_name
  set inst [find_named Inst $inst_name]
  if {$inst eq "NULL"} { error "metal: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal: $inst_name has no pin $pin" }
  set net [find_named Net $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  if {[$net isSpecial]} { error "metal: $net_name is a supply net" }
  set old [$iterm getNet]
  if {$old eq $net} continue
  set flags {}
  foreach object [list $inst $net $old] {
    if {$object eq "NULL"} continue
    lappend flags $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  foreach {object flag} $flags { $object setDoNotTouch $flag }
}

# TOUCHED NETS
# Every net whose pins change is routed anew. The global router drops the wire of a net that
# only gained a pin as well, so its old wire is not kept either.
puts "metal: [dict size $touched] nets touched"
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {![llength $pins]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    puts "metal net $name: removed, no pins left"
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr drivers } }
  if {$drivers != 1} { error "metal: net $name has $drivers drivers after the change" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    puts "metal net $name: [llength $pins] pins, routed anew"
  } else {
    puts "metal net $name: [llength $pins] pins, new"
  }
}

# HELD WIRES
# The router moves the wires of neighbouring nets to make way, and dont_touch does not stop it.
# Every other routed net is marked FIXED for the route and gets its own wire type back after it.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
  lappend held $net [$net getWireType]
  $net setWireType FIXED
}

# ROUTE
global_route -end_incremental
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
puts "router violations: [llength [regexp -all -inline -line {^\s*violation type} [read [open $reports.drc.rpt]]]]"
foreach {net type} $held { $net setWireType $type }

# CHECKS
drt::check_drc -output_file $reports.check.rpt
puts "router violations in the whole layout: [llength [regexp -all -inline -line {^\s*violation type} [read [open $reports.check.rpt]]]]"
check_antennas -report_file $reports.antenna.rpt

# SAVE
write_db $output
write_def $reports.def
