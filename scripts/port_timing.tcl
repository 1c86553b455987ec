source flow/settings.tcl
set scene $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set view_sdc $::env(CHECK_SDC)
set table $::env(CHECK_TABLE)
if {$side ni {flat view}} { error "CHECK_SIDE is $side, not flat or view" }
set clock_ports {clk_adc clk_apb}

# FLAT ROUTED BLOCK
if {$side eq "flat"} {
  source scripts/corner_design.tcl

  # Port delays are read against the clock edge and not the mean arrival, since they are all
  # replaced below and OpenSTA cannot unset one that has a reference pin.
  set ::clock_tree_built 0
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)

  # The model drops exceptions that end at a register or pass through a pin, so each port is
  # timed here without its own exceptions too.
  unset_path_exceptions -from [all_inputs]
  unset_path_exceptions -to [all_outputs]

  # The views leave the reset's wire into the clk_apb synchronizer to a chip constraint, so it
  # is left out here too. A view that carries an arc there fails as one with no flat path.
  set_disable_timing -from CLK -to D [get_cells u_apb_cdc.u_adc_reset_sync.stage1_q*]
}

# LIBERTY VIEW
# The view is linked under a wrapper with the same ports, and timed with the view's drivers, loads
# and derates. Its clock-to-output tables leave the derates to the level above.
if {$side eq "view"} {
  source scripts/corner_libraries.tcl
  set view $::env(CHECK_VIEW)
  read_liberty $view
  set cell [lindex [get_lib_cells */$design] 0]
  if {$cell eq ""} { error "$view has no cell $design" }
  set channel [open $view]
  set text [read $channel]
  close $channel
  set buses {}
  set bits {}
  foreach {match name direction} [regexp -all -inline {\spin\("?([][\w]+)"?\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
    if {$direction ni {input output}} { error "$view: pin $name is $direction" }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict set buses $bus $direction
      dict lappend bits $bus $bit
    } else {
      dict set buses $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {name direction} $buses {
    set range ""
    if {[dict exists $bits $name]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper [file rootname $table].v
  set channel [open $wrapper w]
  puts $channel "module view_top ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design u_view ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design view_top
  foreach clock $clock_ports { create_clock -name $clock -period 1000 [get_ports $clock] }
  set_propagated_clock [all_clocks]
  source [file join [file dirname $view_sdc] kokyu_lin_electrical.sdc]
}

# PORT ARCS
# Every data port is timed against one clock at a time, at zero delay from the clock port and
# without uncertainty, so that each figure is the view's own arc:
# setup is the data delay less the capture clock arrival plus the register's setup time, hold
# the capture clock arrival plus the hold time less the data delay, and late and early are the
# clock-to-output delays.
set_clock_uncertainty 0 [all_clocks]
set inputs [lmap port [all_inputs] { if {[get_name $port] in $clock_ports} continue; set port }]
set outputs [all_outputs]
foreach clock $clock_ports {
  unset_input_delay -clock [get_clocks $clock] $inputs
  unset_output_delay -clock [get_clocks $clock] $outputs
}

proc worst_path {args} {
  lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0
}

# Arrival at the path's end, and the data delay from its start.
proc arrival {path} {
  get_property [lindex [get_property $path points] end] arrival
}

proc data_delay {path} {
  set points [get_property $path points]
  expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}

set channel [open $table w]
set arcs 0
foreach clock $clock_ports {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $inputs {
    set name [get_name $port]
    set path [worst_path -from $port -to [get_clocks $clock] -path_delay max]
    if {$path ne ""} {
      puts $channel [format "%s %s setup %.2f" $name $clock [expr {[data_delay $path] - ([arrival $path] + [get_property $path slack] - $period)}]]
      incr arcs
    }
    set path [worst_path -from $port -to [get_clocks $clock] -path_delay min]
    if {$path ne ""} {
      puts $channel [format "%s %s hold %.2f" $name $clock [expr {[arrival $path] - [get_property $path slack] - [data_delay $path]}]]
      incr arcs
    }
  }
  foreach port $outputs {
    set name [get_name $port]
    foreach {delay kind} {max late min early} {
      set path [worst_path -from [get_clocks $clock] -to $port -path_delay $delay]
      if {$path ne ""} {
        puts $channel [format "%s %s %s %.2f" $name $clock $kind [arrival $path]]
        incr arcs
      }
    }
  }
  unset_input_delay -clock [get_clocks $clock] $inputs
  unset_output_delay -clock [get_clocks $clock] $outputs
}
close $channel
if {!$arcs} { error "no port arc found on the $side side" }
puts "port_timing $scene $side: $arcs arcs in $table"
