source flow/settings.tcl
set output $::env(BACK_OUTPUT)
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
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $layout_dont_use

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# LANE GUIDES
# The lane regions keep every cell that is not in a lane group out of the columns, and the tree
# builder then put all clock buffers in the SRAM strips (110 ps of skew, 138 ps of slew). The lane
# cells stand in their columns by now, so the guides are dropped before the tree.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# SRAM CLOCK PINS
# The tree builder would balance the SRAMs on a macro tree of their own, which clocked them far
# earlier than the flops beside them. Take their clock pins off now and hang them on the register
# tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![sta::is_clock [sta::find_pin [$iterm getName]]]} continue
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off: [llength $sram_clocks]"

# CLK_ADC TRUNK
# clk_adc enters in the gap between the west SRAMs. A root buffer at the centre of the lane columns
# carries it there on one wire, so the tree branches from the middle of its registers.
set core [$block getCoreArea]
set west [$core xMin]
set east [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
    set west [expr {max($west, [$box xMax])}]
  } else {
    set east [expr {min($east, [$box xMin])}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set centre [list [expr {($west + $east) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
set adc_net [[[$block findBTerm clk_adc] getNet] getName]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net $adc_net -location $centre \
  -buffer_name clk_adc_trunk -net_name clk_adc_root
puts "clk_adc trunk buffer at $centre um"

# CLOCK TREE
# The clock pin slew limit is 60 ps at the typical corner, so the tree aims at 50 ps at SS.
set_max_transition -clock_path 50 [all_clocks]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_options {}
if {[info exists ::env(CTS_TOOL_OPTIONS)]} { set tree_options $::env(CTS_TOOL_OPTIONS) }
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -sink_clustering_enable \
  -balance_levels {*}$tree_options

# SRAM CLOCK PINS BACK
# Each SRAM clock pin gets a BUFx12f of its own at the pin, so that its 25 fF stays off the tree
# (on a leaf it gave 90 ps of slew, and BUFx6f gave 57 ps at the pin). The buffer first hangs on
# the nearest leaf net.
proc tree_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
      if {$cell ne "" && [get_property $cell is_buffer]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } else {
        incr registers
      }
    }
    lappend nets [list $current $registers]
  }
  return $nets
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc gap_to {iterm box} {
  lassign [[$iterm getInst] getLocation] x y
  expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}
set sram_buffers {}
foreach entry $sram_clocks {
  lassign $entry iterm name
  set pin [$iterm getBBox]
  set leaf [$block findNet $name]
  set distance inf
  foreach candidate [tree_nets $leaf] {
    lassign $candidate net registers
    set driver [net_driver $net]
    if {!$registers || $driver eq ""} continue
    set gap [gap_to $driver $pin]
    if {$gap < $distance} {
      set distance $gap
      set leaf $net
    }
  }
  $iterm connect $leaf
  set index [llength $sram_buffers]
  set place [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [sta::find_pin [$iterm getName]] -location $place \
    -buffer_name sram_clock_$index -net_name sram_clock_$index
  lappend sram_buffers [list $iterm $name [[net_driver [$iterm getNet]] getInst]]
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# SRAM FEEDS BY ARRIVAL
# Leaves differ in depth, so no fixed level suits every SRAM. At the slow corner the SRAMs on their
# nearest leaves came at 180 to 245 ps after the tree, against 200 to 225 ps for the registers, and
# one level up they came as early as 153 ps after routing. Each buffer is therefore moved to the
# tree net within 30 um whose arrival, plus the buffer's own delay, comes closest to the registers'
# mean late arrival.
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock clk_adc -edge_triggered] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set reach [expr {30 * $dbu}]
foreach entry $sram_buffers {
  lassign $entry iterm name buffer
  set input [$buffer findITerm A]
  set tree [$block findNet $name]

  # An SRAM behind a clock gate is moved by the gate's clock input, over the whole clk_adc tree,
  # since the gate's own net holds nothing but the SRAM.
  set gate [net_driver [$input getNet]]
  if {$gate ne "" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
    set input [[$gate getInst] findITerm CLK]
    set tree [[$block findBTerm clk_adc] getNet]
  }
  set delay [expr {[get_property [sta::find_pin [$iterm getName]] arrival_max_rise] - [get_property [sta::find_pin [$input getName]] arrival_max_rise]}]
  set feed [$input getNet]
  set error inf
  foreach candidate [tree_nets $tree] {
    set net [lindex $candidate 0]
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getInst] eq $buffer || [gap_to $driver [$iterm getBBox]] > $reach} continue
    set arrival [get_property [sta::find_pin [$driver getName]] arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set miss [expr {abs($arrival + $delay - $target)}]
    if {$miss < $error} {
      set error $miss
      set feed $net
    }
  }
  $input disconnect
  $input connect $feed
  puts [format "%s on %s, %.1f ps off the registers' mean late arrival of %.1f ps" [$iterm getName] [$feed getName] $error $target]
}
estimate_parasitics -placement

# TREE REPORT
# Insertion and skew over the registers alone, midway between early and late arrival as the
# port budgets count them. SRAM clock pins are listed apart.
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
proc report_tree {clock corner} {
  set latencies {}
  set at_ports {}
  set srams {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} continue
    set latency [expr {($early + $late) / 2}]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend srams $latency
      continue
    }
    lappend latencies $latency
    if {[dict exists $::port_registers [get_full_name $cell]]} { lappend at_ports $latency }
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set spread 0.0
  foreach latency $at_ports { set spread [expr {max($spread, abs($latency - $mean))}] }
  puts [format "tree %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f, port registers within %.1f of the mean" \
    $clock $corner [llength $latencies] $low $high $mean [expr {$high - $low}] $spread]
  if {[llength $srams]} {
    puts [format "tree %s %s: SRAM clock pins at %s ps" $clock $corner [join [lmap latency $srams { format %.1f $latency }] {, }]]
  }
}

puts "CLOCK TREE BEFORE REPAIR"
foreach corner {ss ff} {
  foreach clock {clk_adc clk_apb} { report_tree $clock $corner }
}

# REPAIR
set setup_margin 5
set hold_margin 10
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
puts "CLOCK TREE AFTER REPAIR"
foreach corner {ss ff} {
  foreach clock {clk_adc clk_apb} { report_tree $clock $corner }
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout > [file rootname $output].limits.rpt
report_checks -path_delay max -group_path_count 20 -format end > [file rootname $output].setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > [file rootname $output].hold.rpt

# SAVE
write_db $output
write_def [file rootname $output].def
