source flow/settings.tcl
set output $::env(BACK_OUTPUT)
set reports [file rootname $output]
file mkdir [file dirname $output]

# LIBRARIES
define_corners ss ff
foreach scene {ss ff} {
  set tag [string toupper $scene]
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $scene [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]] 0]
    }
  }
  read_liberty -corner $scene $platform/lib/NLDM/$sram_master.lib
}

# DESIGN
# The start is the released layout with its fill, which goes first so that new cells find
# free sites.
read_db $::env(BACK_INPUT)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M5 0.10
remove_fillers

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CHANGES)

# NETS AS ROUTED
proc net_keys {} {
  set keys {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$iterm getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set keys [$net getName] [lsort $pins]
  }
  return $keys
}
set routed [net_keys]
set start_status {}
foreach inst [$block getInsts] { dict set start_status [$inst getName] [$inst getPlacementStatus] }
global_route -start_incremental

# NEW LOGIC
proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "ECO: net $name is not in the layout" }
  return $net
}

foreach name $eco_nets { odb::dbNet_create $block $name }
set added {}
foreach row [concat $eco_cells $eco_flops] {
  lassign $row name master
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "ECO: no master $master" }
  lappend added [odb::dbInst_create $block $cell $name]
}
foreach row $eco_connections {
  lassign $row name pin net
  [[$block findInst $name] findITerm $pin] connect [net_named $net]
}

# CHANGED ENDPOINTS
set released {}
foreach row $eco_endpoints {
  lassign $row name pin net
  if {$name eq "port"} { error "ECO: output port $pin changes its logic, which the script does not handle" }
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  foreach other [$old_net getITerms] {
    if {[$other isOutputSignal]} { lappend released [[$other getInst] getName] }
  }
  $iterm connect [net_named $net]
}

# DEAD LOGIC
# A cell whose outputs no longer reach a load is removed, and so on back up its cone.
# Registers, clock gates, macros and physical cells stay.
proc loaded {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed {}
set candidates [lsort -unique $released]
while {[llength $candidates]} {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {![llength $outputs]} continue
    set live 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && [loaded $net]} { set live 1 }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    set output_nets [lmap iterm $outputs { $iterm getNet }]
    lappend removed $name
    odb::dbInst_destroy $inst
    foreach net $output_nets {
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend next [[$iterm getInst] getName] }
      }
    }
  }
  set candidates [lsort -unique $next]
}
puts "ECO: [llength $added] cells added, [llength $removed] cells removed"

# PLACEMENT
# Each new cell starts at the mean place of the cells it connects to, over nets of up to 24
# pins, and legalization then moves only new cells.
set added_names [lmap inst $added { $inst getName }]
foreach inst $added { $inst setPlacementStatus PLACED }
set neighbours {}
foreach inst $added {
  set near {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend near [$other getInst] }
    }
  }
  dict set neighbours $inst $near
}
set fixed_places {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    dict set fixed_places $inst [$inst getLocation]
  }
}
set places {}
set centre [list [expr {[[$block getCoreArea] xCenter]}] [expr {[[$block getCoreArea] yCenter]}]]
foreach inst $added { dict set places $inst $centre }
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $fixed_places $other]} {
        lassign [dict get $fixed_places $other] x y
        set weight 4
      } elseif {[dict exists $places $other]} {
        lassign [dict get $places $other] x y
        set weight 1
      } else continue
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      incr count $weight
    }
    if {$count} { dict set places $inst [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]] }
  }
}
dict for {inst place} $places { $inst setLocation {*}$place }

proc lock_start {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus [expr {$status eq "" ? [dict get $::start_status [$inst getName]] : $status}]
    }
  }
}
# The new cells gather in the sequencer band, where the first trial overflowed global routing
# by one track on 12 edges. Two sites of padding on each side spread them.
set_placement_padding -instances $added_names -left 2 -right 2
lock_start FIRM
detailed_placement -max_displacement {40 20}
lock_start ""

# CLOCKS
# Each new flop hangs on a leaf net of the tree that clocks its domain in the new netlist:
# below the named clock gate, or below the clock port without passing a gate.
proc leaf_nets {net} {
  set leaves {}
  set work [list $net 0]
  while {[llength $work]} {
    set work [lassign $work current inverted]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend work [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend work [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks && !$inverted} { lappend leaves $current }
  }
  return $leaves
}

proc net_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set pin [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/CLK"]
      return [get_property [get_pins $pin] arrival_max_rise]
    }
  }
  error "ECO: leaf net [$net getName] has no clock pin"
}

