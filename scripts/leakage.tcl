source flow/settings.tcl
set scene $::env(CHECK_CORNER)
source scripts/corner_design.tcl
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# LEAKAGE BY GROUP
# The SRAMs' leakage comes from their typical-only view, so it is given apart.
set report [with_output_to_variable text { report_power -digits 4 }]
set total ""
set macros ""
foreach line [split $text \n] {
  if {[regexp {^Total\s+\S+\s+\S+\s+(\S+)} $line -> value]} { set total $value }
  if {[regexp {^Macro\s+\S+\s+\S+\s+(\S+)} $line -> value]} { set macros $value }
}
if {$total eq "" || $macros eq ""} { error "no leakage in the power report" }
puts [format "leakage %s: %.3f mW, of which SRAMs %.3f mW (typical view, estimate), at the SPEF %s" \
  $scene [expr {1000 * $total}] [expr {1000 * $macros}] [file tail $::env(CHECK_SPEF)]]
