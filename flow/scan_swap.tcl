set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# SWAP
# Each DFFHQN becomes the SDFH of its drive, with SE on scan_en. SI stays open until the chains
# are stitched after the first placement.
foreach inst [$block getInsts] {
  if {![regsub {^DFFHQN(x[0-9])} [[$inst getMaster] getName] {SDFH\1} twin]} continue
  if {[scan_excluded [$inst getName]]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan }
  incr swapped
}
set plain [lmap inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} { $inst getName } else continue
}]
puts "Scan: $swapped flops swapped to scan flops, [llength $plain] left plain"
