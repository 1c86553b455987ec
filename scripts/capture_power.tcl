source flow/settings.tcl
set scene $::env(CHECK_CORNER)
source scripts/corner_design.tcl
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# WINDOW
set window [open $::env(CHECK_WINDOW)]
foreach {key value} [read $window] { set capture($key) $value }
close $window
foreach key {start_ns end_ns cycles} {
  if {![info exists capture($key)]} { error "no $key in $::env(CHECK_WINDOW)" }
}

# DUMP SPAN
# The timer averages over the dump's first to last time step, so these must be the window's
# ends. A dump cut short would otherwise give a shorter window without notice.
set dump [open $::env(CHECK_VCD)]
set header ""
while {[gets $dump line] >= 0 && ![string match "#*" $line]} { append header $line " " }
if {![regexp {^#(\d+)} $line -> first_step]} { error "no time step in $::env(CHECK_VCD)" }
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns)} $header -> step unit]} { error "no timescale in $::env(CHECK_VCD)" }
seek $dump [expr {max(0, [file size $::env(CHECK_VCD)] - 65536)}]
set last_step [lindex [regexp -all -inline -line {^#(\d+)$} [read $dump]] end]
close $dump
if {$last_step eq ""} { error "no time step at the end of $::env(CHECK_VCD)" }
set step_ns [expr {$step * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
set dump_start [expr {$first_step * $step_ns}]
set dump_end [expr {$last_step * $step_ns}]
if {abs($dump_start - $capture(start_ns)) > 0.001 || abs($dump_end - $capture(end_ns)) > 0.001} {
  error "the dump spans $dump_start to $dump_end ns, the window $capture(start_ns) to $capture(end_ns) ns"
}

# ACTIVITY
read_vcd -scope capture_window_tb/bench/dut $::env(CHECK_VCD)

# Every connected pin must take its activity from the dump, or from the clock where the timer
# puts the clock's own activity first, since it would otherwise fill it in by propagation.
set pins 0
set missing {}
foreach instance [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin direction] eq "internal"} continue
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ni {vcd clock}} { lappend missing [get_full_name $pin] }
  }
}
if {[llength $missing]} {
  puts "FAIL [llength $missing] of $pins pins have no activity from the dump, for example [lrange $missing 0 4]"
}

# POWER BY GROUP
with_output_to_variable text { report_power -digits 4 }
puts $text
set total ""
set macros ""
foreach line [split $text \n] {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} { set total $value }
  if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} { set macros $value }
}
if {$total eq "" || $macros eq ""} { error "no total in the power report" }

set status [expr {[llength $missing] ? "FAIL" : "PASS"}]
puts [format "capture_power %s: %s %.3f mW, cells %.3f mW, SRAMs %.3f mW (typical view, estimate), over %d cycles from %.3f to %.3f ns, %d pins from the dump or a clock, at the SPEF %s" \
  $scene $status [expr {1000 * $total}] [expr {1000 * ($total - $macros)}] [expr {1000 * $macros}] \
  $capture(cycles) $capture(start_ns) $capture(end_ns) [expr {$pins - [llength $missing]}] [file tail $::env(CHECK_SPEF)]]
