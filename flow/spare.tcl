set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# MIX
set mix {}
set mix_channel [open $spare_mix_file]
gets $mix_channel header
if {$header ne "kind,cell,per_group"} { error "$spare_mix_file: header is '$header'" }
while {[gets $mix_channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split $line ,] kind cell count
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "$spare_mix_file: no cell $cell" }
  lappend mix [list $kind $master $count]
}
close $mix_channel
set tie_kinds [lmap entry $mix { if {[string match TIELO* [[lindex $entry 1] getName]]} { lindex $entry 0 } else continue }]
if {[llength $tie_kinds] != 1} { error "$spare_mix_file: needs exactly one TIELO kind" }

# FLOORPLAN BY QUERY
# Lane columns and the band come from the lane fences, the channels from theirs, and the strips
# lie between the channels and the die edges.
set lane_columns {}
set channel_columns {}
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  if {[string match lane* [$region getName]]} {
    lassign $boxes lower upper
    if {[$lower yMin] > [$upper yMin]} { lassign $boxes upper lower }
    set band_low [$lower yMax]
    set band_high [$upper yMin]
    lappend lane_columns [list [$lower xMin] [$lower xMax]]
  } elseif {[string match channel* [$region getName]]} {
    set box [lindex $boxes 0]
    lappend channel_columns [list [$box xMin] [$box xMax]]
  }
}
if {[llength $lane_columns] != 4 || [llength $channel_columns] != 4} {
  error "expected 4 lane and 4 channel fences, found [llength $lane_columns] and [llength $channel_columns]"
}
set band_centre [expr {($band_low + $band_high) / 2}]
set channel_columns [lsort -unique $channel_columns]
set west_channel [lindex [lsort -integer -index 0 $channel_columns] 0]
set east_channel [lindex [lsort -integer -index 0 $channel_columns] end]

# COLUMNS
set columns {}
lappend columns [expr {([$core xMin] + [lindex $west_channel 0]) / 2}]
foreach channel $channel_columns { lappend columns [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}] }
foreach lane $lane_columns {
  lassign $lane x0 x1
  lappend columns [expr {$x0 + ($x1 - $x0) / 4}] [expr {$x0 + 3 * ($x1 - $x0) / 4}]
}
lappend columns [expr {([lindex $east_channel 1] + [$core xMax]) / 2}]
set columns [lsort -integer $columns]

# FREE STRETCHES OF A COLUMN
# Rows stop at the SRAMs' halos, so the rows under a column give the stretches where groups may
# stand.
proc column_stretches {x} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} { lappend spans [list [$box yMin] [$box yMax]] }
  }
  set stretches {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $stretches] && [lindex $stretches end 1] == $low} {
      lset stretches end 1 $high
    } else {
      lappend stretches [list $low $high]
    }
  }
  return $stretches
}

# GROUP POSITIONS
# Each stretch gets a row of groups one row pair inside either end and one at the band's centre
# where it crosses the band. The gaps between these are split evenly within the pitch.
set gap [expr {round($spare_edge_gap * $dbu)}]
set pitch [expr {$spare_pitch_y * $dbu}]
set positions {}
foreach x $columns {
  foreach stretch [column_stretches $x] {
    lassign $stretch low high
    set anchors [list [expr {$low + $gap}] [expr {$high - $gap}]]
    if {$band_centre > [lindex $anchors 0] && $band_centre < [lindex $anchors 1]} {
      set anchors [linsert $anchors 1 $band_centre]
    }
    lappend positions [list $x [lindex $anchors 0]]
    foreach from [lrange $anchors 0 end-1] to [lrange $anchors 1 end] {
      set steps [expr {max(1, int(ceil(($to - $from) / $pitch)))}]
      for {set step 1} {$step <= $steps} {incr step} {
        lappend positions [list $x [expr {round($from + $step * ($to - $from) / double($steps))}]]
      }
    }
  }
}
if {[llength $positions] != $spare_groups} {
  error "the floorplan gives [llength $positions] spare groups, the settings $spare_groups"
}

# FIXED CELLS BY ROW
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  error "no row at ($x, $y)"
}

