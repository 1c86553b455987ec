source flow/settings.tcl
set views $::env(VIEW_DIR)
set scene $::env(VIEW_CORNER)
file mkdir $views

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
# The constraints are a copy without set_driving_cell, which the model would otherwise count
# into every arc from the clock port.
read_db $::env(BACK_INPUT)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$scene.spef
read_spef $views/${design}_$scene.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING MODEL
write_timing_model -library_name ${design}_$scene -cell_name $design $views/${design}_$scene.lib

# LAYOUT, NETLIST AND CONSTRAINTS
if {$scene eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_sdc $views/$design.sdc

  # Fillers and taps carry no logic, so the netlist leaves them out.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap term [$master getMTerms] { expr {[$term getSigType] in {SIGNAL CLOCK}} }]
      if {1 ni $signals} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
}
