source flow/setup.tcl
# A derivative may share the synthesis of another build.
read_verilog [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$build_dir/synth/$design.v"}]
link_design $design
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
set width $die_width
set height $die_height
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $edge_margin $width [expr {$height - $edge_margin}]" -site $site
source $platform/openRoad/make_tracks.tcl

# UTILIZATION
# Flops count at the area of their scan twin, since they are swapped before placement.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9])} $name {SDFH\1} twin] && ![scan_excluded [$inst getName]]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "Outline: [format %.3f $width] x [format %.3f $height] um, frozen with the RTL"
puts "Outline: cells [format %.1f $cell_area] um2 (scan flops included), [llength $macros] SRAMs [format %.1f $macro_area] um2"
puts "Outline: starting utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]%"

# SRAMS
# West SRAMs are mirrored so that their pin edge faces the lane columns. Each pair is split
# around mid-height, so the west pair leaves the gap where clk_adc enters.
set sram_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set middle [expr {$height / 2.0}]
set lower_y [expr {$height_step * floor(($middle - $clock_gap / 2.0 - $sram_height) / $height_step)}]
set upper_y [expr {$height_step * ceil(($middle + $clock_gap / 2.0) / $height_step)}]
foreach inst $macros {
  if {![regexp {g_lane\\?\[([0-3])\\?\]} [$inst getName] -> lane]} {
    error "SRAM [$inst getName] belongs to no lane"
  }
  set y [expr {$lane in $upper_sram_lanes ? $upper_y : $lower_y}]
  if {$lane in $west_sram_lanes} {
    place_macro -macro_name [$inst getName] -location "0 $y" -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location "[expr {$width - $sram_width}] $y" -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
  puts "SRAM of lane $lane: [$inst getName] at [expr {$lane in $west_sram_lanes ? "west MY" : "east R0"}], y $y"
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# SCAN FLOPS
source flow/scan_swap.tcl

# LANE COLUMNS
# Each lane's cells are fenced into its column, above and below the band that the correlators
# and the sequencer share. Everything else finds rows in the strips and the band.
set strip [expr {$sram_width + $sram_halo_x + $sram_channel}]
set column_width [expr {($width - 2 * $strip) / 4.0}]
set band_low [expr {$height_step * round(($band_middle * $height - $band_height / 2.0) / $height_step)}]
set band_high [expr {$band_low + $band_height}]
puts "Lane columns: [format %.2f $column_width] um each between x [format %.2f $strip] and [format %.2f [expr {$width - $strip}]]"
puts "Shared band: y [format %.2f $band_low] to [format %.2f $band_high]"
foreach lane {0 1 2 3} {
  set x0 [expr {round(($strip + $lane * $column_width) * $dbu)}]
  set x1 [expr {round(($strip + ($lane + 1) * $column_width) * $dbu)}]
  set region [odb::dbRegion_create $block lane$lane]
  odb::dbBox_create $region $x0 0 $x1 [expr {round($band_low * $dbu)}]
  odb::dbBox_create $region $x0 [expr {round($band_high * $dbu)}] $x1 [expr {round($height * $dbu)}]
  set group [odb::dbGroup_create $region lane$lane]
  set members 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [lane_member [$inst getName] $lane]} {
      $group addInst $inst
      incr members
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    }
  }
  puts "Lane $lane: $members cells, [format %.1f $area] um2, fenced to x [format %.2f [expr {$x0 / double($dbu)}]] to [format %.2f [expr {$x1 / double($dbu)}]]"
}

# SRAM CHANNELS
# The capture stages that drive and read each SRAM are fenced into the channel on its pin side,
# which leaves the rest of the channel for the hold buffers of the SRAM inputs.
foreach inst $macros {
  regexp {g_lane\\?\[([0-3])\\?\]} [$inst getName] -> lane
  set box [$inst getBBox]
  if {[$box xMin] == 0} {
    set x0 [expr {[$box xMax] + round($sram_halo_x * $dbu)}]
  } else {
    set x0 [expr {[$box xMin] - round(($sram_halo_x + $sram_channel) * $dbu)}]
  }
  set x1 [expr {$x0 + round($sram_channel * $dbu)}]
  set region [odb::dbRegion_create $block channel$lane]
  odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
  set group [odb::dbGroup_create $region channel$lane]
  set members 0
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] && [channel_member [$other getName] $lane]} {
      $group addInst $other
      incr members
    }
  }

  # Synthesis leaves some gates on the SRAM pins outside the capture stages, and these piled up
  # at the mouth of the channel. Every gate on an SRAM data pin that has no fence yet joins it.
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[sta::is_clock [sta::find_pin [$iterm getName]]]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock] || [[$cell getMaster] isSequential] || [$cell getGroup] ne "NULL"} continue
      $group addInst $cell
      incr members
    }
  }
  puts "Channel of lane $lane: $members cells fenced to x [format %.2f [expr {$x0 / double($dbu)}]] to [format %.2f [expr {$x1 / double($dbu)}]]"
}

# PINS AND GRID
source flow/pins.tcl
source flow/pdn.tcl

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
