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
