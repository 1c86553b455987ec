source flow/settings.tcl
set scene $::env(CHECK_CORNER)

source scripts/corner_design.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Sign-off's 5% on-chip variation, early and late.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PATHS AT THE SRAM PINS
# Paths into each macro's address, data and enable pins, and out of its read data. The macro's
# view is typical only, so these figures are estimates at every corner.
set failures 0
for {set lane 0} {$lane < 4} {incr lane} {
  set macro "g_lane\\\[$lane\\\].u_capture.u_sram.u_macro"
  set inputs [get_pins -quiet [list $macro/addr_in* $macro/wd_in* $macro/we_in $macro/ce_in]]
  set clock [get_pins -quiet $macro/clk]
  if {[llength $inputs] != 74 || [llength $clock] != 1} {
    error "lane $lane: found [llength $inputs] macro inputs and [llength $clock] clock pins"
  }

  set line "sram_paths $scene lane $lane:"
  foreach side {to from} pins [list $inputs $clock] {
    foreach delay {max min} check {setup hold} {
      set paths [find_timing_paths -$side $pins -path_delay $delay -group_path_count 1]
      if {![llength $paths]} { error "lane $lane: no $check path $side the macro" }
      set slack [get_property [lindex $paths 0] slack]
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
      append line [format " %s %s %+.1f ps (%s)" $side $check $slack $endpoint]
      if {$slack < 0} { incr failures }
    }
  }
  puts $line
}

if {$failures} {
  puts "sram_paths $scene: FAIL $failures checks with negative slack"
} else {
  puts "sram_paths $scene: PASS every path at the SRAM pins met"
}
