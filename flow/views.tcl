source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set scene $::env(HANDOFF_CORNER)

# LIBRARIES
# One corner a session. With several loaded, every model got the slow clock-to-output. RVT at
# FF has a second, newer SIMPLE library; the first of each group is the one that sign-off reads.
set tag [string toupper $scene]
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/$sram_master.lib

# DESIGN
# The constraints are the hand-off copy of this corner without set_driving_cell, which the
# model would otherwise count into every arc from the clock port.
read_db $::env(HANDOFF_INPUT)
read_spef $handoff/${design}_$scene.spef
read_sdc $::env(VIEW_SDC)

# RESET INTO CLK_APB
# rst_adc_n is released on clk_adc and also enters a synchronizer on clk_apb, which is
# asynchronous to it. The model ignores exceptions and would give that wire a plain setup and
# hold arc against clk_apb, so the check at the synchronizer is disabled here and the view
# carries no arc there. The chip's constraint for it is given in the integration notes.
set_disable_timing -from CLK -to D [get_cells u_apb_cdc.u_adc_reset_sync.stage1_q*]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING MODEL
write_timing_model -library_name ${design}_$scene -cell_name $design $handoff/${design}_$scene.lib

# LAYOUT AND NETLISTS
# The logical netlist leaves out fillers and taps, which carry no logic. The LVS netlist keeps
# every cell and the supply connections.
if {$scene eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap term [$master getMTerms] { expr {[$term getSigType] in {SIGNAL CLOCK}} }]
      if {1 ni $signals} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $handoff/$design.v
  write_verilog -include_pwr_gnd $handoff/${design}_lvs.v
}
puts "views $scene: model written"
