source flow/setup.tcl
read_db $build_dir/2_floorplan.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# A layout's settings may pad the cells of some units by whole sites on each side, to spread a
# unit that crowds the routes around it.
if {[info exists place_padding]} {
  foreach {pattern sites} $place_padding {
    set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
  }
}
global_placement -timing_driven -density $place_density
write_db $build_dir/3_1_global.odb
write_def $build_dir/3_1_global.def

# SPARE CELLS
# A layout with spare cells places them now, so that the scan chains and the second placement
# take them in.
if {[info exists spare_script]} { source $spare_script }

# SCAN CHAINS
source flow/scan_stitch.tcl
global_placement -timing_driven -incremental -density $place_density
write_db $build_dir/3_2_scan.odb
write_def $build_dir/3_2_scan.def

# PORT BUFFERS
# Every port that switches gets a buffer between it and the logic, and the clock ports get the
# root of their tree.
proc unbuffered_ports {} {
  set block [ord::get_db_block]
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set cell [get_lib_cells -quiet -of_objects [get_cells [[[lindex $iterms 0] getInst] getName]]]
    if {[llength $iterms] > 1 || $cell eq "" || ![get_property $cell is_buffer]} { lappend ports [get_full_name $port] }
  }
  return $ports
}
buffer_ports -inputs -outputs

# REPAIR
# scan_en is held by case analysis, and the layout tool may need an option of its own to
# buffer such a port; the tool include passes it.
estimate_parasitics -placement
repair_design {*}$repair_design_options

# CASE PORT BUFFERS
# buffer_ports leaves out the ports under case analysis (scan_en). Their trees are built from
# the port by the repair above, so each gets its port buffer only now, ahead of the whole tree,
# held with dont_touch so that no repair takes it out.
set case_values [dict create]
set port_index 0
foreach port [unbuffered_ports] {
  dict set case_values $port [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  set net [get_full_name [get_nets -of_objects [get_ports $port]]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -buffer_name port_buffer_$port_index \
    -net_name port_net_$port_index]
  set_dont_touch $buffer
  puts "Port buffer for $port: [get_full_name $buffer]"
  incr port_index
}

# These trees switch in shift, but the case analysis of the functional mode hides their slews
# from repair, and sign-off found scan enable pins 90 ps over the limit. They are repaired once
# with the case analysis lifted, and with a fifth of the limit in hand, because a leaf that met
# it on estimated wires came out 25 ps over once routed.
dict for {port value} $case_values { unset_case_analysis [get_ports $port] }
estimate_parasitics -placement
repair_design {*}$repair_design_options -slew_margin 20
dict for {port value} $case_values { set_case_analysis $value [get_ports $port] }
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# LOST PORT BUFFERS
# Timing repair removes buffers that it finds of no use, and has taken out a scan input's port
# buffer. A port left bare gets its buffer back, held with dont_touch.
set lost 0
foreach port [unbuffered_ports] {
  set net [get_full_name [get_nets -of_objects [get_ports $port]]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -buffer_name port_buffer_lost_$lost \
    -net_name port_net_lost_$lost]
  set_dont_touch $buffer
  puts "Port buffer for $port put back: [get_full_name $buffer]"
  incr lost
}
if {$lost} { detailed_placement }
check_placement

# CHECKS
# The flow stops on an unconstrained endpoint, a port without its buffer, a misplaced SRAM or an
# open supply pin.
set block [ord::get_db_block]
set bare [unbuffered_ports]
if {[llength $bare]} { error "[llength $bare] ports have no buffer: [join $bare {, }]" }
set dbu [$block getDefUnits]
file mkdir $build_dir/reports
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $build_dir/reports/check_setup.txt
if {[file size $build_dir/reports/check_setup.txt] > 0} {
  error "constraints leave gaps, see $build_dir/reports/check_setup.txt"
}
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { error "[$inst getName] is not fixed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$inst getName] lies outside the die"
  }
  if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} { error "[$inst getName] is not flush with the die edge" }
  set expected [expr {[$box xMin] == [$die xMin] ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} { error "[$inst getName] is [$inst getOrient], not $expected" }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins} { error "$open_pins supply pins are open" }
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# REPORTS
set report_dir $build_dir/reports
file mkdir $report_dir
set period [get_property [get_clocks clk_adc] period]
set summary [open $report_dir/place_summary.txt w]
puts $summary "Worst setup slack: [format %.1f [worst_slack -max]] ps (period [format %.1f $period] ps, target -[format %.0f [expr {0.05 * $period}]] ps)"
puts $summary "Total negative slack: [format %.1f [total_negative_slack -max]] ps"

# Stage slack by unit
set units [dict create]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} continue
  set name [string map {\\ {}} [get_full_name $pin]]
  set parts [split [lindex [split $name /] 0] .]
  set unit [expr {[llength $parts] == 1 ? "top" : [string match g_lane* [lindex $parts 0]] ? [join [lrange $parts 0 1] .] : [lindex $parts 0]}]
  if {![dict exists $units $unit]} { dict set units $unit [list $slack 0.0 0] }
  lassign [dict get $units $unit] worst total count
  dict set units $unit [list [expr {min($worst, $slack)}] [expr {$total + min(0.0, $slack)}] [incr count]]
}
puts $summary "\nUnit                       Endpoints  Worst (ps)  TNS (ps)"
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] worst total count
  puts $summary [format "%-26s %9d %10.1f %10.1f" $unit $count $worst $total]
}

# Paths between lanes
puts $summary "\nWorst slack from lane (rows) to lane (columns), ps"
puts $summary [format "%6s %9s %9s %9s %9s" "" lane0 lane1 lane2 lane3]
foreach source {0 1 2 3} {
  set row [format %6s lane$source]
  foreach target {0 1 2 3} {
    set path [find_timing_paths -from [get_cells "g_lane\\\[$source\\\].*"] -to [get_cells "g_lane\\\[$target\\\].*"] -path_delay max]
    append row [format " %9s" [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "-"}]]
  }
  puts $summary $row
}

# SRAM channels
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
puts $summary "\nSRAM channel   Flops  Cells  Cell area  Channel area  Hold buffers that fit at 80% fill"
foreach region [$block getRegions] {
  if {![string match channel* [$region getName]]} continue
  set box [lindex [$region getBoundaries] 0]
  set flop_count 0
  set cell_count 0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
    if {[$master isSequential]} { incr flop_count }
    incr cell_count
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set area [expr {[$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  puts $summary [format "%-13s %6d %6d %10.1f %13.1f %10d" [$region getName] $flop_count $cell_count $used $area \
    [expr {int((0.8 * $area - $used) / $buffer_area)}]]
}
close $summary
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/place_endpoints.txt
report_checks -path_delay max -digits 1 > $report_dir/place_worst_path.txt
