source [file join [file dirname [info script]] corner_libraries.tcl]

# LAYOUT
# The layout tool reads its own database; OpenROAD reads the DEF.
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  read_lef $platform/lef/$sram_master.lef
  read_def $layout
}
