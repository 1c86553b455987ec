set block [ord::get_db_block]

proc clock_source {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK
set flops [dict create clk_adc {} clk_apb {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $source]} { error "scan flop [$inst getName] is clocked from '$source'" }
  lassign [$inst getLocation] x y
  dict lappend flops $source [list $x $y $inst]
}

# CHAINS
# Each clock's scan flops are split into stripes from west to east, and a chain walks up or
# down its stripe, so no chain leaves its clock.
set chains {}
foreach {clock count} [list clk_adc $scan_chains_adc clk_apb $scan_chains_apb] {
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set total [llength $members]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set order [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    lappend chains [list $clock [lmap flop [lsort -integer $order -index 1 [lrange $members $first $last]] { lindex $flop 2 }]]
  }
}

# STITCHING
# The ports that the netlist ties low are rewired to the chain ends.
set index 0
foreach chain $chains {
  lassign $chain clock insts
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [$port getNet]
  $port disconnect
  if {$tie ne "NULL"} {
    foreach iterm [$tie getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} { $iterm disconnect }
    }
    if {![llength [$tie getITerms]] && ![llength [$tie getBTerms]]} { odb::dbNet_destroy $tie }
  }
  $port connect $previous
  puts "Scan chain $index: $clock, [llength $insts] flops"
  incr index
}

# UNUSED TIE CELLS
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
  if {$net eq "NULL"} { odb::dbInst_destroy $inst }
}
