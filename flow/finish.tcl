source flow/settings.tcl
set output $::env(BACK_OUTPUT)
set reports [file rootname $output]
file mkdir [file dirname $output]

# DESIGN
read_db $::env(BACK_INPUT)

# FILL
# Plain fillers only, in each threshold, since a filler must match the implant of its
# neighbours. Decap cells dropped between routed wires can break M1 spacing, and the static
# drop that the grid must meet gains nothing from them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# ROUTER CHECK
drt::check_drc -output_file $reports.drc.rpt
set markers [llength [regexp -all -inline -line {^\s*violation type} [read [open $reports.drc.rpt]]]]
puts "router violations after fill: $markers"

# SAVE
# Written ahead of any extraction, which would drop the router's patches.
write_db $output
write_def $reports.def

# CELL COUNT
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match FILLER* $name] || [string match TAPCELL* $name]} continue
  dict incr counts [lindex [split $name _] end]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "cells %s: %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}
