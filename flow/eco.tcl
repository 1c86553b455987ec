source flow/settings.tcl
set output $::env(BACK_OUTPUT)
set reports [file rootname $output]
file mkdir [file dirname $output]

# LIBRARIES
# Setup is repaired at SS and hold at SS and FF in one session. RVT at FF has a second, newer
# SIMPLE library; the first of each group is the one that sign-off times with.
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
read_db $::env(BACK_INPUT)
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M5 0.10

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports.before.spef
read_spef $reports.before.spef
puts "ECO BEFORE"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports.before.limits.rpt

# NETS AS ROUTED
# Each net is keyed by its pins and where their cells stand, so that the repair's new, resized
# and moved cells show as nets whose wires must go.
proc net_keys {} {
  set keys {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$iterm getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }
    dict set keys [$net getName] [lsort $pins]
  }
  return $keys
}
set routed [net_keys]

# REPAIR
set setup_margin 0
set hold_margin 5
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# INCREMENTAL ROUTE
set changed 0
dict for {name pins} [net_keys] {
  if {[dict exists $routed $name] && [dict get $routed $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts "ECO: $changed nets to route again"
global_route -end_incremental
if {$changed} {
  detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  puts "router violations: [llength [regexp -all -inline -line {^\s*violation type} [read [open $reports.drc.rpt]]]]"
}

# SAVE
write_db $output
write_def $reports.def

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

# LEAKAGE RECOVERY
# A layout's settings may give setup slack back for leakage once the routes stand. Each logic
# cell off the clock network, from the most slack down, takes its next higher threshold twin
# (SLVT to LVT, LVT to RVT) and keeps it only while every path through it keeps the margin. The
# twins differ in their implant layers alone, so no wire changes.
if {[info exists leakage_recovery_margin]} {
  proc twin_master {master} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} { return "" }
    set twin [expr {$vt eq "SL" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R"}]
    foreach pattern $::layout_dont_use {
      if {[string match $pattern $twin]} { return "" }
    }
    if {[get_lib_cells -quiet $twin] eq ""} { return "" }
    return $twin
  }
  proc cell_slack {inst} {
    set worst inf
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
      if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
  }
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    if {$cell eq "" || [get_property $cell is_sequential]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock || [twin_master [[$inst getMaster] getName]] eq ""} continue
    set slack [cell_slack $inst]
    if {$slack > $leakage_recovery_margin} { lappend candidates [list $inst $slack] }
  }
  set swaps [dict create SL 0 L 0]
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set inst [lindex $entry 0]
    while {1} {
      set master [[$inst getMaster] getName]
      set twin [twin_master $master]
      if {$twin eq ""} break
      replace_cell [get_cells [$inst getName]] [get_lib_cells $twin]
      if {[cell_slack $inst] < $leakage_recovery_margin} {
        replace_cell [get_cells [$inst getName]] [get_lib_cells $master]
        break
      }
      dict incr swaps [expr {[string match *_SL $master] ? "SL" : "L"}]
    }
  }
  puts "leakage recovery: [llength $candidates] cells over $leakage_recovery_margin ps of slack, [dict get $swaps SL] SLVT to LVT, [dict get $swaps L] LVT to RVT"
  write_db $output
  write_def $reports.def
  puts "ECO AFTER LEAKAGE RECOVERY"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports.limits.rpt
  report_checks -path_delay max -group_path_count 20 -format end > $reports.setup.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $reports.hold.rpt
}
