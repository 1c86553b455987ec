source flow/settings.tcl
set step $::env(ROUTE_STEP)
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
set_wire_rc -clock -layer M5
set_dont_use $layout_dont_use

# LAYERS
# M1 is left to pin access and M8, M9 carry the supplies alone. The vertical layers keep more
# of their tracks, because the mouths of the SRAM channels overflowed on M3 with 0.25 and 0.10.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M5 0.10

# REPAIR MARGINS (ps)
set setup_margin 5
set hold_margin 10

# Overflow left on the global routes, from the router's congestion report.
proc overflow {report} {
  if {![file exists $report]} { return 0 }
  set channel [open $report]
  set edges [llength [regexp -all -inline -line {^violation type} [read $channel]]]
  close $channel
  return $edges
}

if {$step eq "global"} {

  # GLOBAL ROUTE
  # Overflow stops the stage here, so that detailed routing never starts on a congested route.
  file delete $reports.congestion.rpt $reports.congestion_repair.rpt
  global_route -congestion_report_file $reports.congestion.rpt -verbose
  puts "global route overflow: [overflow $reports.congestion.rpt] gcell edges"
  estimate_parasitics -global_routing
  puts "GLOBAL ROUTE BEFORE REPAIR"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1

  # REPAIR ON GLOBAL ROUTES
  global_route -start_incremental
  repair_design {*}$repair_design_options
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports.congestion_repair.rpt
  check_placement
  estimate_parasitics -global_routing
  set edges [expr {[overflow $reports.congestion.rpt] + [overflow $reports.congestion_repair.rpt]}]
  puts "global route overflow after repair: [overflow $reports.congestion_repair.rpt] gcell edges"
  if {$edges && ![info exists ::env(ROUTE_ANYWAY)]} {
    error "global routing left overflow on $edges gcell edges (see $reports.congestion*.rpt): mend its cause before detailed routing"
  }

} else {

  # TIMING GATE
  # Repair on routed wires mends little, so detailed routing starts only where global-route
  # timing is within 5% of the clk_adc period.
  estimate_parasitics -global_routing
  set worst [worst_slack -max]
  set bound [expr {-0.05 * [get_property [get_clocks clk_adc] period]}]
  if {$worst < $bound && ![info exists ::env(ROUTE_ANYWAY)]} {
    error "setup slack $worst ps is below $bound ps on global routes: mend timing before detailed routing"
  }

  # DETAILED ROUTE
  detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  check_antennas -report_file $reports.antenna.rpt
}

# SAVE
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $output
write_def $reports.def

# REPORTS
if {$step ne "global"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports.spef
  read_spef $reports.spef
  puts "router violations: [llength [regexp -all -inline -line {^\s*violation type} [read [open $reports.drc.rpt]]]]"
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports.limits.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports.hold.rpt
