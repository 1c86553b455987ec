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

# PATHS OF THE CHANGE
# The new register and the register inputs that the change moved, then the paths out of the
# registers whose nets took new loads, and the enable of the clock gate whose net did.
proc pins_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { error "no pin matches $pattern" }
    set found [concat $found $pins]
  }
  return $found
}

set classes [list \
  "guard register" to [pins_of {spare_g075_flop_0/D}] \
  "count bits" to [pins_of {u_sequencer.nxt_quiet_q*/D}] \
  "shift bits" to [pins_of {u_sequencer.nxt_q\[18\]*/D u_sequencer.nxt_q\[19\]*/D}] \
  "t registers" from [pins_of {g_lane\[*\].u_recon.t\[11\]*/CLK g_lane\[*\].u_recon.t\[12\]*/CLK
    g_lane\[*\].u_recon.t\[13\]*/CLK g_lane\[*\].u_recon.t\[14\]*/CLK g_lane\[*\].u_recon.t\[15\]*/CLK}] \
  "active shift" from [pins_of {u_sequencer.act_q\[18\]*/CLK u_sequencer.act_q\[19\]*/CLK}] \
  "near flag, commit" from [pins_of {u_correlator.near_flag*/CLK u_sequencer.pending_q*/CLK}] \
  "reset tree" from [pins_of {u_rst_adc.stage2_q*/CLK}] \
  "gate enable" to [pins_of {u_sequencer.u_nxt_gate.u_icg/ENA}] \
]

set failures 0
foreach {name side pins} $classes {
  set line "metal_paths $scene $name:"
  foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -$side $pins -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { error "no $check path $side $name" }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    append line [format " %s %+.1f ps (%s)" $check $slack $endpoint]
    if {$slack < 0} { incr failures }
  }
  puts $line
}

if {$failures} {
  puts "metal_paths $scene: FAIL $failures checks with negative slack"
} else {
  puts "metal_paths $scene: PASS every path of the change met"
}
