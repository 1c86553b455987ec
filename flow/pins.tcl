set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc nearest_track {layer_name position} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set dbu [[ord::get_db_block] getDefUnits]
  set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($position * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} { set best $track }
  }
  return [expr {$best / double($dbu)}]
}

# ANCHORS
# Offsets in the pin-order file count from the centre of a lane column (lane0 to lane3), from
# the die centre (center), from mid-height (middle) or from the top edge (north). Each pin
# then lands on the nearest track of its layer.
set anchors [dict create center [expr {$width / 2.0}] middle [expr {$height / 2.0}] north $height]
foreach lane {0 1 2 3} {
  dict set anchors lane$lane [expr {$strip + ($lane + 0.5) * $column_width}]
}

# BLOCKED EDGE SPANS
# The SRAMs are flush with the die edge and block M1 to M4 over their whole area.
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set side [expr {[$box xMin] == 0 ? "W" : "E"}]
  lappend blocked [list $side [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# PLACEMENT
set channel [open $pin_file]
gets $channel header
if {$header ne "port,edge,layer,anchor,offset_um"} { error "$pin_file: unexpected header '$header'" }
set placed {}
set taken {}
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split $line ,] port edge layer anchor offset
  if {![dict exists $anchors $anchor] || ![string is double -strict $offset]} {
    error "$pin_file: cannot read '$line'"
  }
  if {[$block findBTerm $port] eq "NULL"} { error "$pin_file: $port is no port of $design" }
  if {$port in $placed} { error "$pin_file: $port is listed twice" }
  set along [nearest_track $layer [expr {[dict get $anchors $anchor] + $offset}]]
  switch $edge {
    S { set location [list $along [expr {$pin_length / 2.0}]] }
    N { set location [list $along [expr {$height - $pin_length / 2.0}]] }
    W { set location [list [expr {$pin_length / 2.0}] $along] }
    E { set location [list [expr {$width - $pin_length / 2.0}] $along] }
    default { error "$pin_file: edge '$edge' of $port" }
  }
  if {$along <= 0 || $along >= ($edge in {S N} ? $width : $height)} {
    error "$port at $along um falls off the $edge edge"
  }
  foreach span $blocked {
    lassign $span side low high
    if {$side eq $edge && $along > $low && $along < $high} {
      error "$port at $along um lies on the SRAM at the $edge edge ($low to $high um)"
    }
  }
  if {[regexp {^lane([0-3])$} $anchor -> lane]} {
    set low [expr {$strip + $lane * $column_width}]
    if {$along < $low || $along > $low + $column_width} {
      error "$port at $along um lies outside the column of lane $lane"
    }
  }
  if {"$edge $along" in $taken} { error "$port shares its track with another pin at $edge $along" }
  lappend taken "$edge $along"
  set size [expr {$edge in {S N} ? [list 0.024 $pin_length] : [list $pin_length 0.024]}]
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size
  lappend placed $port
}
close $channel

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "$pin_file has no place for [join $missing {, }]" }
puts "Pins: [llength $placed] placed from $pin_file"
