# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 straps are the block's supply pins and the feed points for the drop analysis.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M8 M9} {
  set strap [set strap_[string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M8 runs parallel to M6, so M5 reaches it by stacked cuts between the M6 pairs, with no M7
# straps. Cuts above M6 need the kit's pitch, as the generator's default arrays break the via
# spacing rules there. The stack leaves an M6 patch as tall as its cut array, across the
# direction of M6, and the deck allows M6 at most 0.64 um in height (M6.W.2). Seven rows of cuts
# keep the patch at 0.52 um, where an array over the whole 1.2 um strap drew 1.15 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRIDS
# M5 straps cross every M4 supply pin of the SRAM and join the core's M6 straps above it. M6 and
# M8 are parallel, so without stacks from these straps to M8 the SRAM's 10 mA ran along M6 out of
# the strip before it could climb, and the drop reached 5.8% at the SRAM centre. The straps here
# are twice as dense as the core's, and M8 has half the M9 pitch, to spread the stacks.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo "$sram_halo_x $sram_grid_halo_y $sram_halo_x $sram_grid_halo_y"
add_pdn_stripe -grid sram -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

pdngen

# PIN CLEARANCE
# The generator cuts a strap short where it would cover a pin, and the router then cannot reach
# that pin. Every pin must keep its clearance from the straps on its layer.
set straps [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      dict lappend straps [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
    }
  }
}
set clearance [expr {round($pin_strap_clearance * $dbu)}]
set crowded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $straps $layer]} continue
      foreach strap [dict get $straps $layer] {
        lassign $strap x0 y0 x1 y1 net
        if {$x0 < [$box xMax] + $clearance && [$box xMin] < $x1 + $clearance &&
            $y0 < [$box yMax] + $clearance && [$box yMin] < $y1 + $clearance} {
          lappend crowded "[$bterm getName] ($net on $layer)"
        }
      }
    }
  }
}
if {[llength $crowded]} {
  error "[llength $crowded] pins lie within $pin_strap_clearance um of a strap: [join [lsort -unique $crowded] {, }]"
}
puts "Pins: none within $pin_strap_clearance um of a strap"