proc region_group {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

# Packs cells of the given widths left to right from a start site, past the fixed cells of the
# row. Returns their x, or nothing if the row ends first.
proc pack {start widths obstacles row_box site} {
  set cursor $start
  set places {}
  foreach cell_width $widths {
    set moved 1
    while {$moved} {
      set moved 0
      foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x0 < $cursor + $cell_width && $x1 > $cursor} {
          set cursor [expr {[$row_box xMin] + $site * int(ceil(($x1 - [$row_box xMin]) / double($site)))}]
          set moved 1
        }
      }
    }
    if {$cursor + $cell_width > [$row_box xMax]} { return {} }
    lappend places $cursor
    set cursor [expr {$cursor + $cell_width}]
  }
  return $places
}

# GROUPS
# Every input of a spare gate and the data input of the spare flop hang on the group's tie cell.
# The flop joins the clk_adc tree and the scan chains like any other register, so a change
# connects only its data input and its output. Gates and ties are dont_touch. The flop is left
# free, because the tree builder stops on a dont_touch register.
set clock_net [[$block findBTerm clk_adc] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set placed {}
set area 0.0
set index 0
foreach position $positions {
  lassign $position x y
  set name [format spare_g%03d $index]
  set row [row_at $x $y]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set widths {}
  foreach entry $mix {
    lassign $entry kind master count
    for {set number 0} {$number < $count} {incr number} { lappend widths [$master getWidth] }
  }
  set width [tcl::mathop::+ {*}$widths]
  set row_fixed [lmap box [concat $fixed $placed] {
    if {[lindex $box 1] < [$row_box yMax] && [lindex $box 3] > [$row_box yMin]} { set box } else continue
  }]

  # A fence's edge is an obstacle of no width, so that no spare straddles a lane or channel
  # fence, and each joins the fence it stands in.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
      foreach edge [list [$box xMin] [$box xMax]] {
        lappend row_fixed [list $edge [$row_box yMin] $edge [$row_box yMax]]
      }
    }
  }

  # Centred on its column where the row allows, else moved west site by site, as at the east
  # channels, where the row ends at the SRAM's halo.
  set start [expr {[$row_box xMin] + $site * int(floor(($x - $width / 2 - [$row_box xMin]) / double($site)))}]
  set start [expr {max($start, [$row_box xMin])}]
  set places [pack $start $widths $row_fixed $row_box $site]
  while {![llength $places] && $start - $site >= [$row_box xMin]} {
    set start [expr {$start - $site}]
    set places [pack $start $widths $row_fixed $row_box $site]
  }
  if {![llength $places]} { error "$name does not fit in its row at ($x, $y)" }

  set tie_net [odb::dbNet_create $block ${name}_low]
  set cells {}
  foreach entry $mix {
    lassign $entry kind master count
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$number]
      set cell_width [$master getWidth]
      set places [lassign $places cursor]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [$row_box yMin]
      $inst setPlacementStatus FIRM
      lappend placed [list $cursor [$row_box yMin] [expr {$cursor + $cell_width}] [$row_box yMax]]
      set area [expr {$area + $cell_width * [$master getHeight] / double($dbu * $dbu)}]
      set group [region_group [expr {$cursor + $cell_width / 2}] [$row_box yMin]]
      if {$group ne "NULL"} { $group addInst $inst }

      # inputs
      if {$kind in $tie_kinds} {
        [$inst findITerm L] connect $tie_net
      } elseif {[$master isSequential]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
      }
      if {![$master isSequential]} { $inst setDoNotTouch 1 }
      dict incr cells $kind
    }
  }
  $tie_net setDoNotTouch 1
  incr index
}
global_connect

# SUMMARY
set total 0
foreach entry $mix {
  lassign $entry kind master count
  puts [format "Spares: %-8s %-22s %4d" $kind [$master getName] [expr {$count * $index}]]
  incr total [expr {$count * $index}]
}
puts [format "Spares: %d groups, %d cells, %.1f um2, band centre y %.2f um" $index $total $area [expr {$band_centre / double($dbu)}]]
