# LIBRARIES
# One corner a session, the first library of each group as sign-off reads it.
set tag [string toupper $scene]
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]]
    if {![llength $found]} { error "no $group ${vt}VT library at corner $tag" }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/$sram_master.lib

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