# Of the leaves within 10 um of the nearest one, each new flop takes the earliest that has fewer
# new flops than its share: two, or more where a gated tree has few leaves for many flops. Trials showed both limits: the nearest leaf launched the new sums 55 ps
# after the sign registers they feed, and a leaf chosen for its arrival took thirty new flops
# and made the release's own flops on it 100 ps late.
estimate_parasitics -placement
set leaves {}
set hung {}
set wanted {}
foreach row $eco_flops { dict incr wanted [lindex $row 2] }
foreach row $eco_flops {
  lassign $row name master source
  if {![dict exists $leaves $source]} {
    set gate [$block findInst $source]
    if {$gate ne "NULL"} {
      set root [[$gate findITerm GCLK] getNet]
    } else {
      set root [[$block findBTerm $source] getNet]
    }
    set rows [lmap net [leaf_nets $root] { list $net [net_centre $net] [leaf_arrival $net] }]
    set arrivals [lsort -real [lmap row $rows { lindex $row 2 }]]
    set share [expr {max(2, ([dict get $wanted $source] + [llength $rows] - 1) / [llength $rows] + 1)}]
    dict set leaves $source [list [lindex $arrivals [expr {[llength $arrivals] / 2}]] $share $rows]
  }
  lassign [dict get $leaves $source] median share rows
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set distances {}
  foreach leaf $rows {
    lassign $leaf net centre arrival
    lappend distances [list [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}] $net $arrival]
  }
  set distances [lsort -real -index 0 $distances]
  set reach [expr {[lindex $distances 0 0] + 10000}]
  set best ""
  foreach candidate $distances {
    lassign $candidate distance net arrival
    if {[dict exists $hung $net] && [dict get $hung $net] >= $share} continue
    if {$best ne "" && $distance > $reach} break
    if {$best eq "" || $arrival < $best_arrival} {
      set best $net
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  dict incr hung $best
  set best_offset [expr {$best_arrival - $median}]
  if {$best eq ""} { error "ECO: no leaf net below $source for $name" }
  [$inst findITerm CLK] connect $best
  puts [format "ECO clock: %s on %s, %.1f um away, %+.1f ps from the median" $name [$best getName] [expr {$best_distance / 1000.0}] $best_offset]
}

# SCAN
# Each new flop goes into the chain just ahead of the nearest stitched scan flop of its clock
# port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

set chain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $added_names [$inst getName]] >= 0} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} continue
  dict lappend chain_flops [clock_port $inst] $inst
}
# The scan enable comes from the enable net of the nearest chain flop that has fewer than two
# new loads yet: the first trial put every new flop on its insertion point's net, and 196 enable
# pins then missed the slew limit.
set enable_loads {}
foreach row $eco_flops {
  lassign $row name
  set inst [$block findInst $name]
  set port [clock_port $inst]
  lassign [$inst getLocation] x y
  set nearest {}
  foreach other [dict get $chain_flops $port] {
    lassign [$other getLocation] other_x other_y
    lappend nearest [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
  }
  set nearest [lsort -integer -index 0 $nearest]
  set best [lindex $nearest 0 1]
  set link [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  foreach candidate $nearest {
    set enable [[[lindex $candidate 1] findITerm SE] getNet]
    if {![dict exists $enable_loads $enable] || [dict get $enable_loads $enable] < 2} break
  }
  dict incr enable_loads $enable
  [$inst findITerm SE] connect $enable
  puts "ECO scan: $name ahead of [$best getName], enable [$enable getName]"
}

# REPAIR
# Start cells are not resized or removed; the repair works on new cells and adds buffers.
set start_masters {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
}
estimate_parasitics -placement
puts "ECO PLACED"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The repair moves no cell and leaves the clock tree as it is, so that only new cells change.
lock_start FIRM
repair_design {*}$repair_design_options
set frozen_options [expr {[info exists ::env(ECO_REPAIR_OPTIONS)] ? $::env(ECO_REPAIR_OPTIONS) : ""}]
repair_timing -setup -setup_margin 25 {*}$frozen_options
repair_timing -hold -hold_margin 10 {*}$frozen_options
set repaired [lmap inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} continue
  $inst getName
}]
set_placement_padding -instances $repaired -left 1 -right 1
lock_start FIRM
detailed_placement -max_displacement {40 20}
lock_start ""
check_placement
set touched {}
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend touched "$name removed"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} { lappend touched "$name resized from $master to [[$inst getMaster] getName]" }
  lassign [dict get $fixed_places $inst] x y
  if {[$inst getLocation] ne [list $x $y]} { lappend touched "$name moved from $x $y to [$inst getLocation]" }
}
if {[llength $touched]} {
  puts [join [lrange $touched 0 20] "\n"]
  error "ECO: the repair changed [llength $touched] start cells"
}
puts "ECO: [llength $repaired] cells added in all, start cells in place"
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} { $inst setDoNotTouch 0 }
}

# INCREMENTAL ROUTE
set changed 0
dict for {name pins} [net_keys] {
  if {[dict exists $routed $name] && [dict get $routed $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts "ECO: $changed nets to route again"
file delete $reports.congestion.rpt
global_route -end_incremental -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing
puts "ECO GLOBAL ROUTE"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $reports.global_setup.rpt
report_checks -path_delay max -digits 1 -fields {fanout cap} > $reports.global_path.rpt
# The incremental route may leave a gcell edge a track over its adjusted capacity; such an
# edge still has a free track, since the adjustment holds back a fifth of the horizontal tracks,
# and the detailed router takes it. An edge over its full capacity stops the run.
set over_full 0
set overflow 0
if {[file exists $reports.congestion.rpt]} {
  foreach {line capacity usage} [regexp -all -inline -line {capacity:(\d+) usage:(\d+)} [read [open $reports.congestion.rpt]]] {
    incr overflow
    if {$usage > $capacity / 0.8} { incr over_full }
  }
}
puts "ECO global route overflow: $overflow gcell edges over the adjusted capacity, $over_full over the full capacity"
if {$over_full} { error "ECO: global routing overflow beyond the full capacity" }
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "router violations: [llength [regexp -all -inline -line {^\s*violation type} [read [open $reports.drc.rpt]]]]"
check_antennas -report_file $reports.antenna.rpt

# SAVE
write_db $output
write_def $reports.def
set channel [open $reports.removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports.spef
read_spef $reports.spef
puts "ECO AFTER"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports.limits.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports.hold.rpt
