# SETUP
set design kokyu_lin
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
# A derivative's build passes its own constraints folder.
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set func_sdc $constraints_dir/kokyu_lin_func.sdc
set shift_sdc $constraints_dir/kokyu_lin_shift.sdc
set corner SS
set vt_flavours {L R SL}
set sram_master fakeram_256x64
set site asap7sc7p5t
# Flops, scan flops and clock gates stay LVT.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
  DFFHQN*_R DFFHQN*_SL SDFH*_R SDFH*_SL ICG*_R ICG*_SL}

# FLOORPLAN
# The outline is frozen with the RTL. At FIR_TAPS 4 the cells took 7824.2 um2 (flops at the area
# of their scan twins) and the four SRAMs 2809.0 um2. At 53% utilization they need 20062.6 um2,
# so 126.69 um of width at 1:1.25, rounded up to a multiple of 0.432 um (site and M3 to M5
# pitches). The height of 1.25 times that is rounded up to a multiple of 2.16 um (row and M4).
set utilization 0.53
set aspect_ratio 1.25                  ;# height over width
set die_width 127.008
set die_height 159.840
# Rows stop one row short of the south and north edges. A rail on the edge of the core is
# centred on it, so with rows up to the die edge half of the outer rails lay outside the die.
set edge_margin 0.27
set height_step 2.16                   ;# common multiple of the row height and M4 pitch
set sram_channel 5.4                   ;# rows on the pin side of each SRAM
set sram_halo_x 0.54
set sram_halo_y 1.08
set clock_gap 20.0                     ;# between the two west SRAMs, for clk_adc and pins
set west_sram_lanes {0 1}
set east_sram_lanes {2 3}
set upper_sram_lanes {1 2}
set band_height 12.96                  ;# across the columns for the correlators and sequencer
set band_middle 0.55                   ;# share of the height below the band's centre
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20

# PINS
set pin_file flow/pin_order.csv
set pin_length 0.192

# POWER GRID
# The M5 pitch is seven edge pin pitches (0.768 um) and lies on the M5 tracks, so every strap
# pair meets a lane's pin column at the same place. The pin-order file moves the columns of lanes
# 1 and 3 and dout_valid by whole tracks off their anchors, so that the pairs fall between pins.
# The offset keeps the pairs 1.4 um or more from the edges of the SRAM channels, where routes
# crowd past the SRAM corners. A pair 0.4 um inside lane 0 overflowed global routing there.
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.376 offset 4.812}
set pin_strap_clearance 0.072          ;# from an edge pin to a supply strap on its layer
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m8 {width 1.2 spacing 1.0 pitch 10.8 offset 1.8}   ;# between the M6 pairs
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 3.0}
set sram_strap_pitch 2.688            ;# half the core's M5 pitch
set sram_strap_offset 1.0             ;# keeps M5 straps off the SRAM pin ends
# The rows stop sram_halo_y from an SRAM, so the rail between the last row and the halo lies on
# the halo's edge. The SRAM grid's own halo is one row narrower, so that the core's M5 straps
# cover that rail and drop vias onto it.
set sram_grid_halo_y 0.81

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set repair_design_options [expr {[info exists ::env(REPAIR_DESIGN_OPTIONS)] ? $::env(REPAIR_DESIGN_OPTIONS) : ""}]
set scan_chains_adc 8
set scan_chains_apb 1

# HIERARCHY
# Lane cells follow their column. The capture stages that drive and read the SRAM belong in its
# channel, while the first capture stage stays in the lane.
proc lane_member {name lane} {
  set name [string map {\\ {}} $name]
  if {![string match "g_lane\\\[$lane\\\].*" $name]} { return 0 }
  if {![string match "g_lane\\\[$lane\\\].u_capture.*" $name]} { return 1 }
  string match "g_lane\\\[$lane\\\].u_capture.*lane_*" $name
}
proc channel_member {name lane} {
  set name [string map {\\ {}} $name]
  expr {[string match "g_lane\\\[$lane\\\].u_capture.*" $name] && ![lane_member $name $lane]}
}

# SCAN
# Synchronizer first stages stay plain flops, so no chain runs through a metastable stage.
set scan_exclude {*.stage1_q*}
proc scan_excluded {name} {
  set name [string map {\\ {}} $name]
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# DERIVATIVES
# A speed grade's own settings follow and override the ones above.
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS) }
