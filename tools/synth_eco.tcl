lassign $argv out_dir file_list like_dir
set rtl_files [split [string trim [read [set channel [open $file_list]]]] "\n"]
close $channel
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# LIBRARIES
# LVT comes first, so flops and clock cells default to it; the SRAM comes last, as its units differ.
foreach vt {L R SL} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef

# CELLS
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which the flow swaps for SDFH.
# Flops stay LVT, which synthesis would otherwise trade for RVT to save leakage.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# DESIGN
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# The lane units keep their borders, so that every cell is named by its lane for the placement guides.
set_keep_hierarchy {dither_lane recon_lane fir_phase}
read_rtl -top kokyu_lin {*}$rtl_files
# A grade's run takes its own constraints, as its first synthesis did.
read_sdc -read_dir /opt/signoff [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/kokyu_lin_func.sdc"}]

# The wrapper's clock gates stay as instantiated, also where an enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# SYNTHESIS
# Without a record this run repeats the release's synthesis and records how its operators were
# built and the times at the borders of kept modules. With one, it builds the patched RTL like
# the release wherever the text is the same, so that the functional ECO stays small.
file mkdir $out_dir
if {$like_dir eq ""} {
  synthesize -effort high -stages $out_dir/stages
  report_choices > $out_dir/choices.txt
  report_borders > $out_dir/borders.txt
} else {
  synthesize -effort high -stages $out_dir/stages -like $like_dir/choices.txt -borders $like_dir/borders.txt
}
write_netlist -flat -paths $out_dir/kokyu_lin.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
write_reference $out_dir/reference.v
