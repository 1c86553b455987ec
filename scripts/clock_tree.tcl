source flow/settings.tcl
set scene $::env(CHECK_CORNER)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set work $::env(CHECK_WORK)
set max_insertion 350.0
set max_skew 80.0

source scripts/corner_design.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
# A routed layout without its own SPEF is extracted here. Before routing the clock wires are
# estimated on M5, where the tree is routed.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$spef ne ""} {
  read_spef $spef
  set source "SPEF [file tail $spef]"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir $work
  write_spef $work/clock_tree_$scene.spef
  read_spef $work/clock_tree_$scene.spef
  set source "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimate"
}

# INSERTION AND SKEW
# Insertion is the late arrival of the rising edge at each register and SRAM clock pin. Skew is
# the spread of those arrivals, since the early and late derates are already in every check.
set failures 0
set figures {}
foreach clock {clk_adc clk_apb} {
  set edge [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  set registers {}
  set srams {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no arrival of $clock at [get_full_name $pin]" }
    set latency [expr {$arrival - $edge}]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend srams $latency
    } else {
      lappend registers $latency
    }
  }
  if {![llength $registers]} { error "$clock reaches no register" }
  set sinks [concat $registers $srams]
  set low [tcl::mathfunc::min {*}$sinks]
  set high [tcl::mathfunc::max {*}$sinks]
  set skew [expr {$high - $low}]
  set line [format "%s %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $clock [llength $sinks] $low $high $skew]
  if {[llength $srams]} {
    append line [format " (SRAMs %.1f to %.1f)" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
  }
  lappend figures $line
  if {$high > $max_insertion} {
    puts [format "FAIL %s insertion %.1f ps over %.0f ps at %s" $clock $high $max_insertion $scene]
    incr failures
  }
  if {$skew > $max_skew} {
    puts [format "FAIL %s skew %.1f ps over %.0f ps at %s" $clock $skew $max_skew $scene]
    incr failures
  }
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "clock_tree $scene: $verdict [join $figures {; }]; $source, limits $max_insertion and $max_skew ps"
if {$failures} { exit 1 }
